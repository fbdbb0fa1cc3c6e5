..
   ---------------------------------------------------------------------------
   023_a0_handshake.rst  A0 at the mended command handshake, without the ECO stage
   ---------------------------------------------------------------------------

==================================
023 A0 at the mended handshake RTL
==================================

The command handshake was mended in the RTL (commit def050b: the register port's command and
configuration words are a copy loaded at the command and kept through an AHB reset, and the core
keeps its completion code through a core reset while the acknowledge is high; specification 6.1 and
6.2). A0's layout of record (run 016) and B0's (run 020) are of the earlier RTL, so both revisions
are laid out again. This run is A0 from an empty folder (build/a0h) with the flow of record since
def050b: no ECO stage, two slew ECO rounds (specification 11.3).

Commits and sessions
====================

Synthesis to the first slew round's route ran on commit def050b (make flow-final, 10 threads, 14
for detailed routes). The later commits a831506, 8e00d54 and f6415ea change documents and the mend
stage only, so those stages' inputs are the same at f6415ea. The first mend stage (5_6_mend) ran in
four parts, because the machine stopped its first attempt and the stage was changed twice on the
way (section Mend below): each part started from the database that the last finished pass had saved
(ECO_MEND_FROM, with the earlier passes' reports as ECO_MEND_PREVIOUS, started by hand outside
make). A make of the committed flow from an empty folder runs the committed mend from the first
pass, so its passes after the second differ from this run's. No stage after the first mend ran.

Stage times
===========

From the stages' own /usr/bin/time files (the .time files in build/a0h/logs); the machine ran
nothing else.

============================================  ==============  ============  ==============
Stage                                         Wall time       Peak          Start (UTC)
============================================  ==============  ============  ==============
Synthesis                                     about 2 min     0.6 GB        22:00
Floorplan; power grid                         0.2; 0.4 min    0.8; 1.0 GB   22:02
Global placement                              14.0 min        1.4 GB        22:03
Placement                                     2.4 min         1.4 GB        22:17
Clock tree and repair                         9.3 min         2.0 GB        22:19
Global route and setup repair                 10.2 min        2.9 GB        22:28
Detailed route (14 threads)                   44.2 min        24.3 GB       22:38
Threshold swaps                               2.0 min         2.4 GB        23:23
Slew ECO, first round                         3.7 min         4.8 GB        23:25
Its route of the changed nets (14 threads)    29.7 min        25.3 GB       23:28
============================================  ==============  ============  ==============

Route and first slew round
==========================

The global route had no overflow (20.6% of the routing resource used, 1,459,784 um of wire); its
setup repair took setup at SS from -36.9 ps to +20.1 ps. The detailed route went from 26,035
markers after iteration 0 to 1 after iteration 7 and ended with that one: an M6 short between
bank[4].u_bank.u_sram_low.read_data[68] and read_data[69] at (323.6, 46.0) um, the east edge of bank
4's low SRAM, which is mirrored so that its pins face east. The register that read_data[68] feeds
(bank[4].u_bank.output_data[68]) stands west of that SRAM at x = 303.9 um, so the net climbs to M6
at the pin and crosses the 16.7 um macro on M6, the only horizontal layer over the row, beside the
wires that enter bank 4's channel from the west.

The threshold swaps on the extracted route moved 1,208 cells to SLVT (setup at SS from -75.9 ps to
+10.2 ps; 7.0% SLVT); hold stood at -15.5 ps at SS and -19.1 ps at FF. The first slew round split
all 319 nets with 718 pins over 310.4 ps (3% under the 320 ps limit) on their routed corridors,
repaired hold to +9.6 ps at SS and +2.0 ps at FF, and left setup at +10.2 ps; 746 nets changed, and
62,032 kept their wires. Its route went from 14,280 markers to 19 in 12 iterations, without a
DRT-1231 restart.

Mend
====

The mend stage of the first round, as it ran:

- Passes 1 and 2 (committed stage of f6415ea): 19 markers; 36 nets routed again, 2 markers left (the
  M6 short at read_data[68], now with net25715, and an M2 short between clknet_leaf_54_core_clk_regs
  and net39531 in the channel at (287.4, 114.0) um). Pass 2 found both recurring, took the 162 nets
  with a pin within 2 um, and left 3 markers, both shorts again. Pass 3 found the M2 marker in three
  reports in a row, gave net39531 guides over its pins' whole span on every signal layer (the clock
  net is never routed again), and was in its router when the machine stopped (00:49, 51 minutes into
  the stage, 31.0 GB).
- Started again from pass 2's database with the same history: pass 3 repeated the stopped pass and
  cleared the M2 short; the M6 short at read_data[68] stayed, each pass with another of the wires
  that pass it (net30174). Passes 4 and 5 routed the two nets again with their old guides and left
  it at the same box; pass 6 found it stuck and gave both nets guides over their whole span on every
  signal layer, and the router stopped with signal 11 (FlexGridGraph::isExpandable) in its third
  guide-tiles iteration at 43.1 GB, 83 minutes into that part.
- Stuck nets given their old guides' boxes on every signal layer instead (the stage changed): one
  pass, the short moved two tracks down (net25705 at (323.3, 45.5) um). The next pass would have
  given the two nets their old guides again and was stopped.
- Recurring markers taken as those within 1 um of a marker of the pass before on the same layer,
  and the nets whose guides lie on the marker's layer within 1 um of it routed again too (39 nets):
  after 936 markers at iteration 0 and 58 at iteration 1 the router stopped on DRT-1231
  (u_allocator.ring_offset[5] SI pin), and the route started again past it ended with 59 markers on
  M4 to M6 and V5 over the macro row from x = 222 to 375 um. Its next pass, 58 nets, was at 62
  markers after three iterations and was stopped. The nets by guide were dropped from the stage.
- Stuck nets given their old guides' boxes widened by 1 um on every signal layer, started again
  from the one-marker database (4,071 s, 23.1 GB, the committed stage): pass 1 moved the short to
  net29993 at (323.5, 43.1) um; passes 2 to 4, with the 15 to 22 nets with a pin within 2 um
  routed again and the stuck pair widened once more in pass 4, left 2, 3 and 4 markers, every one an
  M6 short of read_data[68] at the SRAM's east edge, with net29993, net25705, net33608 and net29542
  (y = 43.1 to 46.0 um). The stage ended at 06:28 with those 4 markers.

Result
======

The run stopped at the first round's mend with 4 M6 shorts, all on read_data[68] of bank 4's low
SRAM. The second slew round, finishing and A0's sign-off run were not reached, and B0 was not
started. No figure of this run is a sign-off figure.

Finding
=======

The short is there from the first detailed route on, and no routing change of the mend removed it:
whichever M6 track read_data[68] takes over the macro at its pin, another wire that enters bank 4's
channel from the west meets it. Its cause is the placement of the register that it feeds on the far
side of the SRAM, so that the net must cross the macro on M6. The next step is at placement: keep
each bank's output registers on the side of its SRAM's pins (or move that register in an ECO on the
placed layout) and route again, judged at the first detailed route.
