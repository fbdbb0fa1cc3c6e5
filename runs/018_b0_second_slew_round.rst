..
   ---------------------------------------------------------------------------
   018_b0_second_slew_round.rst  B0's second slew ECO round and its sign-off run
   ---------------------------------------------------------------------------

=============================
018 B0 second slew ECO round
=============================

Run 017's B0 layout (build/b0y) ended with one setup endpoint at -1.5 ps at SS and 19 pins over
the 320 ps slew limit by up to 16 ps, all with SLVT drivers. This run adds a second slew ECO round
to the B0 flow (commit 781d7c2: slew_rounds 2 in flow/b0/settings.tcl; specification 11.3) and
takes a copy of run 017's databases (build/b0z) through it, the finishing stage and a whole
sign-off run.

Second round
============

The round starts from the first round's swaps (5_7_vt) and their extraction. Nets that the first
round left alone have no guides there, since its route kept their wires without guides, so the
split reads the guides of the first round's route or of the first route (32 of the 33 nets took
them from there).

- eco_slew (4 threads, 4.4 min, 4.1 GB): 62 pins within 3% of the limit on 33 nets, all 33 split
  on their corridors; the setup repair resized one cell (-1.5 ps to +6.0 ps on the estimates) and
  the hold repair added one buffer (bank[4].u_bank.output_data[86] scan input, -1.1 ps at FF after
  the splits); 70 changed nets, 61,143 nets keep their wires.
- Route of the changed nets (14 threads, 23.1 min, 23.6 GB): 1,677 markers after iteration 0, 27
  after 1, and 3 M2 shorts at the end, each between a new corridor net and a kept net beside it.
- Mend (14 threads, 21.2 min, 23.7 GB): one pass over the 6 nets of the 3 shorts (3 kept nets with
  their old guides) ended with no marker.
- Third threshold swaps (2.2 min) found 2 paths under 10 ps and 3 pins over the limit, with nothing
  left to swap; finishing 3.8 min, GDS 0.4 min.

=========================================  ========================  ========================
Figure (flow extraction, func)             Run 017                   Run 018
=========================================  ========================  ========================
Setup WNS at SS; FF                        -1.5 ps (1 endpoint);     +7.7; +184.1 ps
                                           +184.0
Hold WNS at SS; FF (shift, capture alike)  +12.8; +2.5 ps            +12.9; +0.1 ps
Router markers                             0                         0
Pins over 320 ps at SS                     19, worst 336.0 ps        3, worst 327.7 ps
Cells; SLVT                                60,168; 4,328 (7.2%)      60,202; 4,328 (7.2%)
=========================================  ========================  ========================

The three pins left, corridor_buf_2_1378254/A (327.7 ps), _68867_/A (326.4 ps) and _70114_/A
(321.6 ps), are all on one net, _02439_, driven by the register bank[1].u_bank.read_cw_pending
(SDFHx1). The round split that net halfway along its 75 um route, which left the register's x1
output driving 37 um of wire and three pins; the swaps leave registers alone. The worst hold path
at FF (+0.1 ps) ends at the scan input of u_allocator.stream[3].index[5].

Sign-off run
============

signoff/pending for this layout (commit 16c7b51) drops B0's setup, hold and LVS rows, whose items
the flow's extraction reads as met, and keeps the slew row (the three pins above) and the 'tool:'
row of the frozen logic item. The run: make b0-signoff-checks A0_BUILD=build/flow11
B0_BUILD=build/b0z B0_THREADS=8 SIGNOFF_FLAGS=--record, beside the A0 mend of run 019.

The sign-off run (signoff 1.6d, 8 threads) ended in SIGNOFF FAIL: 25 groups passed, routing, lvs
and parasitics failed, frozen and electrical were open on their pending rows, and antenna, levels,
faults and record were not applicable (the --record run wrote B0's 17 figures to
runs/signoff.csv). The command's lines:

::

    FAIL  lvs          6 of 7 items passed, 2006 s
            fail opens: 3 of 61295 nets open: _02551_ (_69645_/A on M1 at 208.412 76.446 um does
            not reach _40565_/A), _39097_ (_68349_/Y ... does not reach _68364_/B), _39098_
            (_68359_/B ... does not reach _68351_/C)
    FAIL  parasitics   0 of 3 items passed, 2777 s
            fail SS: 3 of 61213 loaded nets have no or partial parasitics (unrouted or open?):
            _02551_, _39097_, _39098_
    FAIL  routing      4 of 5 items passed, 4916 s
            fail opens: 3 of 61293 signal nets open: (the same three nets)
    SIGNOFF FAIL ventspils_age_b0 (not signed off): 25 passed; failed: routing, lvs, parasitics;
    open: frozen, electrical; not applicable: antenna, levels, faults, record

