..
   ---------------------------------------------------------------------------
   011_b0_refit.rst  First B0 layout from A0's final netlist, routed and signed off
   ---------------------------------------------------------------------------

=====================
011 B0 refit
=====================

The B0 flow (mk/b0.mk) takes A0's final layout, removes its fill, taps, buffers and clock tree,
and places, builds the tree, routes and repairs again in B0's lower outline with the logic
frozen. This run starts from run 009's final layout (build/flow9/6_final.odb), the best A0 layout
when it started, with the floorplan that keeps the SRAM row on A0's M4 track offset (commit
642e8e5) and the global-route stage that repairs on placement estimates first (commit 1728b82).
From detailed routing on it ran beside run 010 on this machine. Its ECO stage is the first to use
the electrical repair with the mode pins set free and a 15% margin (commit f1d5ef2), and its last
stage is the threshold-swap stage of run 010 (commit 8e68199).

Floorplan and global route
==========================

The core is 599.724 um x 127.980 um (474 rows), the die 601.884 um x 130.140 um, and the north
strip 5.940 um (4.37% of the A0 die height). The macro row sits 92 rows above the core edge, A0's
own row and M4 offset, which leaves 19.14 um to the north strip. Cells, taps and macros filled
40.4% of the core after the floorplan stage, before the flow buffers again.

=====================================  ====================  ====================
Stage                                  Time, threads         Peak memory
=====================================  ====================  ====================
Floorplan; power grid                  0.7 min; 0.7 min, 5   1.7 GB; 1.6 GB
Global placement and scan stitch       28.9 min, 5           2.0 GB
Placement                              2.5 min, 5            2.0 GB
Clock tree and repair                  9.1 min, 5            2.6 GB
Global route and setup repair          17.7 min, 5           3.4 GB
Detailed route                         89.6 min, 8           23.2 GB
=====================================  ====================  ====================

After the tree, setup read -0.3 ps at SS and hold +13.7 ps at SS and +8.0 ps at FF on placement
estimates. The global route had no overflow (M6 at 49.8% of its resource, M2 to M4 at 20 to 22%),
and the cut through the centre of the block, where the allocator sits, used 55% of the M2 tracks,
32% of M4 and 68% of M6 (A0, run 009: 52%, 29% and 74%). Setup read -25.7 ps before the stage's
repair and +1.1 ps after it, hold +2.1 ps at SS and -0.1 ps at FF.

Detailed route
==============

The route ended with no violation after its tenth iteration (26,654, 4,086, 2,564, 148, 16, 8, 8,
1, 1 and 0 markers) and found a path to every SRAM pin, which the first B0 trial of run 009, with
the row 6 nm off the M4 tracks, had not (DRT-0255).

ECO stage
=========

The flow's extraction of the routed layout read setup -79.5 ps at SS (TNS -6.2 ns) and hold -7.6
ps at FF and +11.5 ps at SS. The electrical repair, with its 15% margin and with the scan-enable
and test-mode nets free, found 816 slew violations and one capacitance violation and inserted
454 buffers on 800 nets; after the setup and hold repair it found 254 more. Setup repair resized
414 cells (58 up, 356 to a faster threshold) and hold repair added 17 buffers. On the changed
nets' placement estimates the result read setup -64.7 ps at SS and hold +1.5 ps at FF; 1,495 nets
changed. The stage took 9.6 minutes at 5.4 GB.

The ECO stage's detailed route (8 threads, every signal wire removed) did not end clean: after
its twelfth and last iteration 70 markers were left (33,868, 4,684, 2,955, 328, 189, 162, 151,
117, 114, 107, 104, 86 and 70), 32 of them shorts on M6 and most of the rest spacing and
end-of-line markers on M4 to M7. They lie over the macro row (for example x = 215 to 217 um, y =
47 to 48 um, between the bank 0 and bank 2 SRAM columns, and x = 374 to 382 um, y = 61.6 um, over
bank 5), where M6 is the only horizontal layer and carries the SRAM read and return buses. The
route took 144.6 minutes and peaked at 29.4 GB, against 91 minutes and 21.5 GB for A0's (run
009), whose ECO stage changed 753 nets against B0's 1,495.

