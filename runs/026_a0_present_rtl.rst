..
   ---------------------------------------------------------------------------
   026_a0_present_rtl.rst  A0 at the present RTL, from an empty folder to sign-off
   ---------------------------------------------------------------------------

===========================================
026 A0 at the present RTL, from empty folder
===========================================

Run 025 (build/a0i) reached the first slew ECO round of the flow of record at the present RTL and
was stopped in that round's route when its session ended; its databases were lost with the build
cache. This run (build/a0j) is the same flow from an empty folder, on commit a9a2146, whose flow,
constraints, RTL and settings are those of run 025's commit 957a8a2 (the only change since is a
reflowed comment in flow/settings.tcl). It is taken to the end of the flow and signed off.

Commits and sessions
====================

Every stage ran by make from commit a9a2146 in one session, with the thread counts of run 025: 4
for the stages (FLOW_THREADS), 10 for the first detailed route and 14 for the later routes
(FLOW_ROUTE_THREADS); the stages from the threshold swaps on ran on 14 (FLOW_THREADS=14), as run
025's swaps and first slew round did. The machine ran each stage about twice as fast as in runs 024 and 025 (for
example floorplan 14 s against 36 s).

Stage times
===========

From the stages' /usr/bin/time files in build/a0j/logs.

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Synthesis                                     1.5 min         0.5 GB        06:20
Floorplan; power grid (4 threads)             0.2; 0.4 min    0.8; 1.0 GB   06:22
Global placement, two passes (4 threads)      33.0 min        1.4 GB        06:22
Placement (4 threads)                         2.4 min         1.4 GB        06:55
Clock tree and repair (4 threads)             12.6 min        2.2 GB        06:58
Global route and setup repair (4 threads)     15.9 min        2.8 GB        07:10
Detailed route (10 threads)                   44.2 min        22.7 GB       07:26
Threshold swaps (14 threads)                  1.6 min         2.4 GB        08:13
Slew ECO, first round (14 threads)            3.3 min         4.7 GB        08:15
Its route of the changed nets (14 threads)    52.6 min        29.1 GB       08:18
Mend, one pass (14 threads)                   16.7 min        23.7 GB       09:10
Second threshold swaps (14 threads)           1.9 min         2.4 GB        09:27
Slew ECO, second round (14 threads)           2.2 min         3.6 GB        09:29
Its route of the changed nets (14 threads)    16.9 min        22.7 GB       09:31
Mend, one pass (14 threads)                   20.1 min        22.7 GB       09:48
Third threshold swaps (14 threads)            2.2 min         2.4 GB        10:08
Finishing; GDS (14 threads)                   3.4; 0.4 min    5.1; 1.7 GB   10:10
============================================  ==============  ============  ==============

Reproduction of run 025
=======================

Up to the global route every figure that run 025's record gives came out the same: the stage held
4,096 SRAM registers and drivers, 931 of which had stood across their macro after the first
placement; after placement no read register stands across its macro and 29 drivers do
(scripts/sram_side.tcl on 4_place.odb); the floorplan check passes with the farthest port
register 53.1 um from its pins; the early sign-off run on 4_place.odb passed all five of its groups
(lock, placement, exceptions, constrained, sdc); after the global route's repair the stage read
-61.0 ps setup at SS, hold +6.0 ps at SS and -3.4 ps at FF.

The detailed route then ended with no marker after the same iterations as run 025's (24,474 markers
after the first), in 44.2 minutes; the threshold swaps read -107.2 ps before and -4.0 ps after on
the same path, and the first slew round split the same 477 nets and repaired to +9.1 ps setup and
+2.1 ps hold at FF on 60,890 cells. The flow is therefore repeatable at these thread counts, and
run 025's figures up to that point stand for this run.

First slew round: route and mend
================================

The route of the 988 changed nets (every other net keeping its wires) counted 19,878 markers after
its first iteration, as in run 025, then 530, 253 and 64, and stood at 45 to 46 from the fifth
iteration to the twelfth, the last; no route stopped on DRT-1231. All 45 markers were M2 shorts.
The mend's first pass took 81 nets off their wires (36 kept nets with their old guides back) and
routed them with no marker left, so its second pass had nothing to do.

Second threshold swaps and second slew round
============================================

On the flow's extraction of the mended layout, setup at SS read -8.3 ps (TNS -27.7 ps), hold +8.4
ps at SS and +1.2 ps at FF, with 13 pins over the slew limit. The swaps moved 9 drivers and the
cells of the failing paths to SLVT: setup +8.5 ps, 6 pins over the limit (drivers already SLVT).
The second slew round split 27 nets on their corridors and repaired to +7.4 ps setup and +2.5 ps
hold at FF (60,918 cells). Its route ended with 4 markers (1,917 after the first iteration); the
mend's first pass routed the 4 nets again with no marker left.

Third swaps and finishing
=========================

The third swaps moved 2 cells (setup +8.5 ps at SS, hold +2.5 ps at FF). Finishing's own
extraction read setup +4.8 ps at SS and +154.8 ps at FF, hold +8.4 ps at SS and +2.5 ps at FF, on
60,918 cells, 5,487 of them SLVT (9.0%). The flow summed to 3.9 hours.

Sign-off
========

The whole sign-off run (make signoff-checks FLOW_BUILD=build/a0j THREADS=10 SIGNOFF_FLAGS=--record,
on commit 3f55464, whose flow is a9a2146's) started at 10:31 beside B0's flow (build/b0j, 4
threads, 5 for routes). The command ended in SIGNOFF PASS after 4,894 s: 29 checks passed; frozen,
antenna, levels, faults and record not applicable. Its figures (report.json): setup +7.8 ps at SS,
+115.8 ps at TT, +154.9 ps at FF; hold +2.5 ps at FF, +5.0 ps at TT, +8.4 ps at SS, the same in
shift and capture; port registers within 43.0 ps of the mean arrival (limit 44.4 ps); clock-pin
slew 43.5 ps; IR drop 1.89% (13.2 mV); 150.6 mW; 45,816 cells at synthesis, 60,918 placed; 0
router markers. Every own step of make signoff-checks passed: layout checks (utilization 41.4%,
SLVT 9.0%, port registers at most 53.1 um from their pins), scan shift, four-state reset check,
handshake check, their fault runs, the views and their check and fault runs. runs/signoff.csv holds
the record.

B0's flow from this layout had reached its first slew ECO round (5_5_slew_unrouted.odb) when the
session's work was landed; nothing of B0 is recorded here.
