..
   ---------------------------------------------------------------------------
   025_a0_sram_drivers.rst  A0 with SRAM read registers and write drivers held in the channels
   ---------------------------------------------------------------------------

=========================================================
025 A0 with SRAM registers and drivers beside their pins
=========================================================

Run 024 held in the channels only the read registers that their SRAM pin drove directly after the
first global placement; the 256 behind a buffer of the placer's timing repair stayed free, and 117
read registers and 85 write-side drivers stood across their macro after placement. This run
(build/a0i) is the global placement stage of commit 957a8a2: read registers are found through
buffers, and the cell that alone drives an SRAM input pin (the write data inverters) is held beside
its pin too (specification 9.2, flow/global_place.tcl). It is the flow of record from that commit.

Commits and sessions
====================

Synthesis, taken from run 024's folder (commit abf9ddf; same RTL, constraints and synthesis
settings), and the floorplan and grid stages run again on commit 957a8a2's flow/settings.tcl (no
floorplan setting changed). Global placement ran on the uncommitted stage that commit 957a8a2
holds, unchanged, and the later stages on that commit, by make, 4 threads for the stages and 10
for the detailed route.

Stage times
===========

From the stages' /usr/bin/time files in build/a0i/logs. The stages shared the machine with run
024's (10 threads).

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Floorplan; power grid (4 threads)             0.6; 0.8 min    0.8; 1.0 GB   15:56
Global placement, two passes (4 threads)      56.8 min        1.4 GB        15:57
Placement (4 threads)                         4.7 min         1.4 GB        16:54
Clock tree and repair (4 threads)             26.0 min        2.2 GB        17:16
Global route and setup repair (4 threads)     22.0 min        2.8 GB        17:42
Detailed route (10 threads)                   91.4 min        22.7 GB       18:19
============================================  ==============  ============  ==============

Placement
=========

After the first global placement the stage held 4,096 cells: the 2,048 read registers and the
2,048 write data inverters, each the sole driver of its SRAM pin; 931 of them had stood level with
their macro on its far side. After the second placement no read register stands across its macro;
42 drivers do (29 after legalisation), all on the address, write enable and chip enable nets, which
reach both macros of a bank and are left to the placer (scripts/sram_side.tcl on
4_1_global.odb and 4_place.odb). Placement timing at SS: no negative slack. The floorplan check
passes (port registers: the farthest 53.1 um from its pins), and the early sign-off run on 4_place.odb
(``signoff run --early``, 1 thread) passed all five of its groups: lock, placement, exceptions,
constrained and sdc.

Global route
============

No overflow (20.5% of the routing resource, M6 49.0%, 1,448,339 um of wire; the centre cut's M6
71% of its tracks against run 024's 69%). The repair on global-route parasitics took setup at SS
from -57.3 ps to +20.0 ps with its 20 ps margin; the stage's report after legalisation reads
-61.0 ps at SS, hold +6.0 ps at SS and -3.4 ps at FF.

Detailed route
==============

The detailed route ended with **no marker** after 7 iterations (24,474, 3,377, 2,179, 104, 7, 3,
3, 0), 91.4 minutes on 10 threads, 22.7 GB.

Threshold swaps and first slew round
====================================

Both ran on 14 threads, alone on the machine. On the flow's extraction of the first route, setup at
SS stood at -107.2 ps and hold at -30.2 ps (SS) and -24.5 ps (FF). The swaps moved 2,301 cells to
SLVT (9.0%) and took setup to -4.0 ps (run 024: -3.6 ps), with one path under zero: bank 1's read
register of bit 81 to the tile output register of the same bit, through the register's own output
at a 172 ps slew on 21.5 fF and an OR4 at 196 ps. The first slew round split all 477 nets with 977
pins over 310.4 ps (3% under the 320 ps limit) on their routed corridors and inserted 13 hold
buffers: setup +9.1 ps, hold +8.8 ps at SS and +2.1 ps at FF (placement estimates on the 988
changed nets, extraction on the 61,087 that keep their wires); 60,890 cells.

Its route of the changed nets started at 20:03 on 14 threads (make, FLOW_ROUTE_THREADS). Its
iteration 0 ended with 19,878 markers (run 023's: 14,280, which converged to 19 in 12 iterations),
and it was stopped in iteration 1 at 20:40, at 14,707 markers with 40% of that iteration done, to
land the session's work; nothing after it ran.

Result
======

The flow of record reached a first detailed route without a marker at the present RTL, and its
first slew round repaired setup and hold on the unrouted changes. The slew routes, the mends, the
second slew round, finishing and the sign-off run remain, and B0 starts from this run's final
layout.
