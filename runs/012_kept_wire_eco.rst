..
   ---------------------------------------------------------------------------
   012_kept_wire_eco.rst  ECO route keeping the wires of unchanged nets
   ---------------------------------------------------------------------------

======================
012 Kept-wire ECO
======================

Runs 009 and 010 tried to route only the nets that the ECO stage changes, with the wires of every
other net kept (ECO_KEEP_WIRES=1). The router's first iteration then counted 1.3 million end
markers on M2 and M3 at the kept wires. Run 010 found that extraction rewrites the routed wires
and drops the router's patches (DEF patch rectangles 1,803 against 129,343), and the ECO stage
extracted in its own session and wrote that database. This run repeats the kept-wire route with
the extraction moved into a session of its own (flow/extract.tcl, commit da8ffe0), so that the ECO
stage keeps the router's patches.

Set-up
======

The start is run 009's routed layout (build/flow9/5_2_route.odb, before its ECO stage), so the
repair is the same as in run 010's second ECO trial: slew and capacitance with a 15% margin and the
mode pins free, setup at SS with a 35 ps margin, hold with 5 ps. The layout was not signed off.

=====================================  =====================  =====================
Stage                                  Time, threads          Peak memory
=====================================  =====================  =====================
Extraction (SPEF only)                 1.2 min, 4             1.0 GB
ECO repair                             8.7 min, 4             4.9 GB
ECO route, unchanged wires kept        139.4 min, 8           23.8 GB
Threshold swaps                        2.6 min, 4             2.4 GB
=====================================  =====================  =====================

The ECO stage found 561 slew violations and added 331 buffers on 535 nets, resized 1,036 cells for
setup (924 of them threshold swaps) and added one hold buffer for 44 endpoints. It changed 1,405
nets and kept the wires and guides of 61,010. On the changed nets' placement estimates it ended at
-26.3 ps setup at SS and +1.6 ps hold at FF.

The route
=========

With the patches kept, the first iteration counted 14,086 markers instead of 1.3 million, so the
cause found in run 010 was the cause of the failures of runs 009 and 010. The route is still no
faster than a whole new one, and it does not end clean.

==========  ===========================  ===========================
Iteration   Kept wires (this run)        Whole route (run 009's ECO)
==========  ===========================  ===========================
0           19.2 min, 14,086 markers     23.0 min, 19,077 markers
1           17.2 min, 884                25.5 min, 3,228
2           2.1 min, 386                 10.2 min, 1,952
3           4.4 min, 196                 7.0 min, 116
4 to 8      21.0 min, 160 to 104         21.3 min, 62 to 0
9 to 12     70.5 min, 92 to 29           --
Total       139.4 min, 29 markers left   87.1 min, none left
==========  ===========================  ===========================

The first two iterations cost nearly what they cost on a whole route, because the router still
visits every region of the block. From the ninth iteration on a single worker thread ground on a
few regions over the macro row. The 29 markers left are 24 shorts, 4 metal spacing and one cut
spacing marker, 25 of them on M6 over the macro row (bank[1] and bank[2], x = 214 to 278 um), where
the kept read-data and bus wires fill the only horizontal layer and the router did not move them.

Threshold swaps and slew
========================

On the extracted routed layout, setup read -68.6 ps at SS (TNS -1.03 ns) and hold +1.9 ps at SS and
+3.6 ps at FF. The threshold-swap stage swapped 304 cells and ended at +10.5 ps. 77 pins were over
the slew limit before the swaps and 57 after, against 83 at run 010's sign-off: the 15% margin on
the extracted nets helps, but the buffers that it adds are routed with new detours.

Decision
========

ECO_KEEP_WIRES stays off. The ECO route routes every net again, which took 87 minutes and ended
clean in run 009, and the note in flow/eco.tcl gives this run's figures.
