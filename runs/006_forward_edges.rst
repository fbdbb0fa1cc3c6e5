..
   ---------------------------------------------------------------------------
   006_forward_edges.rst  Forward units at their transmit edges
   ---------------------------------------------------------------------------

=====================
006 Forward edges
=====================

Run 004 placed the CCW forward buffer between banks 1 and 3, its cells spread from x = 140 um to
270 um, while its 256 transmit registers sat at the west pins (x = 1 um to 31 um). The read select
of the buffer then missed setup on every transmit bit (-182.1 ps). This run rebuilds the frozen
netlist (commit 1dc2b6b, global routing as of f77c6e8) with each forward unit held at its own
transmit edge during global placement, and with the repair at global route run twice.

Placement
=========

Three ways of holding the units were tried. The first one to work is kept in flow/global_place.tcl.

* A region and group for each unit. The placer treats a region as a fence: the rest of the block
  was kept out of both boxes (11,004 dummy cells in the top level), which would have pushed the
  receive skids and port buffers away from their pins. It was stopped before it finished.
* Moving each unit into its box after the first placement and re-placing incrementally. The cells
  that the units drive stayed where they had been, half-way along the block: wire length rose from
  1.127 to 1.757 m HPWL, 1,813 nets were longer than 200 um, and repair in the placement stage made
  no progress for 18 minutes.
* Moving each unit into its box and re-placing the whole block from the start around it. With
  the cells spread by their rank along each axis, cells of the unit overlapped and the placer's
  overflow stalled at 0.136. Filling columns of 1.5 um in placed order, 81 cells to a column, ended
  normally (373 iterations) at 1.177 m HPWL, 40 nets over 200 um. This is the one kept.

After placement the CCW forward buffer lies at x = 6 um to 45 um and y = 55 um to 108 um, with its
transmit registers at x = 1 um to 6 um, and the CW forward buffer at x = 553 um to 593 um, each
beside its transmit pins.

Clock tree
==========

The tree was built by the unchanged flow/cts.tcl. The figures below are with placement parasitics.

============================  ==============  ==============
Figure                        Run 004         Run 006
============================  ==============  ==============
Setup WNS, tree only, SS      -263.5 ps       -238.1 ps
Hold WNS, tree only, FF       -101.5 ps       -76.1 ps
Setup WNS after repair, SS    -50.1 ps        +0.8 ps
Hold WNS after repair, FF     +10.0 ps        +9.9 ps
Latest clock pin, SS          654 ps          613 ps
Cells after the tree          60,984          60,952
============================  ==============  ==============

Global route
============

With resistance-aware routing of the most critical tenth of the nets, the global route took 15
minutes and 1.446 m of wire, and the first repair then stopped in the incremental route:

::

    [ERROR GRT-0183] Net net39410: heap underflow during 3D maze routing.

Without it, the route took 5 minutes and 1.556 m of wire (run 004: 1.606 m), with no overflow.
The repair of that route then ran for more than 80 minutes on one thread without finishing. A stack
sample showed the hold repair, at a margin of 20 ps, routing the changed nets again after every
buffer that it inserts (FastRouteCore::run under RepairHold::makeHoldDelay), and an earlier sample
showed repair_design doing the same for every repeater. The run was stopped, the hold margin at
global route went back to 10 ps (the ECO stage now repairs hold on the routed layout), and the
global-route stage was started again at 10:20. It was still in its first hold repair at 11:30,
when this record was written. Its setup figures, detailed routing and sign-off are not yet
available.

Not checked
===========

Nothing after the start of the global-route repair was measured. The OpenROAD log of the stage is
written in blocks, so the repair's own tables were not readable while it ran.
