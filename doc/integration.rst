..
   ---------------------------------------------------------------------------
   integration.rst  Chip integration datasheet of Ventspils-AGE
   ---------------------------------------------------------------------------

=====================================
Ventspils-AGE Integration Datasheet
=====================================

1. Design
=========

Ventspils-AGE is the ring all-gather engine of one compute tile. It is a flat ASAP7 block,
ventspils_age, with 16 SRAM macros (fakeram_256x128), placed between the tile's compute cluster to
the north and its L2 slice to the south. It connects to its two ring neighbours on the west and
east edges, to the compute cluster through the tile stream on the north edge, and to the fabric
through the AHB-Lite register port on the south edge. Two revisions are delivered: A0 with the full
outline and B0, whose north edge is lowered to give the compute cluster a strip.

A0 is signed off: the whole sign-off run of its run 016_slew_eco layout ended in SIGNOFF PASS.
B0 is not: the whole sign-off run of its newest layout, run 020_b0_signoff_open, ended in SIGNOFF
OPEN, with every group passed but the frozen logic item, which the command cannot judge on B0's
restitched scan chains (section 9.2). The figures below are those of runs 016 and 020 unless another
run is named (records in runs/). What a port or register does
cycle by cycle is specified in the interface document (doc/interface.rst) and is not repeated here.

The main figures of A0 are listed below.

=================================  ==================================  =================================
Figure                             Value                               Source
=================================  ==================================  =================================
Die                                601.884 um x 136.080 um             Specification, section 9.1
Core                               599.724 um x 133.920 um             Specification, section 9.1
Core clock                         1.125 GHz (888.8 ps)                Specification, section 7.1
Fabric clock                       400 MHz (2.5 ns)                    Specification, section 7.1
Cells on the final layout          61,209                              016_slew_eco
Utilization                        41.5%                               016_slew_eco
Eight-tile gather, 8 KB shards     920 cycles (limit 1,000)            Testbench workload run
Forward latency                    8 cycles (limit 10)                 Testbench latency check
Power, workload run                152.1 mW (estimate)                 016_slew_eco
Static IR drop                     2.07%, 14.5 mV (estimate)           016_slew_eco
=================================  ==================================  =================================

2. Pins and budgets
===================

2.1 Pin placement
-----------------

The block has 1,798 signal pins. Every pin shape is 0.240 um deep from the die edge. The pins of
each interface are placed as below, in A0 die coordinates with the origin at the lower left corner.
The exact shape of every pin is in the pin map, doc/views/ventspils_age_a0_pins.csv.

==========================================  =====  =====  =====  ====================  =============
Pins                                        Count  Edge   Layer  Position (um)         Shape (um)
==========================================  =====  =====  =====  ====================  =============
ring_cw_rx and ring_ccw_tx valid, credit    4      West   M6     y 6.976 to 8.544      0.240 x 0.032
ring_cw_rx_header, ring_cw_rx_data          288    West   M4     y 9.312 to 56.184     0.240 x 0.024
ring_ccw_tx_header, ring_ccw_tx_data        288    West   M4     y 56.352 to 103.224   0.240 x 0.024
ring_ccw_rx and ring_cw_tx valid, credit    4      East   M6     y 6.976 to 8.544      0.240 x 0.032
ring_ccw_rx_header, ring_ccw_rx_data        288    East   M4     y 9.312 to 56.184     0.240 x 0.024
ring_cw_tx_header, ring_cw_tx_data          288    East   M4     y 56.352 to 103.224   0.240 x 0.024
tile_in_*                                   258    North  M5     x 3.072 to 52.440     0.024 x 0.240
tile_out_*                                  259    North  M5     x 549.264 to 598.824  0.024 x 0.240
ahb_*, clocks, resets, scan, done           121    South  M5     x 283.632 to 308.616  0.024 x 0.240
==========================================  =====  =====  =====  ====================  =============

