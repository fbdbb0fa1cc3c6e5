..
   ---------------------------------------------------------------------------
   029_b0_present_rtl.rst  B0 at the present RTL, by make signoff
   ---------------------------------------------------------------------------

=============================
029 B0 at the present RTL
=============================

B0's first layout at the RTL of commit def050b and later (build/b0k), made by make signoff
FLOW_BUILD=build/a0k B0_BUILD=build/b0k on commit 8833f1d from run 028's final A0 layout, with
make's default thread counts (mk/b0.mk: 4 threads to the global route and 7 for the first detailed
route, beside A0's sign-off run; 14 for the slew rounds, finishing and B0's sign-off run).

Stage times
===========

From the stages' /usr/bin/time files in build/b0k/logs.

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          End (UTC)
============================================  ==============  ============  ==============
Floorplan; power grid (4 threads)             0.4; 0.4 min    1.7; 1.5 GB   11:33
Global placement (4 threads)                  29.8 min        2.0 GB        12:03
Placement (4 threads)                         0.9 min         1.9 GB        12:04
Clock tree and repair (4 threads)             7.5 min         2.5 GB        12:12
Global route and setup repair (4 threads)     11.3 min        3.3 GB        12:23
Detailed route (7 threads)                    47.4 min        22.4 GB       13:10
Threshold swaps (14 threads)                  1.8 min         3.3 GB        13:12
Slew ECO, first round (14 threads)            4.1 min         5.1 GB        13:16
Its route of the changed nets (14 threads)    41.3 min        25.3 GB       13:58
Mend, one pass (14 threads)                   14.5 min        24.3 GB       14:12
Second threshold swaps (14 threads)           1.7 min         3.3 GB        14:14
Slew ECO, second round (14 threads)           2.1 min         4.0 GB        14:16
Its route of the changed nets (14 threads)    16.1 min        23.2 GB       14:32
Mend, one pass (14 threads)                   13.6 min        24.5 GB       14:46
Third threshold swaps (14 threads)            1.6 min         3.3 GB        14:48
Finishing; GDS (14 threads)                   2.5; 0.3 min    5.0; 1.6 GB   14:50
============================================  ==============  ============  ==============

B0's flow took 3.3 hours from A0's final layout; its stages to the first detailed route ran beside
A0's sign-off run (runs/028_a0_repeat).

Stages
======

- Floorplan: core 599.724 x 127.980 um, die 601.884 x 130.140 um, the north strip 5.940 um
  (4.37% of A0's height) shorter; 517 north pins moved down by the strip; A0's scan chains kept.
- Clock tree: port registers up to 37.1 ps from the mean arrival after the second round.
- Global route and repair: no overflow; setup +20.1 ps at SS, hold +0.4 ps at SS and +3.4 ps at
  FF, 61,148 cells.
- Detailed route: 26,324 markers after the first iteration, then 3,797, 2,474, 102, 10, 1 and
  none after the seventh.
- Threshold swaps: setup -70.0 ps (TNS -13.2 ns) before; 1,907 cells to SLVT; -7.9 ps after, with
  hold -8.0 ps at FF.
- First slew round: 584 nets split on their routes (1,213 pins within 3% of the limit); repaired
  to setup +10.4 ps at SS and hold +2.7 ps at FF, 61,740 cells; 1,191 nets changed.
- Its route: 23,870 markers after the first iteration, then 624, 294, 39, 37, and 24 from the
  seventh on; its mend's one pass took 47 nets off their wires (23 kept nets with their old guides
  back, none with guides over a box) and left no marker (1,315, 26, 9, 0).
- Second swaps: 39 cells, setup +6.6 ps at SS.
- Second slew round: 28 nets split, 56 nets changed; its route: 1,862, 28, 12, and 3 from the
  fourth iteration on; its mend's one pass over 6 nets left no marker (135, 1, 0).
- Third swaps: none.
- Finishing's extraction: setup +6.6 ps at SS and +154.8 ps at FF, hold +3.6 ps at SS and
  **-0.8 ps at FF** (TNS -2.0 ps), 61,768 cells, 5,785 SLVT (9.4%), 43% utilization. The third
  swaps' stage had read +2.5 ps at FF on the same wires.

Sign-off run
============

