..
   ---------------------------------------------------------------------------
   008_sparse_rail_vias.rst  Sparse rail vias and the run 004 repair
   ---------------------------------------------------------------------------

=======================
008 Sparse rail vias
=======================

Run 007's detailed route held 5,499,470 V1 shapes in its region query, nearly all of them cuts of
the M1 to M2 followpin connection, and peaked at 36.3 GB. This run repeats run 007 (same netlist,
floorplan, placement scripts and clock tree) with two changes: the grid places one M1 to M2 cut
every 1.08 um (commit 9c4251d), and the global-route stage repairs setup on the router's own
parasitics in one session, as run 004 did, without hold repair (commit 9bcd8f1).

Power grid
==========

===========================  ================  ================
Figure                       Run 007           Run 008
===========================  ================  ================
V1 cuts of the rails         5,269,891         179,836
Grid stage                   141 s (run 006)   38 s
V1 shapes in the router      5,499,470         409,533
===========================  ================  ================

Placement and the clock tree came out as in run 007, since their inputs did not change (setup
-7.5 ps at SS and hold +4.1 ps at FF after the tree, placement parasitics).

Global route
============

The repair on the router's parasitics took the global-route estimate from -400.3 ps to -171.2 ps
at SS (TNS -229.8 ns to -43.2 ns) in 52.8 minutes and 2.8 GB, against -547.9 ps after run 007's
SPEF-based repair. Hold, left to the ECO stage, read -115.1 ps at FF. The centre cut used 58% of
the M2 tracks, 29% of M4 and 63% of M6, with no overflow. The route gate (-150 ps, -1 ns) would
have stopped here, and the route was started past it (FLOW_ROUTE_GATE=off) to measure the
router's memory on the new grid.

Detailed route
==============

Detailed routing ended with no violation (first iteration 24,385 markers, run 007: 25,952). It
took 81.6 minutes on 8 threads, on a machine shared with a sign-off run and a CI rehearsal, and
peaked at 23.1 GB against run 007's 37.2 GB on 12 threads. At 40% of the first iteration the
router held 14.5 GB where run 007 held 26.4 GB, and 20.8 GB in its second iteration where run 007
held 33.8 GB.

ECO stage
=========

The ECO stage (commit 9bcd8f1, 8 threads, 10.3 minutes, 4.9 GB) extracted the routed layout. The
flow's own extracted timing is below, against run 007's as routed.

============================  ==============  ==============  ==============
Figure                        Run 007 routed  Run 008 routed  Run 008 repaired
============================  ==============  ==============  ==============
Setup WNS, SS                 -595.3 ps       -144.3 ps       -132.1 ps
Setup TNS, SS                 -736.2 ns       -50.1 ns        -13.1 ns
Hold WNS, FF                  -187.3 ps       -138.2 ps       -55.8 ps
Cells                         64,850          61,830          63,956
============================  ==============  ==============  ==============

The repair inserted 99 repeaters and 1,589 hold buffers. The repaired figures time the changed
nets from placement estimates. With unchanged cells locked, 4,404 nets changed and 60,616 kept
their guides. The stage's new detailed route (8 threads) counted 30,002, 5,044 and 3,562 markers
after its first three iterations, more than run 007's first route at the same point (25,952,
3,580 and 2,572), with a peak so far of 20.3 GB. It was in its fourth iteration, at 2,428 markers
halfway through, when this record was written, about 80 minutes after it started.

Not checked
===========

The ECO stage's detailed route, finishing and sign-off of this run were not reached when this
record was written.
