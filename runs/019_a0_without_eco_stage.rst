..
   ---------------------------------------------------------------------------
   019_a0_without_eco_stage.rst  A0 from a clean build, without the ECO stage
   ---------------------------------------------------------------------------

==============================
019 A0 without the ECO stage
==============================

A0's flow spends about 100 minutes on the ECO stage and its route of every net before the
threshold swaps and the slew ECO. B0 leaves that stage out. This run builds A0 in an empty folder
(build/a0n) with the present flow up to the first detailed route, by make (FLOW_THREADS=14,
FLOW_ROUTE_THREADS=14), and then runs the later stages one by one as B0 does, with
eco_vt_source set to 5_2_route in a settings file given by FLOW_SETTINGS. It was not signed off.

Build to the first route
========================

Synthesis gave the same netlist as run 010's build (build/flow11). Stage times (shared with other
runs, 4 threads unless named): floorplan 0.4 min, power grid 0.7, global placement 25.6, placement
3.9, clock tree 19.2, global route with its repair 17.2 (setup +20.2 ps on the global route's
estimates), detailed route 45.1 min on 14 threads at 24.2 GB with no marker.

Later stages
============

- Threshold swaps on the first route's extraction: setup -66.2 ps and hold -24.5 ps at SS, -7.5 ps
  at FF before; 1,521 cells moved to SLVT, setup +3.6 ps; 650 pins over the slew limit, 564 after
  183 driver swaps. Hold is left to the slew ECO. 2.1 min.
- Slew ECO: 765 pins within 3% of the limit on 347 nets, all split on their corridors; the repair
  on the estimates reads setup +10.0 ps and hold +2.0 ps at FF; 746 changed nets, 61,077 nets keep
  their wires. 4.4 min.
- Route of the changed nets (14 threads): 15,634 markers after iteration 0 and 490 after 1, then
  DRT-1231 on bank[2].u_bank.sram_data[234]$_DFF_P_/D in iteration 2, the same kind of register pin
  as B0's in run 016; the retry took net _16721_ off its wires with its 2 old guides and routed
  again, and the route ended at 509 markers (222 cut spacing, 109 shorts, 100 end-of-line
  keep-out), most between x = 200 and 350 um and y = 75 and 125 um, the allocator and return-select
  logic. 46.2 min at 22.6 GB, both routes included.
- Mend (14 threads): pass 1 over the reported nets left one M6 short between _04049_ and
  bank[4].u_bank.u_sram_low.read_data[33] at (323.6, 34.8) um, over bank 4; pass 2 over those two
  nets left the same short. Pass 3 was stopped, to free memory for B0's route (run 018), after the
  database of pass 2 had been written. Resumed from it (7 threads, beside B0's sign-off run), the
  recurring marker took in 16 nets with a pin within 2 um of it, and the 18 nets ended with no
  marker: 37.9 min at 20.6 GB.
- Second swaps: 4 drivers and 17 path cells moved to SLVT (21 in all); 20 pins stayed over the
  limit. 2.1 min. Finishing 4.5 min, GDS 0.5 min.

=========================================  ========================  ========================
Figure (flow extraction, func)             Run 016 (with ECO stage)  Run 019
=========================================  ========================  ========================
Setup WNS at SS; FF                        +11.0; -- ps              +7.7; +124.6 ps
Hold WNS at SS; FF                         -- ; +0.2 ps              +8.7; 0.0 ps
Router markers                             0                         0
Pins over 320 ps at SS                     0                         20, worst 368.2 ps
Cells; SLVT                                61,209; --                60,836; 4,056 (6.7%)
=========================================  ========================  ========================

Run 016's column is its finishing stage's extraction after the mend (runs/016; its size the
sign-off run's). The worst of the 20 pins are on nets driven
by registers: bank[7].u_bank.output_data[98]$_DFF_P_/SI (368.2 ps) and corridor_buf_11239188/A
(368.1 ps), and the QN pins of bank[7].u_bank.output_data[226] and [65] (363.3 and 328.4 ps);
the rest are placement repeaters' inputs (place28812/A and others) and gate inputs, within 36 ps.
A second slew round with the register rule of commit ddf99aa (eco_slew with ECO_SLEW_ROUND=2,
scripts of commit 8475c43) found 54 pins within 3% of the limit on 30 nets, split all 30 (8 of
them register-driven, a tenth of the way along) and changed 64 nets; its route was started and then stopped
in its first iteration, to give the cores to B0's sign-off run of build/b0z2 (run 018), so A0's
second round has no result.

Decision
========

Without the ECO stage, A0 needs more than one slew round, as B0 does, and the two together cost
about as much as the stage they replace: route of the changed nets 46 min, mend 48 min and 38
min here, against 100 minutes for the ECO stage and its route. The flow of record keeps the ECO
stage until a layout without it passes a sign-off run. The mend's whole-die iterations (about 20
minutes a pass on 14 threads, 40 on 7, however few nets it routes) are the largest single cost
left in both revisions.
