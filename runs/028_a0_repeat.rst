..
   ---------------------------------------------------------------------------
   028_a0_repeat.rst  A0 on the pinned thread counts, against run 026
   ---------------------------------------------------------------------------

=================================================
028 A0 on the pinned thread counts, against run 026
=================================================

This run (build/a0k) lays A0 out from an empty folder on run 026's thread counts, which make now
uses by default, to see whether the flow repeats run 026. Its stages up to the global route ran
by make flow-grt FLOW_THREADS=4 on commit a0354e2, beside run 027; those stages' scripts and
settings are unchanged since. The later stages ran by make flow-final with make's defaults on
commit d65390c, whose route and mend stages run each detailed route as the first of its session
and give a kept net the guides of the earliest database that has them (runs/027_a0_old_defaults).
On run 026's path neither change acts: its routes did not stop on DRT-1231 and each of its mends
ended in one pass.

Stage times
===========

From the stages' /usr/bin/time files in build/a0k/logs.

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Floorplan; power grid (4 threads)             0.2; 0.3 min    0.8; 1.0 GB   04:40
Global placement, two passes (4 threads)      26.2 min        1.4 GB        04:41
Placement (4 threads)                         2.0 min         1.4 GB        05:08
Clock tree and repair (4 threads)             11.7 min        2.2 GB        05:10
Global route and setup repair (4 threads)     11.4 min        2.8 GB        05:21
Detailed route (10 threads)                   39.5 min        22.6 GB       07:23
Threshold swaps (14 threads)                  1.8 min         2.4 GB        08:00
Slew ECO, first round (14 threads)            4.0 min         4.7 GB        08:02
Its route of the changed nets (14 threads)    58.4 min        28.9 GB       08:30
Mend, one pass (14 threads)                   15.2 min        23.9 GB       09:28
Second threshold swaps (14 threads)           1.6 min         2.4 GB        09:44
Slew ECO, second round (14 threads)           3.1 min         3.6 GB        10:42
Its route of the changed nets (14 threads)    21.6 min        22.9 GB       10:45
Mend, one pass (14 threads)                   20.6 min        23.1 GB       11:07
Third threshold swaps (14 threads)            1.8 min         2.4 GB        11:27
Finishing; GDS (14 threads)                   2.9; 0.3 min    5.1; 1.7 GB   11:29
============================================  ==============  ============  ==============

The global placement ran beside run 027's (8 threads), and the first detailed route and the start
of the slew ECO's route beside run 027's second mend and the fixed mend on run 027's databases
(runs/027_a0_old_defaults). make was stopped between the slew ECO and its route from 08:06 to 08:30
to leave that mend the memory. The session ended during the second slew round's split; the next
session went on from the saved databases (make flow-final, then make signoff, on commits f68296d
and 8833f1d, whose changes touch no A0 stage), from 10:42.

Against run 026
===============

Run 026's databases and logs are gone with the build cache, so the comparison is with the figures
that its record (runs/026_a0_present_rtl) gives. They came out the same, stage for stage:

- after the global route's repair: setup -61.0 ps at SS (TNS -203.6 ps), hold +6.0 ps at SS and
  -3.4 ps at FF, 60,396 cells, 3,143 of them SLVT;
- the detailed route: 24,474 markers after its first iteration, then 3,377, 2,179, 104, 7, 3, 3
  and none after the eighth;
- the threshold swaps: -107.2 ps before and -4.0 ps after at SS;
- the first slew round: the same 477 nets split, +9.1 ps setup at SS and +2.1 ps hold at FF on
  60,890 cells.
- the first slew round's route of the 988 changed nets: 19,878 markers after its first iteration,
  then 530, 253 and 64, and 45 after the twelfth, all 45 on M2; no route stopped on DRT-1231, so
  the stage ran in one session. Here the fifth to seventh iterations read 55, 55 and 46, where run
  026's record says the count stood at 45 to 46 from the fifth iteration on; the record gives no
  count for each iteration, so this is either loose wording in it or a difference before the
  route's end.
- the mend's first pass took the same 81 nets off their wires, 36 of them kept nets with their old
  guides back, gave no net guides over a box, and routed them from 2,274 markers after its first
  iteration to 35, 20 and none, so its second pass had nothing to do (15.2 minutes, 23.9 GB, one
  session).

- the second threshold swaps: 41 cells to SLVT, setup +8.5 ps at SS, 6 pins over the limit whose
  drivers were already SLVT;
- the second slew round: the same 27 nets split on their corridors, 56 nets changed;
- its route: 1,917 markers after the first iteration, then 27, 15, and 4 from the fourth on;
- its mend: one pass over the 4 nets (3 kept nets with their old guides back), 232, 6, 5 and no
  marker left;
- the third swaps: 2 cells, setup +8.5 ps at SS and hold +2.5 ps at FF;
- finishing's own extraction: setup +4.8 ps at SS and +154.9 ps at FF, hold +8.4 ps at SS and
  +2.5 ps at FF, 60,918 cells, 5,487 SLVT (9.0%). Run 026's record gives +154.8 ps for setup at
  FF and the same other figures.

Sign-off run
============

make signoff FLOW_BUILD=build/a0k B0_BUILD=build/b0k on commit 8833f1d (make's defaults: the
sign-off command on 8 threads, beside B0's flow from this layout) ran A0's part, signoff-a0, from
11:34 to 13:09 (UTC): the sign-off command (signoff 1.6d) in 69.5 minutes, then the own checks
in 25 minutes.

- The sign-off command ended in **SIGNOFF PASS** ventspils_age: 30 groups passed; frozen, antenna,
  levels and faults not applicable, each with the command's reason. Its record group passed 19 of
  19 items against runs/signoff.csv (run 026's figures), which this run did not rewrite.
- Its figures: setup +7.8 ps at SS, hold +2.5 ps at FF, 150.57 mW, 1.3262e+06 um of wire, 45,816
  cells at synthesis, 920 cycles for the gather: those of run 026.
- Every own check and fault run of the step table passed: layout-checks, scan-shift, xcheck,
  handshake, layout-faults, scan-shift-fault, xcheck-fault, handshake-fault, views, views-check and
  views-faults.

The first attempt of this make signoff (commit f68296d) did not start A0's sign-off run: the pin
map of the hand-off views, then a prerequisite of signoff-a0 beside flow-final, was started by
make -j 2 while A0's last stages were still running, found no 6_final.odb and failed. Commit
8833f1d starts the pin map and the sign-off run in a make of their own once the flow is finished.
