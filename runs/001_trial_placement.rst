..
   ---------------------------------------------------------------------------
   001_trial_placement.rst  First synthesis and trial placement
   ---------------------------------------------------------------------------

===================================
001 First synthesis and placement
===================================

The RTL at SKID_DEPTH 6 was synthesized with ORFS at the slow corner (LVT first, then RVT and SLVT,
DFFHQx4 barred so that every flip-flop has a scan twin) and placed by the project's own stages:
floorplan from the trial formula, grid to M8, scan swap, timing-driven global placement, scan
stitching by location, repair and detailed placement. Timing uses ideal clocks and estimated wires
with the full constraints (5% derates, 27 ps setup uncertainty, port budgets at the mean clock
arrival).

Results
=======

The figures of the run are listed below.

==============================  ===========================
Figure                          Value
==============================  ===========================
Synthesized cells               45,534 (42,175 logic cells)
Flip-flops, clock gates         15,319 and 54
Synthesized cell area           7,298 um2
Core                            588.4 x 131.2 um (4.48 to 1)
Placed cells (without taps)     50,628, 9,177 um2
Utilization                     41.5%
SLVT share                      5.1% of cells
func WNS at SS                  +7.7 ps
Synthesis, placement run time   101 s and about 13 min on 8 threads
==============================  ===========================

The five worst endpoints, from reports/4_place_timing.rpt:

::

    ring_ccw_tx_valid (output)                       391.80  384.08    7.72 (MET)
    u_tile_stream.accepted[8]/D                      832.12  821.42   10.71 (MET)
    u_cw_receive.header_error/D                      837.57  826.60   10.97 (MET)
    u_ccw_forward.credit_count[2]/D                  833.31  820.88   12.43 (MET)
    u_allocator.cw_ring_open/D                       833.31  819.71   13.61 (MET)

Each of these crosses the block in one cycle. The transmit valid flip-flop also feeds internal
logic, so the placer keeps it near x = 261 um and 163 ps of wire remain to the west pin. The
tile_in accept counter takes valid and ready through about 130 ps of fan-out buffering before its
carry chain. The header compare follows the skid multiplexer. The credit counter adds the pin
directly and sits 200 um from it. The grant loop (ccw_rx_fresh to cw_ring_open) is 18 cells deep.
No RTL change was needed to meet the target of -44 ps. The paths are the first candidates if the
clock tree costs more than the 7.7 ps of margin.

Size
====

The logic-cell count at synthesis is 42,175 at SKID_DEPTH 6, the top of its range, so SKID_DEPTH
stays at 6, which comes nearest to the planned 50,000 cells. The placed count, 50,628 without taps,
is the figure that the specification compares. Clock tree, hold buffers and routing repair are not
in it yet.

Not checked
===========

No clock tree, hold repair, routing or parasitic extraction. Eight slew violations remained after
detailed placement (worst -111 ps at one buffer input). Hold at FF with ideal clocks was -12 ps in
an earlier run.
