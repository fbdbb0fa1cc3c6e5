..
   ---------------------------------------------------------------------------
   010_threshold_swaps.rst  Setup and slew repaired on the routed layout without a new route
   ---------------------------------------------------------------------------

=========================
010 Threshold swaps
=========================

Run 009 ended its sign-off with two open targets: setup at SS, -33.6 ps on 42 endpoints, and 126
pins over the 320 ps slew limit at SS. Both come from the ECO stage: it repairs on extracted
parasitics, times the nets that it changes from placement estimates, and then routes every net
again, so that the routed layout ends a little off the one that it repaired. This run reads the
failing paths and nets, tries once more to route only the changed nets, and adds a last stage
that repairs without moving a wire. It starts from run 009's routed ECO database (build folder
of its own, run 009's files up to 5_3_eco.odb taken as they were) and runs the new stage, the
finishing stage and the sign-off.

The failing paths and nets
==========================

Timed on run 009's final layout with its sign-off SPEF (an OpenSTA session on the flow's
libraries and func constraints, WNS -33.58 ps as in sign-off), the 42 failing endpoints are:

=====================================================  =========  ==========================================
Endpoints                                              Count      Start points
=====================================================  =========  ==========================================
u_tile_stream.tile_out_data                            12         bank return_cw / return_ccw select
u_ccw_forward.forward[].value, u_{cw,ccw}_forward      18         registers, bank output_data registers
.tx_data
bank[].u_bank.sram_data                                8          u_ccw_receive.write_data
u_tile_stream.held_data                                4          bank output_data registers
=====================================================  =========  ==========================================

