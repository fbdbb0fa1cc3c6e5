..
   ---------------------------------------------------------------------------
   004_frozen_outline.rst  Frozen RTL and outline to GDS and sign-off
   ---------------------------------------------------------------------------

=============================
004 Frozen outline
=============================

The frozen RTL (commit 8810405) was taken from synthesis to GDS in the A0 outline of 599.724 um x
133.920 um, with the clock nets on M5 to M7, the early leaves of the tree delayed to the median
arrival, and the skid and load-buffer clock gates enabled from registers. Synthesis, placement,
the clock tree and global routing ran on 4 threads, detailed routing and finishing on 12. The route
stage ran with FLOW_ROUTE_GATE=off, since its total negative slack was past the gate.

Clock tree and global route
===========================

The figures before and after the changes of run 003 are listed below. Timing is at SS for setup
and at FF for hold, with placement parasitics after the tree and global-route parasitics after
global routing.

============================  ======================  ======================
Figure                        Run 002/003             Run 004
============================  ======================  ======================
Setup WNS, tree only          -302.3 ps               -263.5 ps
Hold WNS, tree only (FF)      -106.2 ps               -101.5 ps
Setup WNS after repair, CTS   -0.2 ps                 -50.1 ps
Setup WNS, global route       -108.5 ps               -166.4 ps
Setup TNS, global route       -47.4 ns                -9.7 ns
Hold WNS, global route (FF)   -30.5 ps                -22.6 ps
Hold TNS, global route (FF)   -4,890 ps               -99 ps
Cells at global route         65,484                  64,344
Utilization                   43.7% (trial core)      41.9%
SLVT share                    7.2%                    4.8%
Global-route stage            5,030 s (8 threads)     3,867 s (4 threads)
============================  ======================  ======================

Hold repair at global route needed 194 buffers, and the hold total fell from -4.9 ns to -0.1 ns.
The strip behind the south-east ring pins fell from 51% to 45% cell density, with 784 hold buffers
where run 003 had 2,201. The setup total fell by a factor of five, but the worst paths moved:

* u_ccw_forward.read_pointer to u_ccw_forward.tx_data (-166.4 ps): the pointer fans out over the
  268-bit, eight-entry select of the forward buffer, and the last wire to the transmit register at
  the west pins arrives with a 582 ps slew.
* tile_in_valid to u_tile_stream.accepted and tile_in_ready (about -129 ps): the ready register
  also depends on load_pop from the allocator at the centre, so it sits between the north-west
  pins and the centre.

Detailed routing and finishing
==============================

Detailed routing took 70 minutes on 12 threads, at a peak of 36 GB, and stopped after its sixth
iteration with 4 violations (run 003 had 2,297 after ten). From the log:

::

    [INFO DRT-0199]   Number of violations = 30622.
    [INFO DRT-0199]   Number of violations = 4949.
    [INFO DRT-0199]   Number of violations = 3806.
    [INFO DRT-0199]   Number of violations = 283.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 4.

The four markers lie at the south edge of the macro row: two spacing markers between a signal and
the supply rails on M3 near x = 239 um, a short between a signal and a clock leaf of bank 1 on M2
near x = 310 um, and a short between an SRAM read-data net of bank 4 and VDD on M3 near x = 342 um.
Fill, extraction and the GDS (flow/finish.tcl and def2stream) took 4 minutes. The extracted timing
of the finish stage is listed below.

==========================  ==============
Figure                      6_final
==========================  ==============
Setup WNS, SS               -182.1 ps
Setup TNS, SS               -17.9 ns
Setup WNS, FF               +23.7 ps
Hold WNS, SS                -15.1 ps
Hold WNS, FF                -32.3 ps
Hold TNS, FF                -2.7 ns
Cells                       64,344
SLVT share                  4.8%
==========================  ==============

The setup misses are the forward-buffer select into the CCW transmit register (up to -182 ps) and
ring_cw_rx_valid into the allocator's cw_rx_fresh (-145 ps). The hold misses at FF are scan-input
paths between registers of one branch (for example u_ccw_forward.forward[2], -32 ps), which the
tree and routing moved after the hold repair at global route.

Sign-off
========

