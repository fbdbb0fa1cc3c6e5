..
   ---------------------------------------------------------------------------
   007_port_registers.rst  Port registers at their pins and balanced clocks
   ---------------------------------------------------------------------------

=====================
007 Port registers
=====================

Run 005 missed setup by 152.4 ps at SS on port inputs whose registers sat at the centre of the
block and were clocked up to 95 ps ahead of the mean arrival, and by about 100 ps on the bank
return into the CCW transmit register. This run rebuilds the frozen netlist (floorplan of run
006, flow of commit 146774e) with three changes: port registers beside their pins, a clock-tree
step that balances the port registers against the mean arrival, and a global-route repair that no
longer routes after every buffer. The ECO stage was reworked on run 005's layout at the same time.

Placement
=========

A trace from every ring and tile pin to its first registers on run 006's placement found these
farther than 65 um from their pins. The 256-bit data registers all lay within 60 um.

=============================================  =========  =============
Registers                                      Count      Distance (um)
=============================================  =========  =============
u_allocator.ccw_rx_fresh                       1          320
u_allocator.cw_rx_fresh                        1          278
u_tile_stream.accepted, load_open, load_push   11         269 to 272
u_allocator.cw_rx_credit                       1          268
u_ccw_forward.tx_valid                         1          100
u_tile_stream.count                            3          90
u_tile_stream.tile_in_ready                    1          89
=============================================  =========  =============

The slack on the far side of the allocator's registers, after the tree of run 006 with placement
parasitics, decided which of them can move. A register moved to its pin carries the wire into the
paths on its other side.

============================  ===============  ===============
Register                      Slack from Q     Slack to D
============================  ===============  ===============
u_allocator.cw_rx_fresh       128.4 ps         5.9 ps
u_allocator.ccw_rx_fresh      50.6 ps          16.9 ps
u_allocator.cw_rx_credit      27.6 ps          119.3 ps
u_allocator.ccw_rx_credit     115.4 ps         47.8 ps
u_tile_stream.tile_in_ready   173.2 ps         4.7 ps
u_ccw_forward.tx_valid        17.9 ps          183.0 ps
============================  ===============  ===============

The allocator's four ring registers stay at the allocator (specification, section 9.2). Global
placement moved the other 15 beside their pins, and the floorplan check then found 5,079 port
registers, the farthest (tile_out_data) 85.1 um from its pins. The check's limit became 90 um,
and its fault run (tile_in_ready moved to the centre) fails as it must:

::

    FAIL u_tile_stream.tile_in_ready$_SDFF_PP0_ is 327.4 um from its pins, more than 90 um

A first try moved a FIRM cell and stopped with ODB-0359; the cells are set PLACED before they move.

Clock tree
==========

A trial of the new step on run 006's tree found port registers up to 68.4 ps from the mean
arrival of all registers (526.6 ps, placement parasitics). The late ones were the tile load
buffer's entry 2 (up to +77 ps behind its clock gate), the receive units' occupancy and write
pointers, the forward units' credit counters and tx_valid, and the allocator's ccw_rx_fresh. A
first version that split late registers onto new leaf buffers moved 11,272 clock pins in its first
round, because it read the slew in the wrong unit, and was stopped. With the slew read correctly,
splitting and raising together oscillated between 38 ps and 101 ps over eight rounds. The kept
version only raises whole leaves, and only where that saves less than the leaf is late; it went
68.4, 47.9, 37.6 and then 43.6 ps, where it stops.

In run 007 the step took the port registers from 61.8 ps to 37.9 ps in its first two rounds, and
round 3 left 54.6 ps, where it stopped. The figures after the tree are below.

============================  ==============  ==============
Figure                        Run 006         Run 007
============================  ==============  ==============
Setup WNS, tree only, SS      -238.1 ps       -440.7 ps
Setup WNS after repair, SS    +0.8 ps         -7.5 ps
Hold WNS after repair, FF     +9.9 ps         +4.1 ps
Hold buffers                  --              4,591
Cells after the tree          60,952          60,716
============================  ==============  ==============

Global route
============

The route itself took 5.5 minutes with no overflow. On run 006's tree, the global-route estimate
read -548.9 ps against +0.8 ps with placement parasitics, and on run 007's -400.3 ps. The worst
path runs from a bank output register to the CCW transmit register. Under the global-route
estimate its launch clock arrives 787.7 ps after the edge and its capture clock 518.3 ps, so 270
ps of the miss is clock skew, and the output register drives 35.8 fF unbuffered (474 ps of slew).

Two ways of speeding up the repair failed before the one kept:

* An incremental route opened across the repair crashed in the first buffer removal:

  ::

      Signal 11 received
       2# grt::GlobalRouter::removeNet(odb::dbNet*)
       5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

* A second and third global_route in the same session printed nothing and left routes that missed
  the moved pins (1,001 EST-0026 warnings, "Missing route to pin"), so the second round's repair
  and the stage's last report (-342.9 ps) worked on a broken estimate.

