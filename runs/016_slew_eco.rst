..
   ---------------------------------------------------------------------------
   016_slew_eco.rst  Slew repaired on the routed layout, with only the changed nets routed
   ---------------------------------------------------------------------------

=====================
016 Slew ECO
=====================

Run 010 signed A0 off with one open target: 83 pins over the 320 ps slew limit at SS, nearly all on
nets that the ECO stage's route of every net had taken round the macro row. Every route detours a
different set of long nets, so no repair before a whole route has ended clean (runs 012 to 014).
This run repairs slew on the routed layout and routes only the nets that the repair changes: every
other net keeps its wires, so its parasitics stay as extracted and it cannot detour again. It
starts from run 010's threshold-swap database (build/flow11, copied to build/flow21) and runs the
new stages there; three ways of buffering were tried.

Trial 1: the repair's own buffering
====================================

flow/eco_slew.tcl read run 010's extraction (the swaps move no wire), repaired slew and
capacitance with repair_design at a 10% margin, legalized the new cells with every other cell
locked, gave the changed nets guides from a fresh global route and took the guides off every other
net, whose wires stay. The router (eco_route.tcl, ECO_STAGE=5_5_slew, 14 threads) then has only
the changed nets to assign.

- The repair found 263 pins and put 116 buffers in 254 nets (12 cells resized): 280 changed nets.
- The route took 37.8 minutes at 22.4 GB, from 5,836 markers after the first iteration (the same
  count came with every kept-wire route of this run) to 32, all shorts on M6 between x = 275 and
  324 um and y = 29 and 57 um, over banks 3 and 4. Each is a new net against a kept one: the
  repair's wire repeaters (BUFx6f at x = 297 um, in the channel beside bank 3) drive 35 to 40 um
  across an SRAM on M6 to the return-select gates at x = 326 to 338 um, where kept wires take every
  M6 track.
- Finished as it was (build/flow21, shorts included), the layout had 70 pins over the limit, and
  the worst two were run 010's own (place27975/A 402 ps, bank[7]'s input clock gate SE 394.5 ps):
  repair_design finds the nets on the extracted wires, but it buffers a net on an estimate of its
  Steiner tree, which sees no detour, and so left the worst nets unbuffered.

Trial 2: the estimate scaled for the detour
===========================================

