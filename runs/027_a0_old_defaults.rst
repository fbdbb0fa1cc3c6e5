..
   ---------------------------------------------------------------------------
   027_a0_old_defaults.rst  A0 on the earlier default thread counts, to the second mend
   ---------------------------------------------------------------------------

=============================================
027 A0 on the earlier default thread counts
=============================================

make signoff on a clean checkout of commit a0354e2 stopped in A0's second slew round's mend with
'Error: eco_mend.tcl, 326 vector<bool>::_M_fill_insert' after 'ECO-MEND pass 1: 9 violations in
build/flow/reports/5_8_slew_drc.rpt'. This run repeats A0's part of it: a clean clone of commit
a0354e2 in a folder of its own, make flow-slew with the make defaults of that commit: 14 threads
for every detailed route and mend (FLOW_ROUTE_THREADS) and 8 for every other stage (FLOW_THREADS).
It had the machine to itself apart from run 028's stages up to its global route (4 threads), which
ran beside this run's placement, clock tree and first detailed route.

Stage times
===========

From the stages' /usr/bin/time files.

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Synthesis                                     about 1.5 min   --            04:13
Floorplan; power grid (8 threads)             0.2; 0.3 min    0.8; 1.0 GB   04:15
Global placement, two passes (8 threads)      26.5 min        1.4 GB        04:15
Placement (8 threads)                         1.7 min         1.4 GB        04:41
Clock tree and repair (8 threads)             9.5 min         2.2 GB        04:43
Global route and setup repair (8 threads)     10.6 min        2.8 GB        04:53
Detailed route (14 threads)                   29.9 min        24.0 GB       05:03
Threshold swaps (8 threads)                   1.6 min         2.4 GB        05:33
Slew ECO, first round (8 threads)             3.5 min         4.7 GB        05:35
Its route of the changed nets (14 threads)    24.1 min        22.6 GB       05:38
Mend, one pass (14 threads)                   21.7 min        23.0 GB       06:02
Second threshold swaps (8 threads)            1.5 min         2.4 GB        06:24
Slew ECO, second round (8 threads)            2.5 min         3.8 GB        06:26
Its route of the changed nets (14 threads)    25.3 min        27.4 GB       06:28
Mend: stopped in its first pass (14 threads)  about 11 min    --            06:54
============================================  ==============  ============  ==============

Up to the second mend
=====================

The layout is not run 026's: after the global route's repair the stage read setup +20.0 ps at SS,
hold -19.7 ps at SS and -8.4 ps at FF (run 026 on 4 threads: -61.0, +6.0 and -3.4 ps). The first
detailed route went from 24,498 markers after its first iteration to none after its ninth. The
threshold swaps took setup at SS from -78.1 to -29.2 ps, and the first slew round split 509 nets
(1,086 changed nets, 61,042 keeping their wires) and repaired to +10.2 ps setup and +2.1 ps hold at
FF on 60,943 cells.

That round's route stopped on DRT-1231 (u_cw_receive.skid[5].value[177]$_DFF_P_/SE, no access
point) about 70% into its first iteration. The stage took the pin's net (net35729) off its wires
with its 101 old guides and called the router again in the same session. That call read no design
from the database (no DRT-0149, only the region queries built again) and went from 32,577 markers
after its first iteration to 11,130 after the second and stood at 10,592 after the twelfth: 7,919
shorts, 1,490 end-of-line keep-outs, 516 cut spacing, 320 metal spacing, 236 end-of-line spacing
and 111 cut shorts, on M2 to M7, among many nets. The mend, a session of its own, took the 2,738
nets named in that report off their wires (1,857 with their old guides back) and routed them from
37,598 markers after its first iteration to none after its seventh, in one pass.

The second threshold swaps took setup at SS from -5.1 to +2.4 ps; the second slew round split 94
nets (201 changed) and repaired to +10.4 ps setup and +2.1 ps hold at FF on 61,041 cells. Its route
ended with 9 markers, all M2 shorts (5,795 after the first iteration, 166, 61, 22, 19, 19 and then
9 from the seventh to the twelfth), the figure in the failing make signoff's output.

The second mend
===============

Its first pass took 18 nets off their wires: 7 got their guides from 5_4_vt, and 2,
corridor_net_31040532 and corridor_net_39240614, which the first round's split made, had guides in
neither the second round's route nor 5_4_vt and got guides over the core's whole height and 20 um
beyond their pins in x (pins 63.7 and 65.0 um apart) on M1 to M7. Its route went from 544 markers
after the first iteration to 25 and 20, and in the third, a guide-tiles iteration, stopped at 07:09
with 'Error: eco_mend.tcl, 326 vector<bool>::_M_fill_insert', as in the failing make signoff.

The same stage, run again under gdb with a catchpoint on std::length_error, reached the same
iteration and grew from about 18 GB to 33.7 GB of resident memory there, and the kernel's
out-of-memory killer ended it (its log: 'Out of memory: Killed process ... openroad.bin'); no
backtrace was taken. Both nets have guides in the first round's route (49 and 33).

What the flow does now
======================

Commits 7dc378d and d65390c change the flow (specification 11.3): each detailed route of
the slew rounds is the first of its session, a kept net takes the guides of the earliest database
that has them (an earlier round's route, then 5_4_vt), and a net with none gets guides over its
pins' box widened by 5 um; make's thread counts are run 026's.

The second mend of commit d65390c's flow was run on this run's databases (build/a0r, hard links to
them) on 14 threads, from 08:14, with run 028's make stopped between two of its stages until 08:30
and its first slew round's route beside it after that. Its first pass took the same 18 nets off
their wires, 9 of them with guides from an earlier database (the two first-round nets with their
first-round guides) and none with guides over a box. Its route went from 514 markers after the
first iteration to 17 and 22, passed both guide-tiles iterations (5 and 5 markers, at about 18 GB)
and ended with none; the stage took 16.7 minutes at a peak of 23.7 GB, and its second pass had
nothing to do. An earlier start of the same stage on 4 threads was stopped in its second iteration
to give run 028 the memory (its logs are in build/a0r/logs/attempt4). Nothing after that mend ran on
these databases.
