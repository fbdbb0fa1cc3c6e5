..
   ---------------------------------------------------------------------------
   024_a0_sram_registers.rst  A0 with the SRAM read registers held in the channels
   ---------------------------------------------------------------------------

=================================================
024 A0 with SRAM read registers beside their pins
=================================================

Run 023 stopped at its first mend with 4 M6 shorts, all on one SRAM read net (bank 4, bit 68),
whose register the placer had put on the far side of its mirrored SRAM, so that the net crossed the
macro on M6 among the wires entering the bank's channel. This run is A0 from an empty folder
(build/a0h) at the mended RTL of commit def050b (unchanged since), with the global placement stage
of commit 4f9e054: after the first global placement every register that an SRAM read pin drives
directly is moved into the bank's channel, in two columns beside the halo at its pin's height, and
held there through the second placement.

Commits and sessions
====================

Synthesis, floorplan and grid ran on commit abf9ddf (whose RTL, constraints and stage scripts are
those of def050b), global placement to the first detailed route on commit 4f9e054 (make, 10 threads
for the stages and 10 for the detailed route), the threshold swaps and first slew ECO on commit
957a8a2, whose changes to the global placement stage do not reach those stages. The build cache of
the earlier runs did not survive into this session, so every stage ran from the start.

A second make in the same folder, started by mistake while the global route ran, began the
floorplan stage again (its inputs' dates were newer) and was stopped within seconds: it wrote
floorplan.log and an empty floorplan.time, and no database. The first make was stopped with it,
and its global route process ran on to the end, so global_route.time is empty too; the global
route's own log gives 16 min 22 s for its routing, and its database was written 20 minutes after
the clock tree's. Later stages ran by make with the placement databases taken as made (make -o).

Stage times
===========

From the stages' /usr/bin/time files in build/a0h/logs. Global placement, placement and the clock
tree shared the machine with run 025's global placement (4 threads).

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Synthesis                                     1.7 min         0.6 GB        14:55
Power grid                                    0.8 min         1.0 GB        14:58
Global placement (two passes)                 47.9 min        1.5 GB        14:59
Placement                                     3.1 min         1.3 GB        15:47
Clock tree and repair                         17.2 min        2.0 GB        15:50
Global route and setup repair                 about 20 min    --            16:07
Detailed route (10 threads)                   98.4 min        22.5 GB       16:30
============================================  ==============  ============  ==============

Each stage took about twice its time in run 023 on the same flow (clock tree 17.2 against 9.3
minutes, power grid 0.8 against 0.4); the machine ran no other job during those stages.

Placement
=========

After the first global placement 1,792 of the 2,048 read registers were driven directly by their
SRAM pin; the other 256 (banks 0, 1 and 7) had a buffer of the placer's timing repair before them
and were left free. Of the 1,792, 489 stood level with their macro on its far side. The second
placement removed those buffers and inserted others, and after it (4_place) 117 read registers, of
those left free, and 85 cells driving an SRAM input pin stood across their macro (scripts/sram_side.tcl
on 4_place.odb). Placement timing at SS: -11.4 ps, on the ring_ccw_rx_credit output
port, which the global route's repair closes.

Global route and first detailed route
=====================================

No overflow (20.4% of the routing resource, M6 48.0%, 1,442,857 um of wire). The repair on
global-route parasitics took setup at SS from -38.2 ps to +20.4 ps with its 20 ps margin; the
stage's report after the repair and legalisation reads -107.0 ps at SS (bank 6's return_cw
register to the tile output register of bit 82, through an OR4 with a 202 ps output slew and a
buffer of 273 ps), and hold +1.7 ps at FF.

The detailed route ended with **no marker** after 8 iterations (23,921, 3,765, 2,211, 87, 11, 8, 7,
7, 0), 98.4 minutes on 10 threads. Run 023's first route, with bank 4's register across its
macro, had ended with the one M6 short on that net.

Threshold swaps and first slew round
====================================

On the flow's extraction of the first route, setup at SS stood at -104.1 ps and hold at -15.4 ps
(SS) and -10.3 ps (FF). The swaps moved 2,016 cells to SLVT (8.5%), took setup to -3.6 ps (run 023:
+10.2 ps), and left 3 paths under zero, the worst from u_cw_receive.write_data[7] to bank 6's
sram_data[7] register through a chain of five placement buffers, one of them 241 ps behind a 163 ps
slew. The first slew round split all 335 nets with pins over the limit on their routed corridors
and repaired hold with 41 buffers: setup +5.4 ps, hold +2.0 ps at SS and +2.1 ps at FF (placement
estimates on the 756 changed nets, extraction on the 62,501 that keep their wires); 62,174 cells.
Its route of the changed nets was not started: on the 15 cores beside run 025's detailed route it
would not have ended in the session, and two detailed routes side by side would have come close to
the machine's 47 GB.

Finding
=======

Holding the read registers in the channel removed the short that no mend of run 023 could remove,
and the route converged without it. The hold missed the 256 registers behind the first
placement's buffers, so the stage was extended to find them through buffers and to hold the sole
driver of each SRAM input pin too (commit 957a8a2, run 025).