On both short edges the four valid and credit pins lie at the south end of the band, in the order
receive valid, receive credit, forward valid and forward credit, from south to north. They run about
300 um to the allocator at the centre of the block. The ring pins lie between 5% and 76% of the A0
height, in the southern 80% of both the A0 and the B0 edge. On both short edges the receive bus
takes the lower half of the band and the forward bus the upper half. Each link therefore runs from
the upper half of the band at its sender to the lower half at its receiver, and the two links
between neighbours cross. On the
south edge core_clk is at x = 300.912 um, near the centre of the edge, with hclk at 300.144 um, and
empty tracks lie on either side of both clocks and of core_rst_n.

2.2 Port budgets
----------------

The budgets below are the specification's (section 7.3) and are set for every mode by
constraints/ventspils_age.sdc. Each
delay is the share that lies outside the block, counted from the mean clock arrival at the block's
registers. The minimum delay of every port is 0, so an input may change from that instant on and an
output is held at least until it. Every input is driven by BUFx4_ASAP7_75t_L.

=================  =========  ============  ============  ======
Ports              Clock      Input (max)   Output (max)  Load
=================  =========  ============  ============  ======
ring_*             core_clk   470 ps        470 ps        10 fF
tile_*             core_clk   320 ps        320 ps        5 fF
ahb_*, hresetn     hclk       1.0 ns        1.0 ns        5 fF
done               hclk       --            1.0 ns        5 fF
scan_in, scan_out  per chain  2.0 ns        2.0 ns        5 fF
core_rst_n         async      --            --            --
=================  =========  ============  ============  ======

The ring budget leaves 888.8 - 470 - 27 = 392 ps inside the block. Ring ports are synchronous to
core_clk at both neighbours, so the clock skew between two tiles must come out of the 470 ps on the
outside. The scan budgets are a fifth of the 10 ns test period, on hclk for chain 15 and on core_clk
for the others, and apply in shift and capture only. core_rst_n has no budget and is bounded from
its pin by one core_clk period of the mode (section 3.2).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other in every mode. The block handles every crossing
between them itself (specification, sections 6.1 and 7.2), so the parent needs no phase or frequency
relation between them, given the hresetn length of section 3.2.

=========  ==========  ===========  ===========  ============================================
Clock      Pin         func         shift and    Domain
                                    capture
=========  ==========  ===========  ===========  ============================================
core_clk   south, M5   888.8 ps     10 ns        Ring ports, tile stream, banks, chains 0 to 14
hclk       south, M5   2.5 ns       10 ns        AHB-Lite port, done, chain 15
=========  ==========  ===========  ===========  ============================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps for both clocks in every mode, with derates of
5% on cells and nets and 10% on the SRAMs. Timing is signed off at SS (0.63 V, 100 C) with maximum
RC and at FF with minimum RC. The clock trees are inside the block and start at the clock pins,
and their insertion delay is part of every arc of the Liberty models (section 8).

3.2 Resets
----------

Both resets are active low. Either may be asserted at any time, alone or with the other, and must
be held for the length below (interface document, section 6.1).

=============  =========================  ================  ============================================
Reset          Timing                     Minimum length    Clears
=============  =========================  ================  ============================================
core_rst_n     Asynchronous, two-flop     4 core_clk        Core phase, skid and forward buffers,
               synchronizer               cycles            credit counts
hresetn        Synchronous to hclk,       2 hclk and 5      Registers, BUSY and DONE of the register
               released synchronously     core_clk cycles   port
=============  =========================  ================  ============================================

The following rules bind the chip.

* At power-on hresetn must be asserted before core_rst_n is released. The core samples a request
  register of the hclk side, which is unknown until hresetn has reset it, so a core that leaves
  reset first can run a command that was never written (specification, section 6.3, and design
  review finding M7). The four-state check runs both resets from power-on in this order only. The
  other order is not tested.
* core_rst_n must be one chip-wide net, so that both ends of every ring link are reset together. A
  core reset of one tile alone leaves its neighbours with credits from before the reset, and they
  must be reset too before the next gather (interface document, section 6.2).
* While the core is in reset no ring, load or drain transfer is offered or accepted. The ring
  outputs read 0 from the third core_clk edge at which core_rst_n is sampled low, so a flit or a
  credit pulse can still appear in the two cycles before that (interface document, section 3.1).