Threshold swaps
===============

The threshold-swap stage (3.0 minutes, 3.4 GB) read setup -72.5 ps at SS (TNS -1.15 ns) and hold
+0.5 ps at FF on the routed layout, and moved 563 cells to SLVT (454 on setup paths, 109 slew
drivers): setup then read +10.1 ps at SS, hold unchanged, SLVT share 5.8%. 208 pins were still
over the slew limit, up to 520 ps, nearly all at the inputs of placement repeaters (place*) and
of the gates that they drive, as in A0 but more and worse.

The slew misses of both revisions have one cause. The placement stage inserts repeaters against
the platform's single signal wire estimate (32 ohm/um and 0.173 fF/um), while routed nets on M2
and M3 have 36 to 46 ohm/um plus vias, and the resistance-aware router sends the critical nets,
not these, to the upper layers. A repeater spacing that meets 320 ps on the estimate therefore
misses it once routed, by more where the routing detours, as over B0's crowded macro row. The ECO
stage's 15% margin repaired 816 such nets on the first route's parasitics, but it routes every
net again, and the second route left 245 over before the swaps. The repeaters need to be placed
with margin from the start (placement, clock-tree and global-route stages); that change has not
been made or judged yet.

Sign-off
========

The whole sign-off run on B0's configuration (make b0-signoff-checks with --record, 12 threads,
commit 83b2da8, A0 folder build/flow9 and B0 folder build/b0s) and the project's own checks, run
beside it as separate make steps, gave the figures below. A first start of the run stopped at once
(files.odb: there is no file build/b0/6_final.odb): SIGNOFF_FLAGS given on make's command line had
overridden the target's own -D b0=..., which now goes in SIGNOFF_VARS (commit 83b2da8).

=====================================  =========================================================
Figure                                 Run 011 (B0)
=====================================  =========================================================
Equivalence with A0's final netlist    pass (scan_enable and test_mode held at 0)
Bench, coverage, mutants, gatesim      pass
Setup WNS at SS; TT; FF, func          +10.1; +126.7; +164.7 ps
Hold WNS at FF, every mode             -3.4 ps, 2 of 32,922 endpoints (ring_cw_tx_credit into
                                       u_cw_forward.credit_count); +15.2 ps at SS, +11.1 ps at TT
Slew over 320 ps at SS; TT; FF         208; 145; 122 pins, worst 520 ps (place68085/A)
DRC                                    pass (171 of the die's 854 windows)
LVS                                    20 shorts, among the ECO route's 70 markers
Port registers from the mean          66.6 ps at SS (5 of 5,096 over, u_cw_forward.credit_count),
                                       56.6 ps at TT, 50.1 ps at FF (limit 44.4 ps)
Clock-pin slew at TT                   75.8 ps on 2 of 15,331 pins (u_allocator.ccw_rx_fresh)
Frozen                                 open: the logic item, a 'tool:' pending row
Power, IR, routing                     not reported when this record was committed
=====================================  =========================================================

All eight own checks passed: the layout checks with B0's settings (utilization 43.3% against
48%, SLVT share 5.8%, 5,079 port registers at most 79.7 um from their pins, the pin band), the
scan shift simulation of the restitched chains (15,331 flip-flops) and its fault run, the
four-state reset check, the pin comparison against run 009's final layout (580 west, 580 east and
121 south pins unchanged, 517 north pins at A0's x and in A0's order) and its fault run, and the
hand-off views of B0 with their check. B0's pin map is committed as
doc/views/ventspils_age_b0_pins.csv and held to the built one by a [[rebuilt]] entry, which passed.
