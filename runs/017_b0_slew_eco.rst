..
   ---------------------------------------------------------------------------
   017_b0_slew_eco.rst  B0 through the slew ECO, its route, the mend and the second swaps
   ---------------------------------------------------------------------------

=====================
017 B0 slew ECO
=====================

Run 016 took B0 (build/b0y, from run 015's first route and threshold swaps, A0 origin run 010's
final layout in build/flow11) through the slew ECO stage: 410 nets split on their corridors, 34
hold buffers, 903 changed nets. Its kept-wire route then stopped with DRT-1231 (no access point on
bank[2].u_bank.sram_data[186]$_DFF_P_/D) after its second iteration. This run takes the same
database through the route, the mend, the second round of swaps and finishing, on the flow of
commits 283eb5c and fe1948c. It was not signed off in this session.

DRT-1231 in the kept-wire route
===============================

The router computes access points only where it has pins to route; a kept net that a later
iteration rips up can then stop it. No new cell stood within 3 um of the register (read from the
two databases), so moving new cells away would not have helped. route_with_access_retry
(flow/guides.tcl, commit 283eb5c) catches the error, reads the pin from the router's message
(teed into a string, since the log file is not flushed at that point), takes the pin's net off its
wires with the guides that it had in 5_4_vt (two guides for net _16667_) and starts the route
again in the same session.

- First route (7 threads, beside A0's sign-off run): 18,428 markers after iteration 0, 405 after
  iteration 1, DRT-1231 in iteration 2, about 48 minutes in.
- Second route: 18,683 after iteration 0, 701 after 1, 469 after 2, 318 after 3, and 315 after
  the last (12th) iteration: 91 V5 and 59 other cut-spacing markers, 72 shorts (42 on M2), the rest
  end-of-line and spacing. Most lie between x = 250 and 350 um and y = 90 and 125 um, the
  allocator and return-select logic north of banks 3 and 4.
- The stage took 104.3 minutes at a peak of 21.8 GB, both routes included.

Mend
====

flow/eco_mend.tcl (7 threads) took the 219 nets of the 315 markers (64 kept nets with their old
guides): 6,834 markers after the first iteration, 233 after the second and one at the end, an M2
short between _02186_ and _38987_ at (259.9, 124.1) um beside corridor_buf_24878044, a slew ECO
buffer placed in the allocator's logic near the north edge. Passes 2 and 3 routed those two nets
again and ended with the same short at the same place. Each pass costs about 40 minutes on 7
threads however few nets it has, because the router's first two iterations each cover the whole
die (about 20 minutes each). The stage took 125 minutes at 22.1 GB. eco_mend.tcl was edited while
this session ran, and the session, which reads its script in pieces, stopped with a Tcl error
after writing its database after pass 3; no script that a running stage reads is to be edited.

The mend now widens a recurring marker (commit fe1948c): a marker that the pass before left at the
same place and layer takes every signal net with a pin on a cell within 2 um of it into the next
route. Resumed from the database after pass 3 (ECO_MEND_FROM=5_6_mend, 14 threads), it routed 90
nets (86 with their old guides) and ended with no marker: 24.2 minutes at 24.8 GB.

Second swaps and finishing
==========================

The second round of threshold swaps (3.1 minutes) moved 31 cells to SLVT: 26 on the 8 paths under
10 ps, and 5 drivers of nets over the slew limit, after which 19 pins were still over it with
SLVT drivers. Finishing took 3.9 minutes and the GDS 0.5.

==========================================  ====================  ==========================
Figure (flow extraction, func)              Run 015 (first route) Run 017
==========================================  ====================  ==========================
Setup WNS at SS; FF                         -7.4 ps (sign-off)    -1.5 ps (1 endpoint); +184.0
Hold WNS at SS; FF                          -12.3 ps (sign-off)   +12.8; +2.5 ps
Router markers                              0                     0
Pins over 320 ps at SS                      --                    19, worst 336.0 ps
Cells; SLVT                                 59,723; --            60,168; 4,328 (7.2%)
Utilization                                 --                    43.3%
==========================================  ====================  ==========================

The failing setup path runs from u_cw_forward.sent to u_allocator.stream[3].index[6], in the
logic where the widened mend routed 90 nets again. The 19 slew pins (read with
report_check_types on 6_final.spef at SS) are all within 16 ps of the limit: the worst are
_69443_/B (336.0 ps), _69649_/B (335.1), corridor_buf_24778043/A (331.3) and _68867_/A (329.7);
they lie on nets that the slew ECO's 310 ps threshold left alone or that the mend routed again. A
second slew ECO round on this layout would split them; it was not run in this session. Run 015's
column is its sign-off run's timing group (hold the worst of all modes and corners).

Own checks on run 017's layout (make with A0_BUILD=build/flow11 B0_BUILD=build/b0y):
b0-layout-checks pass (utilization 43.3%, SLVT 7.2% of 60,168 cells, 16 scan chains, pin band,
port registers), b0-scan-shift passes (15,331 flip-flops through the 16 restitched chains),
compare-pins passes (580 west, 580 east and 121 south pins unchanged, 517 north pins at A0's x and
order), and the fault runs of compare-pins and scan shift were reported.

Decision
========

B0's kept-wire route, mend and second swaps now run to a layout without router markers, which B0's
ECO route of every net never reached (runs 011 and 015). Setup (-1.5 ps), 19 slew pins and the
sign-off run on this layout stay open; signoff/pending carries them with these figures. The mend's
whole-die iterations make each pass cost as much as a route of a few thousand nets, which counts
against the flow time (README).