core_rst_n is bounded from its pin by one core_clk period of the mode (888.8 ps in func, 10 ns in
the test modes). In test mode the synchronizer is bypassed and the pin resets the core registers
directly, so the tester controls the core reset during scan.

3.3 Modes
---------

The block has three modes, set by two static pins. In functional operation both pins must be held
at 0.

=========  ============  ==========  ================================================
Mode       scan_enable   test_mode   Use
=========  ============  ==========  ================================================
func       0             0           Functional operation at 1.125 GHz and 400 MHz
shift      1             1           Scan shift at 100 MHz, clock gates open
capture    0             1           Scan capture at 100 MHz
=========  ============  ==========  ================================================

4. Protocols at the boundary
============================

4.1 Ring ports
--------------

Each ring link carries a 256-bit flit with a 32-bit header, qualified by a valid bit, and returns a
one-cycle credit pulse for each entry freed in the receiver's skid buffer. There is no ready signal.
A sender sends only while it holds a credit. Its credit count is 0 after core reset, and every
pulse is worth exactly one flit. After core reset each receiver announces its SKID_DEPTH (6) free
entries as consecutive pulses, the first in the cycle after the 16th core_clk edge that follows the
last edge that applies the reset (interface document, section 3.1), so a neighbour that leaves reset
up to 16 cycles later still sees all of them. The credit round trip is
4 cycles, and an uncontended flit valid on a receive pin in cycle 0 is valid on the forward pin of
the same direction in cycle 8. The rules in full are in the interface document, sections 3.1 to 3.4.

The header fields seen at the pins are listed below (interface document, section 3.2).

=========  ==========  ==========================================================
Bits       Field       At the pins
=========  ==========  ==========================================================
[7:0]      index       Flit number within its half
[10:8]     origin      Tile whose shard the half belongs to
[11]       direction   0 on the CW ports, 1 on the CCW ports (constant per port)
[31:12]    reserved    Sent as 0, never read on receive
=========  ==========  ==========================================================

Clockwise traffic runs from west to east. Tile t connects to its east neighbour, tile t+1 modulo
RING_SIZE, as below, and to its west neighbour in the mirror image.

=================================  ====  ==================================
Pins of tile t (east edge)         Dir   Pins of tile t+1 (west edge)
=================================  ====  ==================================
ring_cw_tx_valid, _header, _data   to    ring_cw_rx_valid, _header, _data
ring_cw_tx_credit                  from  ring_cw_rx_credit
ring_ccw_rx_valid, _header, _data  from  ring_ccw_tx_valid, _header, _data
ring_ccw_rx_credit                 to    ring_ccw_tx_credit
=================================  ====  ==================================

Every tile must run LOAD and START with the same RING_SIZE, SHARD_FLITS and BASE and its own
TILE_INDEX. The gather limit of 1,000 cycles holds for start skews of up to 8 cycles between
neighbours (interface document, section 4.5).

4.2 Tile stream
---------------

tile_in and tile_out are 256-bit valid/ready interfaces, and a flit moves in each cycle in which
valid and ready are both 1. tile_in_ready is driven from a flip-flop and is 1 only between an
accepted LOAD and the last flit of its shard. tile_out_valid, tile_out_data and tile_out_last are
driven from flip-flops and hold while tile_out_ready is 0, and tile_out_last marks the last flit of
the drain (interface document, sections 4.1 and 4.2).

4.3 Register port and done
--------------------------

The register port is an AHB-Lite slave with 32-bit word registers at offsets 0x00 to 0x1C. Every
transfer completes with zero wait states and an OKAY response, except the refused transfers of the
interface document (section 5.3), which get the two-cycle ERROR response. ahb_ready is the bus
HREADY input and ahb_readyout the slave's HREADYOUT. ahb_trans[0] is not read, since NONSEQ and SEQ are
treated alike. The done pin follows STATUS.DONE and is timed on hclk. The register map is in
section 5.1 of the interface document.

5. Power
========

5.1 Supply pins and feed points
-------------------------------

The block's supply pins are the M8 straps of its grid (specification, section 10). They run the
whole core width, from x = 1.080 um to 600.804 um, and the straps of each net are 20 um apart. The
straps are listed below by the y of their centre lines.