On the worst path (u_ccw_receive.write_data[19] into bank[0]'s sram_data[19], -33.6 ps) a BUFx2
drives 41 fF with a 238 ps transition and a BUFx3 drives 37.5 fF with 172 ps, and the last gate
(OA21x2) then takes 126 ps; on the return-select paths an OR4x1 drives 21.8 fF (183 ps, 110 ps of
delay). The cells are small for their wires, and most of them are LVT or RVT.

The slew misses are led by two kinds of net. The worst, 427 ps at bank 7's input clock gate SE pin,
is a branch of the scan-enable tree (load_slew33781, BUFx16f, 55 pins over 228 um): scan_enable is
held at 0 by case analysis in func mode, and repair_design leaves a net so held alone, so the ECO
stage never repaired it. Most of the others are placement repeaters (BUFx5) that drive 122 to 130
um of wire to three or four loads, which reached 340 to 413 ps once routed again.

Routing only the changed nets
=============================

Run 009's trial kept the wires of unchanged nets and restored their guides; the router counted
1.3 million markers by 30% of its first iteration. Its track assignment had made wires from the
guides of every net, kept ones included (315,871 vertical and 253,291 horizontal, as many as for
a whole route). This run removed the guides of every net that keeps its wires, so that only the
830 nets without wires were assigned (scripts/experiments/keep_wires_route.tcl, 4 threads, on run
009's ECO database written with ECO_KEEP_WIRES=1). Track assignment then took 12 s and the
first 10% of the first iteration counted no marker, but that 10% took 4.1 minutes at 12.7 GB,
against 1.7 minutes at 9.5 GB for the whole first route of run 009: the router still opens every
region of the block. A test with every wire kept and no net changed grew the same way (11.6 GB at
10%). Both were stopped by a memory guard at 13 to 14 GB, so that they could not take the machine
from the B0 route running beside them. Routing only the changed nets saves nothing here, and the
ECO stage keeps routing every net.

Threshold swaps
===============

The flavours of an ASAP7 cell (LVT, RVT, SLVT) share one layout, so a cell can change flavour on
a routed layout without moving a wire. The new stage (flow/eco_vt.tcl, specification 11.2)
extracts the routed layout and moves to SLVT every logic cell on a path with less than 10 ps of
setup slack at SS, and the driver of every net over the slew limit. Registers, clock gates and
clock-tree cells keep their flavour. A swap on a hold path that ends under 3 ps at SS or FF is
undone.

=====================================  ===================  ===================
Figure (flow extraction, func)         Before the stage     After the stage
=====================================  ===================  ===================
Setup WNS at SS                        -33.6 ps (-490 ps)   +11.4 ps (0)
Hold WNS at FF; SS                     +2.5; +5.8 ps        +2.5; +5.8 ps
Slew pins over 320 ps at SS            122                  83
Cells swapped to SLVT                  --                   275 (210 setup, 65 slew)
SLVT share                             5.2%                 5.6%
=====================================  ===================  ===================

The swapped cells are mostly buffers (81 BUFx5, 48 BUFx3, 22 BUFx2, 19 BUFx6f) and OA21x2,
OAI22x1 and OR4x2 gates. No swap had to be undone for hold. The stage took 3.3 minutes on 4
threads at 2.5 GB, and finishing 4.5 minutes; finishing's own extraction read +11.4 ps setup at SS
and +0.4 ps hold at FF.

The 83 slew pins that remain are driven by cells that are SLVT already: 25 of the worst 27 by
BUFx5 placement repeaters on 122 to 130 um nets, and the scan-enable branch (409 ps after its
BUFx16f driver went to SLVT). They need buffers, which means routing again. The ECO stage now
repairs slew and capacitance with a 15% margin and with the mode pins' case analysis lifted, so
that such nets are repaired before the ECO route (commit f1d5ef2); this run's ECO database was
made before that change, so the change is first seen in the B0 run (run 011).

A stage that writes an extracted database
==========================================

The first sign-off of this run, started at commit f1d5ef2, failed DRC (V1.M2.EN.2 31,903 times,
M3.S.6 2,315 times and four more rules) and LVS::

    fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 491.916 72.477 um, ...

The stage had written its database after extract_parasitics, which rewrites the routed wires
without the router's patches (the short M2 and M3 pieces that extend a wire round a via or to
minimum area): the final DEF held 1,803 patch rectangles against run 009's 129,343. The run was
stopped, and the stage now applies its swaps to a second read of the routed database, apart from
the extracted one (commit 8e68199). The final DEF then held 129,343 patch rectangles again, and
the sign-off below was taken on that layout.

Sign-off
========

The whole sign-off run (make signoff-checks with --record, 7 threads, configuration of commit
8e68199; runs/signoff.csv) took 128 minutes for the command and ended SIGNOFF FAIL with 27 checks
passed. Setup is met in every mode and corner, so the one failure, slack, is the pending row for
setup, under which nothing fails any more; the row is removed. Electrical stays open on slew.

=====================================  =====================  =====================
Figure                                 Run 009                Run 010
=====================================  =====================  =====================
Setup WNS at SS, func                  -33.6 ps (42 endp.)    +11.4 ps
Setup WNS at TT; FF                    +121.5; +169.5 ps      +118.3; +165.7 ps
Hold WNS, all modes                    +0.7 ps (FF)           +0.7 ps (FF), +7.2 ps (SS)
Port registers from the mean, SS       40.9 ps                40.9 ps (limit 44.4), none over
Clock-pin slew at TT                   37.5 ps                37.5 ps (limit 60), none over
Slew over 320 ps at SS; TT; FF         126; 37; 23 pins       83; 28; 17 pins, worst 409 ps
Static drop VDD; VSS                   2.09%; 1.45%           2.09%; 1.47% (limit 3%)
Power, workload run at TT              151.9 mW               152.0 mW (leakage 2.2 mW)
Routing, LVS, DRC                      pass                   pass
Cells; SLVT share                      61,087; 5.2%           61,087; 5.6%
=====================================  =====================  =====================

The worst setup path at SS is now bank[1]'s return_cw select register into the tile stream's held
register (+11.4 ps); at TT and FF it is ring_cw_rx_valid into the allocator. Every slew miss left is
on a net whose driver is SLVT: the scan-enable branch to bank 7's input clock gate (409 ps at SS)
and the BUFx5 placement repeaters on 122 to 130 um nets (401 ps at place27975/A). They stay in
signoff/pending with these figures.

The project's own checks ran after the command in the same make signoff-checks, and all nine
passed: the layout checks (utilization 41.4%, SLVT share 5.6%, port registers at most 85.1 um
from their pins), the scan shift simulation of all 16 chains (15,331 flip-flops), the four-state
reset check (12 runs), the hand-off views and their check, and the fault run of each, which
failed as it must.

The ECO stage with the new electrical repair
============================================

The ECO stage of commit f1d5ef2 (mode pins free, 15% slew and capacitance margin) was also run on
run 009's routed layout (build folder of its own): it changed 1,405 nets (run 009: 753), added 331
buffers on 535 nets for slew, and ended at -26.3 ps setup at SS on the changed nets' placement
estimates (run 009: -34.6 ps), hold +1.6 ps at FF. Its ECO route was stopped at 80% of the first
iteration, after 27 minutes at low priority, to leave the machine to B0's sign-off, so this
change has no routed A0 result yet. B0's run 011 is its first routed result.