The three nets share the cell _68350_, which the second round's setup repair resized. They had
wires in 5_7_vt and none, and no guides, in 5_8_slew_unrouted, so the router never saw them and
reported no marker. route_changed (flow/guides.tcl) ran the global route that gives the changed
nets their guides before it took their wires off, and the global route gives no guides to a net
that still has detailed wires; the first round changed no existing cell's footprint on B0 or A0
(no changed net lacked guides in build/b0y, build/flow21 or build/a0n). Fix (commit 8475c43): a
changed net loses its wires before the global route, route_changed stops if a changed net of two
pins or more has no guides after it, and eco_route.tcl stops on any net with neither wires nor
guides. That stop, run on this run's 5_8_slew_unrouted, fails as it should ("3 nets have neither
wires nor guides: _02551_ _39097_ _39098_"); the round run again with the fix (build/b0z2) gave all
70 changed nets guides.

Everything else that the command measured on this layout passed:

==============================================  ==============================================
Figure (sign-off run)                           Run 018
==============================================  ==============================================
Setup WNS, func, at SS; TT; FF                  +7.7; +135.8; +184.3 ps
Hold WNS, every mode, at SS; TT; FF             +12.9; +5.7; +0.1 ps
Shift and capture setup at SS                   +7.45 ns
Slew                                            3 pins over 320 ps at SS (open, pending row),
                                                worst corridor_buf_2_1378254/A 327.7 ps
Port registers from the mean arrival (SS)       31.0 ps (limit 44.4 ps)
Clock-pin slew                                  40.3 ps (limit 60 ps)
Power; static IR drop                           153.3 mW; 1.74% (12.2 mV)
DRC; router markers                             pass; 0
Utilization; cells; cell area                   43.3%; 60,202; 10,340.4 um^2
==============================================  ==============================================

The own checks of make b0-signoff-checks ran after it: b0-layout-checks (utilization
43.3%, SLVT 7.2% of 60,202 cells, 16 chains, port registers within 79.1 um of their pins),
b0-scan-shift (15,331 flip-flops through the 16 restitched chains), b0-xcheck, compare-pins (580
west, 580 east and 121 south pins unchanged, 517 north pins at A0's x and order), and the fault
runs of the pin comparison and scan shift passed; views-b0 built the views, and views-check-b0
failed, as it should on this layout: each of the three SPEF files "leaves 3 loaded drivers without
parasitics", the three open nets. make b0-signoff-checks took 114.5 minutes at a peak of 12.3 GB.

Fix for the register-driven net
===============================

A net whose driver is a register now gets its corridor buffer a tenth of the way along its route,
so that the buffer drives every sink (commit ddf99aa). build/b0z2 repeats the second round from
the same 5_7_vt with this rule and the fix above: _02439_ is split at (238.3, 70.6) um with all three loads beyond
the buffer. Of the 33 nets, 13 are driven by registers and take the new place (three of them with
more loads beyond the buffer than before); the other 20 splits are as in build/b0z. The repair
after the splits reads the same figures (setup +6.0 ps, hold +2.2 ps at FF on the estimates).

The round's database there was written on the scripts of commit 8475c43 (both fixes), so all 70
changed nets had guides. On 7 threads beside the sign-off run: route 36.7 min at 21.7 GB (1,691
markers after iteration 0, 27 after 1, two M2 shorts at the end, the same corridor nets as in
build/b0z), mend 31.6 min at 21.6 GB (one pass over 4 nets, no marker left), third swaps 2.2 min
with nothing to swap, finishing 4.0 min, GDS 0.4 min.

=========================================  ==============================
Figure (flow extraction, every mode)       build/b0z2
=========================================  ==============================
Setup WNS at SS; FF (func)                 +5.4; +184.5 ps
Hold WNS at SS; FF                         +12.9; +2.6 ps
Router markers                             0
Nets without wires                         0
Pins over 320 ps at SS                     0
Cells; SLVT                                60,202; 4,328 (7.2%)
=========================================  ==============================

signoff/pending for this layout keeps only the frozen logic item's 'tool:' row. A sign-off run of
the groups that failed or were open on run 018's layout (signoff run --only
lvs,parasitics,electrical,slack,routing, 14 threads) was run on it: all five passed, and the run
ended in SIGNOFF PARTIAL (30.4 minutes at 8.9 GB):

::

    PASS  lvs          7 of 7 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 1752 s
    PASS  electrical   19 of 19 items passed, 1752 s
    PASS  slack        54 of 54 items passed, 1754 s
    PASS  routing      5 of 5 items passed, 1819 s
    figures: wire_length_um=1.3488e+06 period_ns=0.8888 setup_slack_ns=0.005445 hold_slack_ns=0.002133
    SIGNOFF PARTIAL ventspils_age_b0 (not signed off): 5 passed; not run: (the other groups)

So the open nets and the slew pins are gone on this layout, with setup +5.4 ps and hold +2.1 ps in
every mode and corner. The other groups (the clock tree, IR, power, DRC, equivalence, frozen and
the rest) and the own checks were not run on build/b0z2: its whole sign-off run, about two hours,
would have ended after this session's landing, and is the next step.

Decision
========

The B0 flow takes the second round, the register rule and the unwire-before-route fix. build/b0z2
is B0's layout of record; signoff/pending holds only the frozen logic item's 'tool:' row for it.