=====  =======  ===========  =====================================
Net    Straps   Width (um)   Centre lines, y (um)
=====  =======  ===========  =====================================
VSS    7        1.600        5.08, 25.08, 45.08, ..., 125.08
VDD    6        1.600        15.08, 35.08, 55.08, ..., 115.08
=====  =======  ===========  =====================================

The parent grid must connect to every M8 strap at feed points at most 40 um apart along it. The
LEF abstract covers M1 to M8 whole, so the parent reaches the straps from M9. The sign-off run fed
each strap at 15 points, 40 um apart from x = 21.08 um, which gives 90 points on VDD and 105 on VSS
(signoff/ventspils_age.sources.toml). The same straps serve B0 (section 7).

5.2 Static IR drop and its share
--------------------------------

The block's limit is a static drop of 3% of the supply on each rail, measured from its feed points
with each SRAM taken as 3 mW. A0 drops 2.07% (14.5 mV) on VDD and 1.41% on VSS at the workload
run's power of 152.1 mW (run 016_slew_eco), and B0 1.73% on VDD and 1.74% (12.2 mV) on VSS at
153.3 mW (run 020_b0_signoff_open). The drop of the parent's grid up
to the feed points adds to the block's, so the parent must hold its own drop to the feed points within
the chip's static budget less the block's 3%. The measured figures leave about 0.9 points of the block's share
unused, but they rest on the SRAM's estimated power (section 9.1), so the parent should plan with
the full 3%.

6. Scan
=======

The block is full scan with 16 chains, scan_in[15:0] to scan_out[15:0]. Chains 0 to 14 hold the
core_clk registers and are stitched by location, and chain 15 holds the hclk registers, so no chain
mixes clock domains. Both revisions have 15,331 scan flip-flops, every one on a chain, and the
scan shift simulation shifts a flush and a pseudo-random pattern through every chain. The ASAP7
scan flip-flop has only an inverted output, so the data inverts at every stage of a chain. Clock
gates pass the clock while scan_enable is 1. The chain lengths and order are those of the final
netlist (ventspils_age.v) of each revision. The chains of B0's layout of record (run 020) are
stitched again by location, so its test patterns are generated from its own netlist. The B0 flow
now keeps A0's chains register for register (run 021, not yet routed): a B0 layout built by it
takes A0's test patterns unchanged.

7. Differences between A0 and B0
================================

B0 keeps A0's logic and ports and gives the compute cluster a strip along the whole north edge. The
strip is 5.940 um, 11 row pairs and 4.37% of the A0 die height, against the 4% required. B0 is built
from A0's final layout, whose buffers, clock tree, taps and fill are removed, and is placed,
clock-tree synthesized and routed again. Only the scan order (in layouts up to run 020), buffers,
cell sizes and clock-tree cells differ. B0's sign-off configuration proves its functional logic
equivalent to A0's final netlist (runs 011_b0_refit and 020_b0_signoff_open, which started from the
final layouts of runs 009 and 010). The outlines and the
measured figures are compared below (specification, section 9.4, and flow/b0/settings.tcl).

=============================  ==========================  ==============================
Figure                         A0 (run 016)                B0 (run 020)
=============================  ==========================  ==============================
Die (um)                       601.884 x 136.080           601.884 x 130.140
Core (um)                      599.724 x 133.920           599.724 x 127.980
Rows                           496                         474
North strip (um)               none                        5.940
North pins, y (um)             135.840                     129.900
Cells on the final layout      61,209                      60,202
Utilization                    41.5%                       43.3% (limit 48%)
SLVT share                     5.6%                        7.2%
Port registers from pins       at most 85.1 um             at most 79.1 um
Setup WNS at SS, func          +11.0 ps                    +5.4 ps
Hold WNS at FF                 +0.6 ps                     +2.1 ps
Slew pins over 320 ps at SS    0                           0
Power, workload run            152.1 mW                    153.3 mW
Static drop VDD; VSS           2.07%; 1.41%                1.73%; 1.74%
M8 straps and feed points      section 5.1                 unchanged
=============================  ==========================  ==============================

