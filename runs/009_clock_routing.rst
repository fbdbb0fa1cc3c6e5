..
   ---------------------------------------------------------------------------
   009_clock_routing.rst  Clock nets routed without detours
   ---------------------------------------------------------------------------

======================
009 Clock routing
======================

Run 008 routed clean, but its registers' clock arrivals spread from 259 to 745 ps at SS once
extracted, and setup read -144.3 ps and hold -138.2 ps at FF before the ECO stage. The tree had
been balanced to within 23 ps (10th to 90th percentile) on placement estimates. This run looks for
where the estimate and the routed tree part, tries three remedies on run 008's placement and
tree, and keeps the one that works: resistance-aware global routing with the clock nets among
the critical nets. It starts from run 008's clock-tree database (flow of commit 9c4251d, which
built it) and runs the global-route stage and everything after it with that change.

Diagnosis
=========

The scripts are in scripts/experiments (route_clock_latency.tcl, tree_at_global_route.tcl). The
percentiles are of the latest clock arrival at each of the 15,301 core_clk register clock pins at
SS, in ps.

One launch path of run 008, the CCW receive register into a bank's SRAM data register, shows the
gap stage by stage. On placement estimates the capture clock reached bank[3]'s registers at 553
ps; extracted, at 745 ps. The trunk buffer clkbuf_1_1_0_core_clk took 45 ps on the estimate and
72 ps extracted, with its net's wire capacitance doubled (12.0 to 24.1 fF).

The routed wires say why. The trunk net from (361.3, 81.1) to (424.5, 81.1) um crosses two SRAMs
of the macro row. Its global-route guide climbs on M5 to y = 112.3 um, north of the row, runs
along M6 there and comes back down: 124 um of wire for 63 um. Over the macro row only M6 runs
horizontally, and the bus wires use 5 to 9 of its 9 tracks in each routing cell there (run 008's
global route), so the router pushes the clock nets out of the row. Leaf nets are routed on the
signal layers; the leaf clknet_leaf_31 of bank[6]'s input clock, whose registers sit on both
sides of one SRAM, runs 127 um of M2 and M3 for a 33 um box, also round the row's north end.

===============================================  =====  =====  ======  =====  =====
Tree, parasitics                                 Min    10th   Median  90th   Max
===============================================  =====  =====  ======  =====  =====
Run 008 tree, placement estimate                 459    526    532     549    630
Run 008 tree, global route (run 008 settings)    514    587    641     699    760
Run 008 tree, extracted after detailed route     259    --     --      --     745
===============================================  =====  =====  ======  =====  =====

The last row is from run 008's flow extraction (the tree's minimum and maximum latency); the
others are from the experiment scripts.

Remedies tried
==============

Each was judged at global route, on run 008's placement or tree.

===================================================================  =====  =====  ======  =====  =====
Variant                                                              Min    10th   Median  90th   Max
===================================================================  =====  =====  ======  =====  =====
Critical nets 10% (FastRoute), run 008 tree                          514    587    641     699    760
CUGR router, run 008 tree                                            610    636    687     749    938
Tree builder alone (no balancing steps), global route                478    537    565     634    688
Same, clusters of at most 14 um                                      510    559    592     666    792
Clock gates cloned (24 registers, 20 um), global route               555    624    652     739    813
Clock gates cloned (24 registers, 14 x 28 um), clusters of 14 um     543    620    653     706    768
Critical nets 10%, resistance-aware, run 008 tree                    439    499    515     533    606
===================================================================  =====  =====  ======  =====  =====

- The option -critical_nets_percentage alone changed nothing: the route was identical to the
  default one (1,568,838 um of wire).
- CUGR routed 1,856,238 um and made the tree later and wider.
- Cloning each clock gate into one gate per placed cluster of its registers (the issue's
  proposal, scripts/experiments/clone_clock_gates.tcl) made 1,040 to 1,089 gates. The tree
  builder still put three buffers below each clone, and on the global route the cloned trees came
  out 90 ps later and no narrower than the tree builder's own. Narrower clusters made it worse,
  since more upper nets then cross the macro row. The flow does not clone.
- With resistance-aware routing of the critical nets, which always include the clock nets, the
  router keeps them on the upper layers and off the detours: on the global route the tree arrives
  as the placement estimate said, 34 ps from the 10th to the 90th percentile. Setup went from
  -400.3 to -58.8 ps before any repair, and the route used 1,457,038 um of wire instead of
  1,568,838.

