..
   ---------------------------------------------------------------------------
   005_routed_eco.rst  ECO stage on the routed layout of run 004
   ---------------------------------------------------------------------------

=================
005 Routed ECO
=================

Run 004 reached the GDS with every repair done on global-route parasitics, and sign-off then read
-182.1 ps of setup at SS, -32.3 ps of hold at FF and 810 slew violations. This run adds the ECO
stage (flow/eco.tcl and flow/eco_route.tcl, commit f77c6e8) and applies it to run 004's routed
database (5_2_route.odb), followed by the finish stage and the GDS. The netlist, placement of the
existing cells and clock tree are run 004's.

ECO stage
=========

The stage extracts the routed layout (OpenRCX, the platform's rules), reads the SPEF at both
corners and repairs with the resizer, whose changed nets are estimated from placement. Timing from
that SPEF matched sign-off to the picosecond (-182.1 ps setup at SS, -32.3 ps hold at FF). The
repair then ran as below.

=======================  ==============================================================
Step                     Result
=======================  ==============================================================
repair_design            327 slew violations, 198 buffers, 30 cells resized
repair_timing -setup     380 endpoints; 250 resized (188 by threshold), 11 buffers in,
                         24 out, 17 pin swaps, 1 clone; WNS -123.0 to -82.4 ps (estimate)
repair_timing -hold      875 endpoints, 463 hold buffers, FF hold +5.0 ps (estimate)
repair_design again      84 slew violations, 4 buffers
=======================  ==============================================================

Three ways of routing the change failed before the one kept:

* An incremental global route, started on the routed database, stopped with GRT-0703 (no segment
  connects to the pin) as soon as the repair changed a net, both with the routes read back from the
  guides and with routes built first in the same session.
* Global-route parasitics from a fresh global route stopped the repair with RSZ-0074 (a route to 7
  of 8 pins).
* Detailed routing in the session of the repair, with or without the old wires, grew past 28 GB
  in track assignment and was stopped by the kernel for lack of memory. From the saved database
  in a new session, track assignment took 20 seconds and 2.5 GB.

The stage therefore builds a fresh global route only for the guides, gives the 59,211 unchanged
nets their old guides back and the 7,410 changed ones the new guides, removes every signal wire and
writes 5_3_eco_unrouted.odb. flow/eco_route.tcl routes it in a session of its own. The repair took
about 10 minutes on 10 threads. Detailed routing took 60 minutes on 12 threads at a peak of 35.6 GB,
much as the first route of run 004, and stopped after six iterations with one marker:

::

    [INFO DRT-0199]   Number of violations = 36323.
    [INFO DRT-0199]   Number of violations = 5340.
    [INFO DRT-0199]   Number of violations = 3403.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.

The marker is M3 spacing between VSS and a signal net at x = 206.6 um, y = 23.8 um, again at the
south edge of the macro row, where run 004 left its four.

Extracted timing
================

The finish stage's extracted timing before and after the stage is listed below.

==========================  ==============  ==============
Figure                      Run 004         Run 005
==========================  ==============  ==============
Setup WNS, SS               -182.1 ps       -152.3 ps
Setup TNS, SS               -17.9 ns        -8.5 ns
Setup WNS, FF               +23.7 ps        +10.3 ps
Hold WNS, SS                -15.1 ps        +14.7 ps
Hold WNS, FF                -32.3 ps        -8.2 ps
Hold TNS, FF                -2.7 ns         -37.8 ps
Cells                       64,344          65,595
SLVT share                  4.8%            5.0%
==========================  ==============  ==============

The repair's estimate of -82.4 ps did not survive the new route. The two worst paths are both port
inputs whose capturing registers are clocked well ahead of the mean arrival that the input delay
counts from. ring_cw_rx_valid reaches u_allocator.cw_rx_fresh (-143.1 ps) about 300 um from its
pin, and that register is clocked at 547 ps against a mean of 642 ps. Two hold buffers also sit on
that input. tile_in_valid to u_tile_stream.accepted follows. This is the kind of skew that the
clocks check of run 004 flagged, so the next fix belongs in the clock tree: port registers at the
mean arrival.

Sign-off
========

The whole sign-off run (make signoff-checks with FLOW_BUILD=build/eco004 and --record, signoff on
5 threads, commit f77c6e8) finished in 5,967 s and wrote runs/signoff.csv. Its verdict line was:

::

    SIGNOFF FAIL ventspils_age (not signed off): 23 passed; failed: lvs; open: routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lvs check failed only because the pending row for run 004's two shorts no longer matched
anything: both shorts are gone. That row was then removed and the others were given this run's
figures. The checks whose result changed from run 004 are listed below.

==============  ======  ============================================================
Check           Result  Figure or first failing item
==============  ======  ============================================================
slack           open    setup -152.4 ps func SS (309 endpoints, 8.5 ns in all), -42.9 ps
                        func TT; hold -8.2 ps at FF (13 endpoints), met at SS and TT;
                        shift and capture setup met
electrical      open    227 pins over the 320 ps slew limit at SS, worst 446 ps
clocks          open    port registers up to 80.3 ps from the mean (76 of 5,100 over at
                        SS, 90 at FF); clock-pin slew at TT up to 114.5 ps (13 pins)
routing         open    1 router marker (M3 spacing to VSS)
lvs             fail    only on the stale pending row of run 004; no short and no open
power           pass    154.8 mW on the workload run
ir              pass    1.87% (13.1 mV) static drop
size            pass    65,595 placed cells, 10,907 um2 of cell area, 42.1% utilization
==============  ======  ============================================================

The own checks ran on the same layout in the same make run, each with its fault run, which failed
as it must: the scan shift simulation (15,331 flip-flops on 16 chains, 161 s), the four-state
reset check (12 runs), check_floorplan (42.1% utilization, pins in their band) and check_cells
(SLVT 5.0%).

The 227 slew violations are on nets that the stage changed and timed from placement estimates,
which fall short of the routed wires. A second pass of the stage, from its own routed layout,
would time them from extraction. The clock figures hardly moved, since the stage leaves the tree
alone.

Not checked
===========

The stage ran once. Whether a second pass converges, and how much of the setup miss it can take,
was not tried. The clock tree was not touched.