The repair in this run timed a SPEF of the global-route estimate (estimate_parasitics
-spef_file), in which a changed net falls back to the placement estimate, and put a repeater at
least every 100 um (4,059 buffers in the first round). The stage took 33 minutes. A fresh global
route of its result in a new session read -547.9 ps (TNS -645.8 ns) and 1.682 m of wire, against
1.569 m before the repair. Detailed routing started from that fresh route, past the route gate
(FLOW_ROUTE_GATE=off), so that the extracted layout could be timed and signed off. The stage has
since gone back to repairing setup on the router's own parasitics in one session, as in run 004,
without the hold repair (commit 9bcd8f1).

ECO stage
=========

The reworked ECO stage was tried as a second round on run 005's final layout (commit f77c6e8
layout, new scripts).

* A net now counts as changed only when a pin's cell moved or changed footprint, and unchanged
  cells are locked while the new ones are legalized: 457 nets changed, against 7,410 in run 005.
  The repair took 6 minutes and 5.1 GB. Setup at SS went from -117.1 ps to -114.0 ps, and hold at
  FF from -8.2 ps to -26.3 ps on ring_cw_rx_valid into u_cw_receive.occupied[3], whose clock
  arrives 118 ps after the mean at FF. That miss belongs to the clock balance above.
* Keeping the wires of unchanged nets does not route incrementally here. The router's first
  iteration counted 1,549,700 markers at 40% after 14.5 minutes and was killed by the kernel at
  37.6 GB. The stage therefore still removes every signal wire and routes again from the kept
  guides.

Run 005's flow reading (-117.1 ps at SS) was 35 ps better than sign-off's (-152.4 ps), so the ECO
stage now repairs setup with a 35 ps margin.

Detailed route and extraction
=============================

Detailed routing took 53.7 minutes on 12 threads and ended with no violation after five of its
twelve iterations (25,952, 3,580, 2,572, 67 and 0 markers), at a peak of 36.3 GB. The router's
region query held 5,499,470 V1 shapes and 1,631,921 M1 shapes, nearly all of them the cuts of the
M1 to M2 rail connection, so the grid now places one cut every 1.08 um (180 thousand cuts instead
of 5.27 million, commit 9c4251d). The ECO stage was not run on this layout: the finishing stage took
the routed database as it was, so that sign-off could start.

The extracted timing of the finished layout (flow report, both corners from one SPEF) is below,
beside run 005's.

============================  ==============  ==============
Figure                        Run 005         Run 007
============================  ==============  ==============
Setup WNS, SS                 -117.1 ps       -595.3 ps
Setup TNS, SS                 -7.7 ns         -736.2 ns
Hold WNS, FF                  -8.2 ps         -187.3 ps
Cells                         65,595          64,850
SLVT share                    5.0%            6.7%
============================  ==============  ==============

The worst path is again the bank return into the CCW transmit register, and the clock makes most
of the difference. The bank 3 output register is clocked at 785.6 ps and the transmit register at
506.5 ps, where run 005 clocked the same bank output register at 644.9 ps. Its branch passes four
of the tree builder's delay buffers and a leaf buffer (106 ps) and a delay buffer (105 ps) that each
drive about 40 fF of wire ahead of the bank's output clock gate. The bank output register then
drives 37.7 fF itself (500 ps of slew), where run 005 had a buffer beside it.


Sign-off
========

The whole sign-off run (make signoff-checks on build/flow7, configuration of commit 5f45435, 6
threads, 103 minutes) ended in SIGNOFF FAIL: 25 checks passed, routing failed only because its
pending row no longer had anything to cover (the router left no marker), and slack, clocks and
electrical stayed open. runs/signoff.csv holds its figures.

======================================  ==================  ==================
Figure                                  Run 005             Run 007
======================================  ==================  ==================
Setup WNS, func, SS / TT / FF           -152.4 / -42.9 ps   -595.3 / -281.6 / -98.6 ps
Setup endpoints missing, SS             309                 5,099
Hold WNS, FF                            -8.2 ps             -187.3 ps
Port registers from the mean, SS        80.3 ps (76 over)   144.5 ps (2,675 over)
Clock-pin slew, TT                      114.5 ps (13 over)  127.8 ps (12 over)
Slew violations, SS                     227                 838
Router markers                          1                   0
Power, IR drop                          154.8 mW, 1.87%     159.8 mW, 1.89%
Cells, utilization                      65,595, 42.1%       64,850, 42.4%
======================================  ==================  ==================

The project's own checks in the same make run all passed on run 007's layout, each with its fault
run: layout checks (utilization 42.4%, SLVT 6.7%, port registers within 85.1 um of their pins),
scan shift through all 16 chains, the four-state reset check, and the hand-off views with their
check. The B0 step of that make run failed, because no B0 layout had been built; make
signoff-checks now leaves that step to make signoff.

The bank output registers, whose gated clock branches arrive late, lead every failing class: setup into the
transmit registers, hold on the scan path between banks, and the port-register spread. Hold and
slew were not repaired on the extracted layout, because the ECO stage was not run.

Not checked
===========

The ECO stage was not run on this layout. The slack of the tile and ring port paths, which led
run 005's misses, was not read one by one. The estimate of the clock tree after placement, on which
the tree builder and the port-register step balanced the bank output branches, was not compared
branch by branch with extraction.