make signoff then ran make b0-signoff-checks (signoff 1.6d, 14 threads) from 14:51 to 16:04 (UTC):
the sign-off command in 60 minutes, then B0's own checks in 13 minutes, alone on the machine.

The command ended in **SIGNOFF FAIL** ventspils_age_b0: 29 groups passed, slack and clocks failed,
antenna, levels and faults not applicable. Its failing items:

::

    fail hold/func/FF: -0.00111 ns (at least 0), ring_ccw_rx_valid to
        u_ccw_receive.occupied[4]$_SDFFE_PP0P_/D; 3 of 32974 endpoints miss, by 0.002785 ns in all
    (the same in shift and capture)
    fail port_skew/func/SS/core_clk: 0.046597 ns (at most 0.04444),
        u_ccw_receive.occupied[3]$_SDFFE_PP0P_/CLK at 0.5075, mean 0.4609; 14 of 5095 port
        registers over

The frozen group passed its 3 items, and the command noted that nothing failed under the pending
row ventspils_age_b0:frozen:logic, which has since been removed. The record group passed 19 of 19
items against run 020's B0 figures in runs/signoff.csv, which this run did not rewrite.

==============================================  ==============================================
Figure (sign-off run)                           Run 029 (build/b0k)
==============================================  ==============================================
Setup WNS, func, at SS; TT; FF                  +6.6; +109.2; +154.5 ps
Hold WNS, func, at SS; TT; FF                   +3.6; +4.9; **-1.1 ps** (3 endpoints)
Port registers from the mean arrival            **46.6 ps at SS** (limit 44.4 ps, 14 over);
                                                38.9 ps at TT; 35.3 ps at FF
Clock-pin slew at TT                            35.1 ps (limit 60 ps)
Power; static IR drop                           151.2 mW; 2.61% (18.3 mV) on VDD
Utilization; SLVT; cells; cell area             43.4%; 9.4%; 61,768; 10,450 um^2
Wire length                                     1.3291e+06 um
==============================================  ==============================================

Every own check passed: b0-layout-checks (utilization 43.4%, SLVT 9.4% of 61,768 cells),
b0-scan-shift, b0-xcheck, compare-pins, compare-pins-fault, b0-scan-shift-fault, views-b0 and
views-check-b0. make signoff ended with A0 signed off and B0 not, and exit status 1.

Both misses are on the u_ccw_receive.occupied registers. Their clock leaf
(clkbuf_leaf_114_core_clk_regs) reaches them at 333 ps at FF and 507.5 ps at SS, late against the
mean arrival (460.9 ps at SS); the clock tree stage had left the port registers within 37.1 ps of
the mean on its own timing.

Hold at FF
==========

The sign-off run's hold at FF fails by 1.1 ps on 3 of 32,974 endpoints, in every mode: the input
ring_ccw_rx_valid through the hold buffer hold83885 and input76515 to u_ccw_receive.occupied[0],
[2] and [4]. The input delay of ring_ccw_rx_valid is taken from the clock pin that the sign-off
command's SDC helper (at_mean_arrival) picks nearest the mean arrival of core_clk. Which pin that is
depends on the parasitics read when the SDC is read:

- the sign-off run and finish.tcl read the SPEF, then the SDC, then the SPEF again; finishing's
  reference pin is reached at 262.5 ps at FF (the sign-off run's FF session: 262.2 ps), and the path
  reads -0.8 ps (-1.1 ps);
- eco_slew.tcl and eco_vt.tcl read the SDC before any parasitics; the third swaps' reference pin is
  reached at 266.6 ps, so the same path on the same wires read +3.3 ps there, and the slew rounds'
  hold repair (hold_margin 2 ps) and the swaps' hold rounds saw nothing to do.

On A0 (runs 026 and 028) both views read +2.5 ps at FF on the worst path. A probe outside the flow
(not committed) read B0's 5_10_vt.odb in the sign-off command's order: hold -0.8 ps at FF (TNS
-2.0 ps), the finishing figures; repair_timing -hold -hold_margin 2 then inserted one hold buffer,
timed on estimated parasitics, after which hold read +2.5 ps at FF. Neither a stage that repairs
hold in the sign-off command's order nor that buffer's route has been run in the flow.