One more change to the tree was tried on estimates alone, since with this routing the estimate
holds: a step that fed every leaf arriving more than 20 ps after the median from the net above
its own, for all registers rather than only port registers (the bank return and read-pending
registers of several banks shared three leaves at 612 to 628 ps against a median of 532 ps). It
raised 137 leaves in its first round and 133 in its second, as the added load made their
neighbours late; after the tree, hold read -358.2 ps at SS (run 008's tree: -82.2 ps) and the port
registers up to 67.1 ps from the mean (54.6 ps). It was dropped.

Resistance-aware routing had stopped run 006's repair with GRT-0183 (heap underflow in 3D maze
routing). Run 008's tree carries the tree builder's non-default rules (double spacing) on 125
clock nets, and that error is known to come from such nets, so the global-route stage now removes
them before routing. The ECO stage's global route uses the same options.

Global route
============

The global-route stage (commit 01a5ddf, 6 threads) on run 008's tree:

=============================  ================  ================
Figure                         Run 008           Run 009
=============================  ================  ================
Setup WNS at SS, before repair  -400.3 ps         -48.8 ps
Setup TNS at SS, before repair  -229.8 ns         -4.4 ns
Hold WNS before repair          -115.1 ps (FF)    -0.4 ps (SS), +5.7 ps (FF)
Setup WNS at SS, after repair   -171.2 ps         +0.3 ps
Setup TNS at SS, after repair   -43.2 ns          0
Wire                            1,568,838 um      1,464,744 um
M6 and M7 use                   37.8%, 1.6%       47.9%, 5.3%
Centre cut M2, M4, M6           58%, 29%, 63%     52%, 29%, 74%
Overflow                        0                 0
Stage time, peak memory         52.8 min, 2.8 GB  18.5 min, 2.9 GB
=============================  ================  ================

The repair resized 164 cells, swapped thresholds on 97 and inserted one buffer for setup, and
repaired 221 slew violations with 275 buffers. No GRT-0183 was raised. The busiest routing cell
of the centre cut is full on M2, M4 and M6, as in run 008.

Detailed route
==============

The route stage (7 threads) ended with no violation after its eighth iteration (24,965, 3,474,
2,187, 53, 5, 3, 3 and 0 markers), in 68.1 minutes and at a peak of 22.1 GB, with 1,335,996 um of
wire.

ECO stage
=========

The flow's extraction of the routed layout, against run 008's:

============================  ==============  ==============  ==============
Figure                        Run 008 routed  Run 009 routed  Run 009 repaired
============================  ==============  ==============  ==============
Setup WNS, SS                 -144.3 ps       -78.4 ps        -34.6 ps
Setup TNS, SS                 -50.1 ns        -8.3 ns         -0.3 ns
Hold WNS, SS                  -139.1 ps       -36.8 ps        +3.6 ps
Hold WNS, FF                  -138.2 ps       -16.9 ps        +1.6 ps
Cells                         61,830          60,983          61,087
Changed nets                  4,404           --              753
============================  ==============  ==============  ==============

The repaired figures time the changed nets from placement estimates. The repair (8 threads, 7.1
minutes, 4.9 GB) swapped the threshold of 927 cells, upsized 126, inserted 65 buffers for slew, 2
for setup and 2 for hold; run 008's ECO had inserted 1,589 hold buffers. It could not repair every
endpoint within its 35 ps margin (RSZ-0062).

The worst routed paths are one-cycle buses across the block, driven by weak cells on long wires:

- bank[1]'s output register into the tile output register (-78.4 ps): the output register's QN
  drives 24.7 fF unbuffered (211 ps slew, 174 ps), and an OR4x1 of the return selection drives
  24.4 fF (117 ps);
- the CCW receive write bus into bank[0]'s SRAM data register (-34.6 ps after repair), about
  500 um long, through BUFx2 and BUFx3 repeaters that take 110 to 140 ps a stage;
- bank[4]'s return_ccw select register into the CCW transmit register.

Keeping the wires of unchanged nets
===================================

Only 753 nets changed in the ECO stage, yet its detailed route routes every net again, which
takes about as long as the first route. The stage was run a second time (build folder of its own,
4 threads, ECO_KEEP_WIRES=1) with the wires of the 61,398 unchanged nets kept and their guides
restored. Track assignment and the first 10% of the router's first iteration passed with no
marker, but at 20% it counted 1,032,499 markers and at 30% 1,322,582, nearly all of them 18 nm
end markers on M2 and M3 at kept wires (with "marker bloat 4x width but could not find two grids"
warnings), as in run 007's trial. It was stopped when the machine's memory ran short. The router
does not take its own routed wires back in cleanly here, so the ECO stage keeps removing every
signal wire.