The die width, the core origin and every west, east and south pin are unchanged in location, layer
and size. The north pins move down with the edge by 5.940 um and keep their x positions, layer,
size and order. The highest ring pin reaches 103.22 um, inside the southern 80% of the B0 edge
(104.11 um). The pin comparison against A0's final layout (scripts/compare_pins.py) passed on runs
011, 017 and 020: 580 west, 580 east and 121 south pins unchanged, and 517 north pins at A0's x and order. B0
has its own timing models, SPEF and pin map (doc/views/ventspils_age_b0_pins.csv), built from its
own layout; the scan patterns of run 020's layout are its own (section 6).

8. Hand-off views
=================

``make views`` builds the views of A0 from the flow's final layout (build/flow, or FLOW_BUILD) into
build/views_a0. ``make views-b0`` builds those of B0 from B0's final layout (build/b0, or B0_BUILD)
into build/views_b0, once ``make b0-final`` has built it from A0's final layout. ``make
views-check`` reads every view back and fails on a missing, empty or unreadable one. The views of a
revision are listed below (views document, doc/views/README.rst, sections 1 to 5).

=========================  ===================================================================
File                       View
=========================  ===================================================================
ventspils_age.gds          Layout stream. The SRAM cells are empty, since the kit has no
                           SRAM layout
ventspils_age.lef          LEF abstract. Supply pins on the M8 straps, M1 to M8 obstructed
ventspils_age.v            Final netlist without taps, fill and decaps
ventspils_age_physical.v   Final netlist with every cell and the supply connections
ventspils_age_ss.lib       Liberty timing model at SS (0.63 V, 100 C), also _tt (0.70 V, 25 C)
                           and _ff (0.77 V, 0 C)
ventspils_age_ss.spef      Extracted parasitics, also _tt and _ff, from the kit's one set of
                           extraction rules
ventspils_age_func.sdc     Block constraints of one mode, also _shift and _capture
ventspils_age_pins.csv     Pin map of the signal pins
=========================  ===================================================================

Only the pin maps are committed, as doc/views/ventspils_age_a0_pins.csv and
doc/views/ventspils_age_b0_pins.csv, and each revision's sign-off run compares its own with the one
just built. The Liberty models need no
block constraints. The written SDC names, for each port delay, the clock pin of the register
nearest the mean clock arrival, so it applies to the block's netlist timed flat within the tile.

A0's views are those of run 016_slew_eco, its signed-off layout. Until B0 is signed off, its
hand-off goes on from its newest routed database, the layout of run 020_b0_signoff_open
(build/b0z2), whose views were built and checked in that run; its one open item is the frozen logic
item of section 9.2.

9. Estimates and open items
===========================

9.1 Figures that rest on the SRAM model
---------------------------------------

The fakeram_256x128 macro has a typical-only Liberty view and no layout, so the figures below are
estimates.

* Every timing figure of the block, at every corner, and every arc of the three Liberty models that
  passes through an SRAM. Each model's header says so. The SRAM delays carry a 10% derate for this.
* The power of 152.1 mW (B0 153.3 mW) and the static drops of section 5.2, in which each SRAM is
  taken as 3 mW.
* DRC and LVS of the GDS, which take each SRAM as its LEF pins. The chip must merge the SRAM's
  own layout.

The gather time and the forward latency come from simulation of the RTL and do not rest on the
SRAM's timing.

9.2 Open items
--------------

A0 is signed off (run 016_slew_eco, SIGNOFF PASS with an empty pending list). The whole sign-off
run of B0's run 020_b0_signoff_open ended in SIGNOFF OPEN; its one open item is below, with its row
in signoff/pending.

=========  ======================  ===================================================================
Revision   Check                   Figure
=========  ======================  ===================================================================
B0         Frozen logic            14,619 registers with a new scan input: the sign-off command
                                   cannot except the scan reordering that the requirements allow;
                                   equivalence and the scan shift simulation stand in. The B0 flow
                                   now keeps A0's chains (run 021, item passes on its placement)
=========  ======================  ===================================================================

A0's setup, hold, clock and port-register figures are met in every mode and corner, and so are
B0's on run 020's layout, so the port budgets of section 2.2 hold inside both revisions. B0's hold
margin at FF is +2.1 ps.