The whole sign-off run (make signoff-checks, signoff run with --record on 14 threads) started on
this layout and printed the checks below. Power and IR stopped on a configuration error (the
workload must name the bench's run as test=workload,skew=0); with that mended, an --only
power,ir run passed them. The timing audit (clocks, sdc, constrained, exceptions), routing,
antenna and record checks had not printed a result after 62 minutes, when this record was
written, so the verdict of the whole run is not given here. The audit of func mode at SS alone took
20 minutes, and its log holds the STA-1010 warning (no common period between core_clk and hclk)
up to the message limit, so the audit of the other modes and corners was still running.

==============  ======  ============================================================
Check           Result  Figure or first failing item
==============  ======  ============================================================
lock            pass    2 of 2
design          pass    14 of 14
bench           pass    15 of 15, gather 920 cycles, forward latency 8 cycles
coverage        pass    100% of lines and branches
mutants         pass    28 of 30 and 16 of 20 caught
gatesim         pass    22 of 22 on the synthesized and final netlists
size            pass    41,921 logic cells (planned 100,000 by the locked limits)
structure       pass    7 of 7, with the listed constant outputs and unread inputs
equiv           pass    6 of 6
rtl             pass    6 of 6, in functional mode
crossings       pass    8 of 8
placement       pass    4 of 4
macros          pass    7 of 7
grid            pass    7 of 7
drc             pass    3 of 3, on 171 of the die's 854 windows
lvs             fail    2 shorts at the router's markers
parasitics      pass    3 of 3
corners         pass    14 of 14
electrical      fail    810 pins over the 320 ps slew limit at SS
slack           fail    setup -182.1 ps func SS; hold -32.3 ps func FF; setup
                        -539 ps shift and capture SS from core_rst_n
power           pass    154.5 mW on the workload run (--only run)
ir              pass    1.91% (13.4 mV) static drop (--only run)
==============  ======  ============================================================

The own checks ran on the same layout, each with its fault run, which failed as it must: the
scan shift simulation (15,331 flip-flops on 16 chains, 162 s), the four-state reset check (12
runs), check_floorplan (41.9% utilization, pins in their band) and check_cells (SLVT 4.8%).


Complete sign-off run
=====================

A second whole run (make signoff-checks with --record, signoff on 5 threads, commit 0727727) ran on
the same layout once the core_rst_n and crossing bounds followed the periods of the mode read in.
It finished in 6,561 s and wrote runs/signoff.csv. The timing audit again took most of that: 16
minutes for func at SS and 35 minutes each for shift and capture. Its verdict line was:

::

    SIGNOFF FAIL ventspils_age (not signed off): 23 passed; failed: slack, clocks;
    open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shift and capture now meet setup with 7.45 ns to spare at SS. The checks that the first run had
not reached, and those whose result changed, are listed below.

==============  ======  ============================================================
Check           Result  Figure or first failing item
==============  ======  ============================================================
slack           fail    setup -182.1 ps func SS (477 endpoints), -37.7 ps func TT; hold
                        -32.3 ps at FF and -15.1 ps at SS in every mode; the two pending
                        rows for shift and capture setup match nothing and must go
clocks          fail    port registers up to 79.6 ps from the mean arrival at SS (limit
                        44.4 ps, 89 of 5,100 over, 68 of them in the tile load buffer);
                        clock-pin slew at TT up to 114 ps (limit 60 ps, 14 of 15,331 pins)
constrained     pass    26 of 26
sdc             pass    30 of 30
exceptions      pass    3 of 3
routing         open    4 router markers (2 spacing to the rails, 2 shorts)
power           pass    154.5 mW on the workload run
ir              pass    1.91% (13.4 mV) static drop
goals           pass    gather 920 cycles, forward latency 8 cycles
record          n/a     17 figures written to runs/signoff.csv, none compared
==============  ======  ============================================================

The port registers that sit too late are the 68 of the tile load buffer behind the clock gate of
entry 1 (up to +65 ps), the skid occupancy flags of the CW receive side and the tile stream's
control flags. The earliest is the first stage of the core reset synchronizer (-58 ps). Leaf
balancing only delays leaves that run ahead of the median, so it cannot bring a late gated branch
back to the mean. The clock-pin slew above 60 ps is on 14 register clock pins, the worst at the CW
transmit valid register; their leaves were not yet examined.

Not checked
===========

The setup miss at global route was not repaired further before detailed routing, and no repair
ran on the routed database. The layout picture and the own checks were made from this database.