While slew was repaired, the estimate's resistance per micron was scaled by 3.0 and its
capacitance by 2.5 (a route 2.0 to 2.8 times the span, on M2 to M4 at 36 to 46 ohm/um against the
estimate's 32), at a 3% margin; the changed nets were then estimated again with the platform's
setting (est::estimate_parasitic_net) before setup and hold were repaired.

- 122 nets over 310 ps, 288 buffers, 414 changed nets.
- Route: 35.4 minutes, 24.5 GB, 50 markers (49 shorts: 36 on M6, 13 on M2, 1 on M4).
- Finished as it was (build/flow21f): 10 pins over the limit, setup -32.6 ps at SS, hold -1.0 ps
  at FF.
- A mend stage that took the 83 nets of the router's report, kept and new, off their wires and
  gave each a guide over its pins' span on M1 to M7, full core height, ended its first pass with 94
  markers (84 shorts, 86 on M6) and was stopped: freed of its guide, a kept net wandered into the
  tracks of others.

Trial 3: buffers on the net's own route
=======================================

The repair's buffers stand on the Steiner tree, in the channels between the SRAMs, so their nets
cross the SRAMs on M6 where the old net had gone round the row. flow/corridor.tcl instead reads each
failing net's global-route guides (the corridor that its routed wire follows), finds the path
through them from the driver to the farthest failing sink, and puts one buffer (BUFx8) halfway
along it, moved along the path off the SRAMs and their halos. The buffer drives every sink whose
path passes the cut. Both nets of the split get the old net's guides and a box from the buffer to
the cut point on every layer up to M7 (a box on M1 to M4 alone left 23 nets' guides apart where the
corridor ran on M6, DRT-0218), so they are routed on the tracks that the old wire leaves.

- 211 pins over 310.4 ps (3% margin) on 122 nets; all 122 split, on routes of 62 to 236 um (median
  189 um); 71 buffers stand in the north strip, 23 in the south strip and 28 in channels of the
  macro row. 244 changed nets; legalization moved no buffer more than 1.2 um.
- Setup and hold needed no repair on the estimates (setup +11.4 ps, hold +2.5 ps at FF).
- Route (14 threads): 27.9 minutes at 27.7 GB, 136 markers after the second iteration and 6 at
  the end, all M2 shorts of a few tens of nanometres beside new buffers' pins.

Finished as it was, with the 6 shorts:

=====================================  =====================  =====================
Figure (flow extraction, func)         Run 010                Trial 3, unmended
=====================================  =====================  =====================
Setup WNS at SS                        +11.4 ps               +11.0 ps
Hold WNS at SS; FF                     +7.2; +0.4 ps          +4.0; +0.2 ps
Pins over the slew limit at SS         83 (worst 409 ps)      1 (327 ps)
Cells                                  61,087                 61,209
=====================================  =====================  =====================

The one pin left, place28781/A (327 ps), is on a kept net (net28780, BUFx5 LVT driving 128 um)
that was under 310 ps before: the new wires beside it load it a little more.

Mend and a second round of swaps
================================

flow/eco_mend.tcl now takes the nets of the router's report and routes them again: a kept net
loses its wires and gets back the guides that it had in the threshold-swap database, a changed net
loses its wires and keeps its guides, and every other net has no guides, since the router assigns
tracks anew to every net that has them. A net without guides in either database would get a guide
over its pins' span. A second round of the threshold swaps (eco_vt.tcl with ECO_VT_ROUND=2) then
moves the drivers of nets that the new wires brought over the limit to SLVT.

On run 016's routed slew ECO (build/flow21), the mend's one pass took the 12 nets of the 6 shorts
(6 kept nets with their old guides back, 6 changed nets with their own) and routed them on 14
threads in 18.4 minutes at 22.4 GB: 202 markers after the first iteration, none at the end, and no
antenna violation. The second round of swaps moved one driver to SLVT (place28782, which drives
place28781/A), and changed nothing else (2.2 minutes). Finishing's extraction read setup +11.0 ps
at SS and hold +0.2 ps at FF, with no pin over the slew limit.

Sign-off
========

The first whole sign-off run (make signoff-checks FLOW_BUILD=build/flow21 THREADS=8, with --record,
on the configuration and flow of commit cbcef04) passed lock, design, size, structure, bench,
coverage, equiv, gatesim, mutants, rtl, LVS (no short, no open), DRC, crossings, grid, power,
parasitics, slack (54 of 54), corners and routing. Its electrical check failed on one item only:
nothing fails any more under the pending row for A0's slew, and the command asked for the row to be
removed, which was done. That run could then no longer end in a pass, so it was stopped after 55
minutes, before its clock, drop and level checks, and a new whole run was started on the list
without the row (next section). The figures, func mode (shift and capture alike for hold):

=====================================  =====================  =====================
Figure (sign-off)                      Run 010                Run 016
=====================================  =====================  =====================
Setup WNS at SS; TT; FF                +11.4; +118.3; +165.7  +11.0; +117.2; +165.3
Hold WNS at SS; TT; FF                 +7.2; --; +0.7 ps      +4.0; +6.9; +0.6 ps
Pins over 320 ps at SS; TT; FF         83; 28; 17            0; 0; 0
Worst slew at SS                       409 ps                 317.5 ps (place28781/A)
Cells                                  61,087                 61,209
=====================================  =====================  =====================

The second whole run (signoff run signoff/ventspils_age.toml -D flow=build/flow21 -j 12 --record, on
commit d82c173, whose pending list no longer holds A0's slew row) passed lock, rebuilt, size,
structure, design, bench, equiv, coverage, mutants, rtl, gatesim, LVS, placement, DRC, power, grid,
parasitics, electrical (19 of 19), slack (54 of 54), corners, crossings and IR drop within its
first 45 minutes, with the figures below (the same as the first run's). Its remaining checks
(the timing audits of the three modes, one session each of about 20 minutes, then macros, routing,
clocks, sdc, constrained, exceptions, levels, goals, faults and the record) had not ended when the
session had to close, so the run was stopped without a verdict and runs/signoff.csv still holds run
010's record. In the first whole run, routing had passed as well. The own checks on the same
layout passed: make layout-checks (utilization 41.5%, SLVT 5.6% of 61,209 cells, pin band, port
registers) and make scan-shift (15,331 flip-flops shifted through 16 chains).

A third whole run (signoff/ventspils_age.toml -D flow=build/flow21 --out build/signoff/full -j 8
--record, on commit 283eb5c, whose sign-off configuration, constraints and pending list are those
of d82c173; the flow change of 283eb5c touches only the kept-wire routes and not this layout) ended
in SIGNOFF PASS: 29 checks passed, and frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), levels (no hardened block), faults (none listed) and record (17 figures
written to runs/signoff.csv) were not applicable. It took 127.4 minutes of wall time on 8 threads
at a peak of 15.2 GB, beside B0's slew ECO route on 7 threads; the three timing audits and the
checks after them (exceptions, clocks, constrained, sdc) ended 124 minutes in. Its figures are
those above: setup +11.0 ps, hold +0.6 ps, power 152.07 mW, 920 gather cycles, 45,279 cells at
synthesis; runs/signoff.csv holds them. The hand-off views of the same layout (make views-a0
views-check-a0 views-faults-a0 FLOW_BUILD=build/flow21) built in 17.4 minutes, passed their check
(three Liberty models of 1,798 pins, the LEF abstract and GDS at 601.884 x 136.080 um), their two
fault runs were reported, and the built pin map equals the committed one.

A dash is a figure that run 010's record does not give. The worst slew is 2.5 ps under the limit,
on the kept net whose driver the second round of swaps moved to SLVT.

B0
==

B0 was taken from run 015's first route with its threshold swaps (build/b0w_noeco, copied to
build/b0y) through the slew ECO: 410 nets over 310 ps split on their corridors, 34 hold buffers and
a setup repair on 3 endpoints, 903 changed nets (setup +6.1 ps and hold +2.2 ps at FF on
estimates). Its route on 7 threads, beside A0's sign-off run, had 17,184 markers after the first
iteration and 405 after the second, and stopped 40 minutes in with DRT-1231 (a kept register's pin,
bank[2].u_bank.sram_data[186] D, with no access point), the trap that 'signoff help closing' names
for ECO routes: the fix is to take that net's wires off as well and route again. It was not
rerouted in this session, so B0's pending rows keep run 011's figures.

Flow time
=========

The A0 slew ECO adds its stage (3.3 minutes), its route (27.9), the mend (18.4 when a marker is
left), the second swaps (2.2) and finishing (3.8) to the flow: about 55 minutes. B0 leaves out the
ECO stage's route of every net, whose last run took 144.6 minutes on 8 threads and stalled.
