..
   ---------------------------------------------------------------------------
   002_first_clock_tree.rst  First clock tree and repair
   ---------------------------------------------------------------------------

=============================
002 First clock tree
=============================

The placed database of run 001 was taken through flow/cts.tcl: scan chains regrouped by clock
gate, SRAM clock pins held off the tree, clock_tree_synthesis from the core_clk pin, delay buffers
ahead of the gated branches that ran ahead of the free registers, the SRAM clock pins joined to the
net of their bank's input clock gate, the constraints read again with the tree built, and setup
and hold repair at both corners. Timing uses estimated wires, SS for setup and FF and SS for hold.

Cause and fix
=============

Chains stitched by location alone crossed from one clock-gate branch to another 11,263 times, and
each crossing needed hold buffers once the tree stood. Regrouping each chain by clock gate, with
its registers unchanged, cut this to 215. Earlier trials in which the tree builder balanced the
SRAMs and the gated branches itself missed setup by up to 302 ps and hold by 128 ps with about
410 ps of skew. With the gated branches delayed to the free registers' median arrival and the SRAM
clocks taken from their bank's clock-gate net, the repair closed both.

The figures before and after repair are listed below.

==================  =========================  ====================
Figure              Tree only (5_1_cts_tree)   After repair (5_1_cts)
==================  =========================  ====================
Setup WNS, SS       -302.3 ps                  -0.2 ps
Setup TNS, SS       -14,872 ps                 -0.2 ps
Setup WNS, FF       +97.8 ps                   +117.2 ps
Hold WNS, SS        -127.5 ps                  +13.3 ps
Hold WNS, FF        -106.2 ps                  +7.0 ps
Placed cells        55,393                     60,784
SLVT share          5.1%                       4.8%
Utilization         --                         43%
==================  =========================  ====================

From reports/5_1_cts_timing.rpt:

::

    Clock core_clk
     667.65 source latency u_cw_forward.credit_count[0]/CLK ^
    -357.45 target latency u_cw_forward.forward[0].u_gate.u_cell/CLK ^
      27.00 clock uncertainty
    --------------
     337.20 setup skew

Global route
============

A global route of this database by flow/route.tcl (commit of this record) ended with no overflow on
any layer. Usage was 24% over M2 to M7 and 42% on M6, which carries the horizontal buses over the
macros, and the wirelength was 1.61 m over 61,689 nets. From its log:

::

    M6             1656306        703742           42.49%             0 /  0 /  0
    M7             1480160         87088            5.88%             0 /  0 /  0
    Total         10701054       2563170           23.95%             0 /  0 /  0

Timing at global route, after repair (flow/global_route.tcl, 5,030 s on 8 threads), was far from
met: setup -108.5 ps WNS and -47.4 ns TNS at SS, hold -30.5 ps at FF, 65,484 cells. The route
stage's gate therefore stopped before detailed routing (setup WNS -183.2 ps as read there, against
a gate of -150 ps). The causes found: the clock arrives about 598 ps on the west side and 704 ps on
the east under global-route parasitics; about 250 ps of delay buffers on the free-register trunk;
u_ccw_forward.tx_valid placed 260 um from its west pin; one-cycle buses of about 500 um without
planned repeaters; and hold buffers on input-port paths that push the skid inputs to -104 ps.

Not checked
===========

The insertion delay reaches 668 ps, most of a period, and the skew that the timer reports is
between a register and a clock-gate input. Clock-pin slew, port skew and the final figures need
routing and extraction, which were not run. The -0.2 ps setup miss is left for repair after
routing.
