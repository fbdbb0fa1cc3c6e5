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
Detailed route (10 threads)                   see below       --            18:19
============================================  ==============  ============  ==============

Placement
=========

After the first global placement the stage held 4,096 cells: the 2,048 read registers and the
2,048 write data inverters, each the sole driver of its SRAM pin; 931 of them had stood level with
their macro on its far side. After the second placement no read register stands across its macro;
42 drivers do (29 after legalisation), all on the address, write enable and chip enable nets, which
reach both macros of a bank and are left to the placer (scripts/sram_side.tcl on
4_1_global.odb and 4_place.odb). Placement timing at SS: no negative slack. The floorplan check
passes (port registers: the farthest 53.1 um from its pins), and so does the early sign-off run on
4_place.odb (lock and placement groups; ``signoff run --early``).

Global route
============

No overflow (20.5% of the routing resource, M6 49.0%, 1,448,339 um of wire; the centre cut's M6
71% of its tracks against run 024's 69%). The repair on global-route parasitics took setup at SS
from -57.3 ps to +20.0 ps with its 20 ps margin; the stage's report after legalisation reads
-61.0 ps at SS, hold +6.0 ps at SS and -3.4 ps at FF.

Detailed route
==============

Started 18:19 on 10 threads.
