..
   ---------------------------------------------------------------------------
   013_route_slew.rst  Port-register balancing and slew repair on the global route
   ---------------------------------------------------------------------------

===============================
013 Slew on the global route
===============================

Runs 009 to 012 left 57 to 126 pins over the 320 ps slew limit at SS, nearly all at the inputs of
placement repeaters and of the gates that they drive, and the B0 tree of run 011 missed the
port-register spread (66.6 ps against 44.4 ps) and the clock-pin slew (75.8 ps against 60 ps). This
run rebuilds A0 from run 009's global placement (build/flow13) and B0 from run 010's final layout
(build/b0t, then build/b0u) with three changes:

- Port-register balancing takes back a round that leaves the registers no closer (commit da8ffe0,
  used by A0), and late port registers get leaves of their own from higher up their clock path
  (commit 8541cd2, used by B0; specification 11.1).
- Slew and capacitance are repaired with a 25% margin on global-route parasitics read back as a
  SPEF, outside the router's incremental mode. A0 repaired on a first global route and routed
  again from scratch (commit 2d8f1e7); B0 repaired on the global route that detailed routing keeps,
  with the changed nets' guides from a fresh route and every other net's guides kept.
- Global-route setup repair keeps a 20 ps margin (A0 and B0).

Clock tree
==========

On A0 the balancing rounds reached 37.9 ps in round 1 (from 61.8 ps), and round 2 moved the
farthest port register out to 54.6 ps. Run 009's stage kept that round; this run took it back and
ended at 37.9 ps on placement estimates. The stage took 29.2 minutes (4 threads).

On B0 the tree builder left the port registers at 46.2 ps, with two slow clock pins at the
allocator. Each slow pin got a leaf of its own and no pin was slow after the first round. The
farthest port registers, u_ccw_forward.tx_valid and credit_count at the west end (46.1 ps), are on
clkbuf_leaf_2 at x = 13 um, which is driven over 112 um of wire by the repeater wire72380 at
x = 109 um; no net up their path reaches within 60 um of them, so no round could move them, and a
lighter leaf beside them (a trial that was not kept) left another register at 52.5 ps. The stage
took 13.9 minutes. A second B0 tree from the same placement (build/b0v, commit 3fd8ab6) turns such a
leaf into a BUFx12 in SLVT: six leaves at the west end were, and the farthest port register came to
33.9 ps, with 15 port registers beyond 20 ps against 32. That tree was not routed in this run.

The same code on A0's placement (build/flow15, commit 3fd8ab6) did worse than the earlier rounds
that moved whole leaves up: its first round gave 86 late port registers leaves of their own and
made 8 leaves faster, which left u_ccw_forward.tx_valid at 47.3 ps (from 61.8 ps), and its second
round was taken back at 47.7 ps. The rounds of commit da8ffe0 had reached 37.9 ps on the same
placement by moving 20 leaves up. So neither way of handling a late leaf serves both trees: moving
the leaf up suits A0's west end, a faster leaf suits B0's. A round that tries both and keeps the
better is the next change.

That change was made at the end of the session (commit 33c1a1a, flow/cts.tcl and
flow/clock_balance.tcl): each round tries both ways, takes each back and applies the better. On the same
placements A0's tree went from 61.8 ps to 25.6 ps in three rounds (leaves 47.3 ps, raise 36.9 ps,
a clock gate fed from higher up 25.6 ps; build/flow16), and B0's from 46.1 ps to 24.4 ps in one
round (raise; build/b0w). Neither tree was routed in this session. On run 011's finished B0 tree, the same rounds took the farthest port register
from 87.9 ps (the CW forward credit count, behind two delay buffers that an earlier round had
added) to 39.8 ps.

Slew on the global route
========================

The slew misses are bus nets across the macro row. Over the SRAMs M6 is the only horizontal layer,
and the bus wires fill it (the centre column used 67% of its M6 tracks, the busiest routing cell
100%), so the router sends some nets round the row on M2 to M4. On A0's global route the net from
place28197 (BUFx10 at x = 363 um, y = 64 um) to loads at x = 209, 273 and 361 um reached 724 ps at
place28196/A. Such detours change from one route to the next:

=============================================  ================  ================
Figure (SS, global-route parasitics)           A0 (build/flow13) B0 (build/b0u)
=============================================  ================  ================
Pins over 320 ps, first route, as SPEF         382 (599 ps)      544
Buffers added by the repair; nets              738; 841          726; 825
Pins over 320 ps after it, same route          41                --
Pins over 320 ps on the route that is kept     280 (724 ps)      312 (595 ps)
Setup WNS on that route                        +19.3 ps          -30.3 ps
Hold WNS at FF on that route                   +3.9 ps           -6.1 ps
=============================================  ================  ================

A0's repair caught the first route's misses, and its fresh route detoured other nets. B0's repair
worked on the route that is kept, but the 1,753 changed nets took new routes of their own, and
their buffers cost 50 ps of setup (+20.1 ps before the repair). The stage times were 16.0 minutes
(A0, first route and repair) and 14.9 minutes (B0, repair and fresh route), 3.2 and 5.1 GB.

Detailed route and extraction (A0)
==================================

A0's detailed route (8 threads) ended with no marker after 91.8 minutes, at a peak of 25.1 GB. On
its extraction (flow/extract.tcl) the flow read, before the ECO stage:

=====================================  =====================  =====================
Figure (extracted, before the ECO)     Run 009 (build/flow9)  This run (flow13)
=====================================  =====================  =====================
Setup WNS at SS; TNS                   -78.4 ps; -8.33 ns     -68.9 ps; -7.56 ns
Hold WNS at SS; FF                     -36.8 ps; -16.9 ps     -30.5 ps; -12.6 ps
Pins over 320 ps at SS                 276                    393
Cells                                  60,983                 61,293
=====================================  =====================  =====================

The slew repair on a first global route made the routed layout worse: 393 pins over the limit
against run 009's 276, with the same worst nets (place28229/A at 563 ps, place28196/A at 562 ps).
The 20 ps setup margin at global route gained 9.5 ps after routing. A0's ECO route was not run in
this session, so that B0's detailed route could use the machine.

Decision
========

Neither repair on the global route is kept in the flow (commit af752cd): the first-route
version made the routed A0 layout worse, and the kept-route version cost B0 50 ps of setup on the
global route while the route it keeps still had 312 pins over the limit. The global-route stage
repairs slew on placement estimates before the route, as in run 009, and keeps the 20 ps setup
margin, which gained 9.5 ps on the routed A0 layout. Slew is repaired on the extracted routed
layout by the ECO stage. B0's detailed route from the kept-route version (build/b0u, 8 threads) was
still running when this record was written.