The ECO stage's own detailed route (8 threads, all signal wires removed) ended with no violation
after its ninth iteration (26,648, 3,767, 2,225, 126, 62, 47, 34, 34 and 0 markers) and no antenna
violation, in 91.0 minutes at a peak of 21.5 GB, on a machine shared with the trial above and the
B0 trial below. Finishing took 4.5 minutes.

B0 trial
========

The B0 flow (4 threads) was run from run 008's final netlist with the new global route. Its
global route read -42.6 ps before repair and -3.8 ps after (the earlier B0 trial: -254.4 ps after
repair), with hold +0.7 ps at SS and +0.4 ps at FF, in 22.7 minutes. Its detailed route reported

::

    [ERROR DRT-0255] Maze Route cannot find path of net bank\[3\].u_bank.sram_data\[244\] in worker of routeBox ( 275310 95760 ) ( 279300 99750 ).
    Failed to find a path between pin bank\[3\].u_bank.u_sram_high.u_macro/addr_in[1] and source aps:

55 times, all at SRAM pins, and was killed by the kernel at 26.9 GB during its first iteration,
with the A0 ECO route running beside it. B0's floorplan had put the macro row 89 rows above the
core edge, 0.81 um below A0's row: the SRAM pins are M4 bars at fixed offsets from the macro, and
0.81 um is 16.875 M4 pitches, so every pin sat 6 nm off the place that A0's row gives it against
the tracks. The B0 floorplan now keeps the row on A0's offset (commit 642e8e5, specification 9.4),
which is A0's own row of 92 rows, and the B0 flow was started again from this run's final netlist.

That B0 run (5 threads) first stopped in the global-route stage's repair_design with

::

    [ERROR GRT-0183] Net net77951: heap underflow during 3D maze routing.

on a new buffer's net, with the resistance-aware router in incremental mode. repair_design now runs
on placement estimates before the route (commit 1728b82). The stage then ended at +1.1 ps setup at
SS, hold +2.1 ps at SS and -0.1 ps at FF, with the centre cut at 55% of M2, 32% of M4 and 68% of
M6. Its detailed route ended its first iteration with 26,654 markers and no DRT-0255, so the SRAM
pins are reached again; it had not finished when this record was written.

Sign-off
========

The whole sign-off run (make signoff-checks with --record, 10 threads, commit 1728b82 for the
configuration; runs/signoff.csv) took 121 minutes and ended SIGNOFF FAIL with 26 checks passed.
Besides setup and slew, it failed only on pending rows that nothing fails under any more (hold,
port-register spread and clock-pin slew), which are now removed.

=====================================  =====================  =====================
Figure                                 Run 007 (as routed)    Run 009
=====================================  =====================  =====================
Setup WNS at SS, func                  -595.3 ps              -33.6 ps (42 endpoints, 0.49 ns)
Setup WNS at TT; FF                    -281.6; -98.6 ps       +121.5; +169.5 ps
Hold WNS, all modes                    -205.9 ps              +0.7 ps (FF), +7.2 ps (SS)
Port registers from the mean, SS       144.5 ps               40.9 ps (limit 44.4), none over
Same at TT; FF                         --                     27.2; 21.0 ps
Clock-pin slew at TT                   127.8 ps (12 pins)     37.5 ps (limit 60), none over
Slew over 320 ps at SS                 838 pins, worst 747    126 pins, worst 427 ps
Static drop VDD; VSS                   1.89%                  2.09%; 1.45% (limit 3%)
Power, workload run at TT              159.8 mW               151.9 mW
Routing, LVS, DRC                      pass                   pass (0 shorts, 0 opens)
=====================================  =====================  =====================

The 42 setup misses at SS are on three one-cycle paths across the block, which the ECO repair
also left: the CCW receive write bus into bank 0's SRAM data registers (-33.6 ps), bank 1's return
selection into the tile output register (-26.8 ps) and bank 1's output registers into the tile
stream's held register (-23.0 ps). The flow's own extraction after the ECO repair read -34.6 ps
on the first of them, so the flow and the sign-off now agree within a few ps. The slew misses are
led by the test-enable net of the clock gates (bank 7's input gate SE, 427 ps) and by repeaters of
the same buses (place27975/A, 413 ps). Both stay in signoff/pending with these figures.

The project's own checks ran after the command in the same make signoff-checks, and all nine
passed: the layout checks (utilization 41.4%, SLVT share 5.2%, port registers at most 85.1 um
from their pins), the scan shift simulation of all 16 chains (15,331 flip-flops), the four-state
reset check (12 runs), the hand-off views and their check, and the fault run of each, which
failed as it must. The whole make signoff-checks took 174 minutes on 10 threads, on a machine
shared with the B0 flow.
