..
   ---------------------------------------------------------------------------
   specification.rst  Ventspils-AGE block specification
   ---------------------------------------------------------------------------

=======================================
Ventspils-AGE Specification
=======================================

1. Design
=========

Ventspils-AGE is the all-gather engine of one compute tile. The accelerator's eight tiles sit on a
bidirectional ring. Each tile loads its 8 KB shard through the tile stream. On START it sends the
first half of the shard clockwise (CW) and the second half counterclockwise (CCW). Every tile stores
each half that it receives in its banks and reads it back out to the next tile in the same
direction, for seven hops, so each direction carries half the data. When both directions have
finished, the gathered 64 KB tensor is drained through the tile stream.

The block is built in ASAP7 for a core clock of 1.125 GHz (888.8 ps) and is implemented flat as
one level, ventspils_age. It holds 16 SRAM macros (fakeram_256x128) and the logic described below.
What is seen at the ports and registers is specified in the interface document, which this
specification does not repeat.

2. Units
========

The RTL is written as one module per file. The units and their instance counts in the top are
listed below.

===================  =====  ========================================================  ====================
Module               Count  Contents                                                  Location
===================  =====  ========================================================  ====================
bank_allocator       1      Skid occupancy, credit flip-flops, step and flit          Centre, south strip
                            counters, address generation, eight arbiters, bank
                            command stage 1, read tag pipeline, forward
                            reservations, completion
round_robin_arbiter  8      Four requesters, one grant per cycle                      In the allocator
ring_receive         2      Skid buffer (SKID_DEPTH x 268 bits: header bits [11:0]    W edge (CW), E edge
                            and data), write pointer, write-bus source register,      (CCW)
                            header compare
ring_forward         2      Forward buffer (8 x 256 bits), transmit register, credit  E edge (CW), W edge
                            counter, header generation, drain hand-off                (CCW)
memory_bank          8      Command stage 2, input register, two SRAM wrappers,       Channel between its
                            output register, return-bus gating                        two SRAMs
sram_256x128         16     One fakeram_256x128                                       Macro row
tile_stream          1      Load buffer (4 x 256 bits), drain output queue (2 x 257   NW and NE corners
                            bits)
ahb_registers        1      AHB-Lite slave, registers, command request (hclk)         South strip
config_crossing      1      Request synchronizer, configuration capture, phase,       South strip
                            completion code and acknowledge (core_clk)
clock_gate           54     ICGx1_ASAP7_75t_R                                         With its registers
synchronizer         3      Two flip-flops a bit                                      At the receiving
                                                                                      side
reset_synchronizer   1      Two flip-flops and the test-mode bypass                   South centre
===================  =====  ========================================================  ====================

The control and data planes are separated. Every flip-flop that takes part in the one-cycle grant
loop is in the allocator at the centre. The wide data registers sit at the short edges (ports) and
beside each bank, and are steered by registered commands, so no 256-bit path turns round inside one
cycle.

The crossbar has exactly four ports: CW write, CW read, CCW write and CCW read. Loads enter the CW
write bus at its source register at the west end. Drains leave through the CW read-return bus and
the CW forward buffer at the east end. Ring writes are only granted while a gather runs, loads only
during LOAD and drains only during DRAIN, so these uses never meet.

3. Address map
==============

The banks hold 2,048 flits: 8 banks of 256 rows of 256 bits, each bank formed by two 256 x 128
macros side by side (bits [127:0] in the low macro). Each bank is split into two regions of 128
rows. Rows 0 to 127 hold clockwise halves and rows 128 to 255 counterclockwise halves.

Within a region, flit i of tile o's half has the region index

    c = (BASE + o x H + i) mod 1024

and is placed as follows.

==========  ===================  ==================
Half        Bank                 Row
==========  ===================  ==================
CW          c[2:0]               {0, c[9:3]}
CCW         (c[2:0] + 4) mod 8   {1, c[9:3]}
==========  ===================  ==================

Each region index maps to one bank and row of its region, so no two flits meet for any BASE,
shard size or ring size. An earlier map with one shared index (CW half first, bank rotated for CCW
flits) placed two flits at one row for a BASE or half size that was not a multiple of eight flits
(for example BASE = 4 with 8 KB shards, or an 8-flit shard). The regions remove that restriction.
The offset4 and small8 testbench cases cover it.

The CCW bank rotation by four keeps the four streams of a gather in different banks (section 5.3).

4. Function
===========

4.1 Streams
-----------

During a gather tile t runs four streams, each of (N-1) x H flits.

================  ===========  =================================================================
Stream            Port         Order
================  ===========  =================================================================
CW write          CW receive   Halves of origins t-1, t-2, ..., t-(N-1) (modulo N)
CW read           CW forward   Own half (origin t), then origins t-1, ..., t-(N-2)
CCW write         CCW receive  Halves of origins t+1, ..., t+(N-1)
CCW read          CCW forward  Own half, then origins t+1, ..., t+(N-2)
================  ===========  =================================================================

Each stream keeps a position counter, the index within the half, the origin and the region index.
At the end of a half, the origin steps by one and the region index is reloaded from a register that
holds the next half's start (BASE + origin x H), computed while the half runs. Read position k may be
granted only when k < H, or when the write of received position k - H was granted in an earlier
cycle. Writes stop at (N-1) x H per direction, and later flits stay in the skid buffer.

LOAD writes the S flits of the shard through the CW write port: the first H to the CW region of
origin t, the next H to the CCW region of origin t. DRAIN reads N x S flits through the CW read port
in tensor order: for each origin, its CW half and then its CCW half.

4.2 Completion
--------------

LOAD completes when all S writes have been granted and the bank command pipeline is empty. START
completes when both write streams have reached (N-1) x H with the pipeline empty and both forward
ports have sent (N-1) x H flits. DRAIN completes when all N x S flits have been handed to the drain
queue and the queue is empty.

Counting sent flits, and not only received ones, closes a hazard of the plan. If tile 1 starts 100
cycles after tile 0, tile 0 receives its last flit about 90 cycles before it can send its last CW
flit. A done based on receives alone would let a drain use the CW read path and forward buffer while
ring flits still need them.

4.3 Ring flits before START
---------------------------

A neighbour may finish its drain, load and start while this tile is still draining or loading. Its
flits are held in the skid buffer, and no credit is returned for them, until this tile's START is
accepted. This bounds the early flits at SKID_DEPTH and keeps them away from loads, drains and
undrained data. Flits of the next gather that arrive before this gather completes are held in the
same way, because each write stream stops at (N-1) x H.

5. Pipeline
===========

5.1 Grant loop
--------------

Each cycle up to four requests meet eight round-robin arbiters, one per bank. The requester order
is CW write, CW read, CCW write, CCW read. A grant advances its stream's counters, which give the
next request's bank in the next cycle. The loop from the stream registers through the arbiters and
back is one cycle. Each stream keeps its next bank in flip-flops, so the loop holds only the request
decode, the arbiter and the counter update.

Each arbiter keeps a rotation of its four requesters as six pairwise precedence flags, so a grant is
two gates from its request. Of the ports that request the bank, the one first in the rotation is
granted, and the rotation then starts with the port after it, so the granted port becomes last. An
arbiter with no request keeps its rotation. Core reset sets every rotation to the requester order
above, and no command resets it. The interface document (section 3.4) states this order as seen at
the ports, with the cycle in which each stream requests, and the testbench checks the credit pulses
and forward flits of its gathers against it.

The receive valid flip-flops, skid occupancy counters and credit flip-flops are in the allocator.
The ring valid input and credit output therefore travel about 300 um between pin and allocator.
Their internal budget is 888.8 - 470 - 27 = 392 ps.

5.2 Pipeline of one flit
------------------------

Every access reaches its SRAM four clock edges after its grant cycle, whatever its port and bank, so
each bank sees at most one access per cycle. The table follows a flit through an idle tile. Cycle n
is the interval after clock edge n.

=======  ================================================================================
Cycle    Event
=======  ================================================================================
0        Flit valid at the receive pins
1        Flit in a skid entry; the allocator grants its bank write
2        Grant registered (bank command stage 1); credit pulse on the pin; skid index sent
         to the port; forward read granted
3        Flit in the write-bus source register; write command stage 2 at the bank
4        Flit, row and write enable in the bank input register
5        SRAM write (edge 5); read command in the bank input register
6        SRAM read (edge 6)
7        Data in the bank output register, gated onto the return bus
8        Data in the transmit register (forward buffer bypassed when empty); flit valid
         at the forward pins
=======  ================================================================================

The forward latency is exactly 8 cycles, against the limit of 10. With the credit on the pin in
cycle 2, the credit round trip is 4 cycles, so a skid buffer of four entries sustains one flit per
cycle.

5.3 Bank phases
---------------

An eight-tile gather moves 7 x 128 = 896 flits in each direction. At one flit per cycle and about
14 cycles of start-up it ends after about 910 cycles, under the limit of 1,000, but only if the four
streams never meet in a bank. A tile's write stream is its neighbour's read stream delayed by the
loop from the read grant to the neighbour's write grant, which is 7 cycles: read grant in cycle 2,
flit on the forward pins in cycle 8, neighbour's write grant in cycle 9. With the CCW regions
rotated by four banks, the four streams of a tile take bank phases p, p+1, p+4 and p+5 and never
meet.

The plan allowed the flit to reach the forward pins in cycle 8 or 9. A latency of 9 makes the loop
8 cycles: with all tiles started together a CW write and a CW read then need bank 0 in cycle 8, the
read slips, and the slip repeats every 9 cycles at the next tile, ending near 1,014 cycles. The
latency is therefore fixed at exactly 8 and no register may be added on the read path without
changing the rotation. The cycle model of the ring (model/ring_timing.py) gives the gather time for
every arbiter order, skid depth and start skew.

5.4 Flow control
----------------

Credits are described in the interface document (section 3.1). The sender's credit counter adds the
credit pin directly, so a pulse in cycle n lets a flit leave in cycle n+2. The allocator also holds
a reservation count for each forward port: a read is granted only while fewer than FORWARD_DEPTH
reads are granted and not yet sent, so the forward buffer can never overflow. The forward port
reports each flit that leaves with a registered pulse (sent), and the reservation check counts
that flit as gone in the same cycle, before the count itself drops at the next edge. A read then
holds its reservation for six cycles when the flit leaves at once.

The early free matters at SKID_DEPTH 4. With the reservation freed only through the registered
count, the cycle model finds start skews (a rising skew of up to 6 cycles, for example) at which the
four streams of a tile lock into a pattern that moves 8 flits every 9 cycles, and the gather takes
up to 1,021 cycles. With the early free, every arbiter order, depth 4 to 6 and start skew up to 8
cycles ends within 920 cycles (model/ring_timing.py --check).

After core reset the allocator waits 16 cycles, then pulses each credit output SKID_DEPTH times
(interface document, section 3.1). Ring writes can be granted from the cycle of the last
announcement pulse on; the credit of such a write follows the last pulse at once, so a credit pulse
never has two sources in one cycle.

6. Commands and clock crossing
==============================

6.1 Handshake
-------------

Commands cross from hclk to core_clk as a four-phase request and acknowledge. Each direction passes
one two-flop synchronizer. The command code and the configuration (RING_SIZE, TILE_INDEX,
SHARD_FLITS, BASE) reach the core from a copy in hclk registers that the COMMAND write takes as it
raises the request. No reset clears the copy, and it changes only with the next accepted COMMAND,
which needs the handshake back at rest or, after hresetn, CORE_READY again, so it is still while the
request is high and for more than three core_clk cycles after the request falls: a request that the
core has not yet seen can still be taken that long after its fall (section 6.3). The readable
configuration registers are separate and take their reset values at hresetn. The core captures the
copy when it sees the synchronized request. The completion code is written at the edge that raises
the acknowledge, and the code and the acknowledge are held until the core sees the request low,
through a core reset as well (section 6.2). The hclk side captures the code when it sees the
synchronized acknowledge.

===========================================  ==========================================================
Step                                         Action
===========================================  ==========================================================
COMMAND write accepted                       request = 1, BUSY = 1, DONE = 0, command code and
                                             configuration copied (in the write's own cycle)
Core sees request, armed, idle               Carries out the command, or answers SEQUENCE at once
Command complete                             Code register written, acknowledge = 1
hclk sees acknowledge with request high      Code and LAST_COMMAND captured, request = 0
Core sees request low                        acknowledge = 0, armed = 1
hclk sees acknowledge low and the core idle  BUSY = 0, DONE = 1
===========================================  ==========================================================

6.2 Resets of one domain
------------------------

Each reset clears its own side of the handshake and changes no word that the other side may be
sampling. Busy and done live in the hclk domain.

A core reset clears the armed flag, and clears the acknowledge only once the request is low. An
answer that the core gave before the reset therefore stands, with its code, until the hclk side has
taken it and dropped the request: the hclk side may already have sampled the acknowledge, and must
read the code that the core gave (SEQUENCE, HEADER, or OK for a command carried out). A request that
is still high and unanswered when the core leaves reset is answered with code RESET and not carried
out; that code is written at the edge that raises the acknowledge, and the hclk side, having seen no
acknowledge for this request, reads no code before then. Without the armed flag the core would take
a LOAD that was pending across its reset as new, and wait for a full shard that the cluster had
already partly sent, so BUSY would never end.

An AHB reset clears the request and BUSY, and leaves the copy of the command code and configuration
as it is. The core finishes any command that it is running, and raises no acknowledge if the request
has fallen by then. The hclk side refuses commands until the core reports idle (core_idle,
synchronized) and the synchronized acknowledge is low. Without this, a LOAD written just after the
AHB reset could take the acknowledge of the old gather as its own completion. What becomes of a
command written just before hresetn is in the interface document (section 6.3).

core_idle is a core flip-flop that is 1 when the core is out of reset, armed, running no command and
not acknowledging; synchronized, it gives the CORE_READY status bit. How soon CORE_READY falls after
core_rst_n, and what becomes of a COMMAND accepted before it does, is in the interface document
(section 6.2).

6.3 Reset lengths
-----------------

core_rst_n passes a two-flop synchronizer, and every core flip-flop has a synchronous reset, so the
core is reset once the synchronized reset has been asserted at one clock edge: 3 cycles of the pin.
The minimum length is 4 core_clk cycles, one more for margin. hresetn drives the hclk domain's
synchronous reset directly, released synchronously by the fabric as AMBA requires, so one edge
resets the hclk side. Its minimum length is 2 hclk cycles and 5 core_clk cycles, covering one clock
edge of reset and the core's answer to a request that the reset drops. The request reaches the core
through the crossing bound (at most one core_clk period) and two synchronizer edges, so the core
can take a request up to 3 core_clk cycles after hresetn drops it. Its answer, an acknowledge or
core_idle falling as the command starts, leaves a core register at the next edge and crosses back
within one more period, so it is settled at the hclk synchronizers within 5 core_clk cycles of the
drop. The synchronizers, which hresetn clears, sample again from the release on, so with the reset
held that long they see that answer and not the idle state before it; a shorter reset can let a
second command be accepted while the core still runs the first, and be answered SEQUENCE. At the
rated clocks 2 hclk cycles (5 ns) already cover 5 core_clk cycles (4.44 ns). In test mode the
synchronized core reset is replaced by the pin, so scan can control it.

At power-on hresetn must be asserted before core_rst_n is released. The core samples the hclk
side's request register, which holds an unknown value until hresetn has reset it, so a core that
leaves reset first can take a command that was never written. The four-state check (section 14)
runs both resets from power-on and each reset alone afterwards.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

There are two functional clocks, asynchronous to each other in every mode, and three modes.

=========  ==========  =========  ============  ==========
Mode       core_clk    hclk       scan_enable   test_mode
=========  ==========  =========  ============  ==========
func       888.8 ps    2.5 ns     0             0
shift      10 ns       10 ns      1             1
capture    10 ns       10 ns      0             1
=========  ==========  =========  ============  ==========

Setup uncertainty is 27 ps and hold uncertainty 8 ps for every clock in every mode, with derates of
5% early and late on cells and nets, and 10% on the SRAMs, whose Liberty view is typical only.
Timing is signed off at SS (0.63 V, 100 C) with maximum RC, and at FF with minimum RC. Every figure
that rests on the SRAM's timing is an estimate.

7.2 Crossing bounds
-------------------

Every path between core_clk and hclk, and from the asynchronous input core_rst_n, is bounded with
set_max_delay -ignore_clock_latency and has no hold check. Between the clocks the bound is the
shorter of the two periods of the mode (888.8 ps in func, 10 ns in shift and capture), in both
directions. The request and acknowledge are single bits into two-flop synchronizers. The command
code and configuration are a copy taken as the request rises, and the completion code is written as
the acknowledge rises; each is held, under a reset of either domain as well, until the other side
has taken it (sections 6.1 and 6.2), and is sampled at least two cycles of the receiving clock
after its request or acknowledge can first be sampled, so a skew of under one period between the
bits of a bus is sufficient. core_rst_n is bounded to one core_clk period of the mode. In func this keeps its two
synchronizer inputs within one cycle of each other. In the test modes it also reaches the core
registers through the reset bypass, and the bound of one 10 ns test cycle lets every one of them
see the release within that cycle.

7.3 Port budgets
----------------

The port budgets below are the specification's. Input and output delays count from the mean clock
arrival at the registers. The scan ports are timed in shift and capture only, at a fifth of the
10 ns test period, and the test modes keep the functional budgets of the other ports.

=================  =========  ======  ======  =================  =====
Ports              Clock      Input   Output  Driver             Load
=================  =========  ======  ======  =================  =====
ring_*             core_clk   470 ps  470 ps  BUFx4_ASAP7_75t_L  10 fF
tile_*             core_clk   320 ps  320 ps  BUFx4_ASAP7_75t_L  5 fF
ahb_*, hresetn     hclk       1.0 ns  1.0 ns  BUFx4_ASAP7_75t_L  5 fF
done               hclk       --      1.0 ns  BUFx4_ASAP7_75t_L  5 fF
scan_in, scan_out  per chain  2 ns    2 ns    BUFx4_ASAP7_75t_L  5 fF
=================  =========  ======  ======  =================  =====

8. Size
=======

The sizing parameter is SKID_DEPTH (accepted 4 to 6). Size is compared as placed standard cells
without taps and fill. The estimate of the plan, for SKID_DEPTH 6 and FORWARD_DEPTH 8, is about
14,000 flip-flops and 16,000 other cells before buffering, and about 50,000 placed cells once SRAM
input hold buffers, scan hold buffers, bus repeaters, port buffers and the clock tree are added.
The first synthesis gave 42,175 logic cells at SKID_DEPTH 6, and the trial placement 50,628 placed
cells without taps (run 001_trial_placement). The placed count is within 2% of the planned 50,000,
so the planned size stands and SKID_DEPTH stays at 6, the top of its range and the value nearest
the plan. Section 12 lists the measured figures.

8.1 RTL freeze
--------------

The RTL is frozen after the changes that the first full pass (run 003_first_full_pass) called
for, which are listed below with their reasons. Every later RTL change needs a reason from a
report, a review or a failing test, and is listed here with that reason.

=====================  ==========================================  ==========================================
Module                 Change                                      Reason
=====================  ==========================================  ==========================================
ahb_registers          Three status register declarations moved    Icarus refuses a use before the
                       ahead of their first use, with no change    declaration, so the four-state check could
                       of logic                                    not compile
ring_receive           A skid entry's clock gate is enabled by     The two worst paths at global route ran
                       the write pointer and the entry's own       from ring_cw_rx_valid and tile_in_valid to
                       occupied flag, no longer by rx_valid. The   these clock gates' enables (-106.8 and
                       free entry at the pointer is clocked in     -108.5 ps). A gate is clocked a gated
                       every cycle                                 branch ahead of its registers, and its
                                                                   enable setup is about 75 ps, so a port
                                                                   path to it keeps about 200 ps less than
                                                                   its budget
tile_stream            A load buffer entry's clock gate is         As for ring_receive
                       enabled by tile_in_ready and the write
                       pointer, no longer by the accepted
                       transfer
ahb_registers          The command code and configuration that     hresetn changed these words at the edge
                       the core samples are a copy that the        that dropped the request, while the core
                       COMMAND write takes, which hresetn does     could still sample them up to 3 core_clk
                       not clear; the readable registers keep      cycles later, so its flip-flops could take
                       their reset values                          a mix of old and reset bits of one word:
                                                                   a command that starts no unit, or a
                                                                   configuration that the register port
                                                                   refuses
config_crossing        A core reset keeps acknowledge and the      The reset cleared the code to OK while the
                       completion code while the request is        hclk side could still be sampling it
                       high; a request unanswered at the reset     behind an acknowledge that it had already
                       is answered RESET after it                  caught, so a command answered SEQUENCE or
                                                                   HEADER completed with OK (bench run
                                                                   test=handshake: 18 failed checks on the
                                                                   earlier RTL)
=====================  ==========================================  ==========================================

An entry holds a flit from the edge that writes it to the edge that copies it into the write-bus
source register (or reads it out of the load buffer). A free entry at the write pointer captures the
pins in a cycle without a flit, which is harmless because it holds nothing, and the credits (or
tile_in_ready) keep a flit from reaching an occupied entry. The cost is the clock power of one
free entry in each receive port and the load buffer while they are idle.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle about 4.5 times as wide as tall, between the compute cluster to the
north and the L2 slice to the south. Utilization is counted as standard cells (with taps, without
fill and decap) plus macros over the core area, on the final layout, and its target is 42%.

The A0 outline was fixed at RTL freeze from the first full pass (run 003_first_full_pass), whose
core of 588.4 um x 131.2 um had been sized from the synthesized area with a growth allowance of
1.3. Its global-routed layout, after the last stage that adds cells, held the areas below.

=================================  ==============
Item                               Area (um2)
=================================  ==============
Standard cells and taps            11,261
16 macros (16.72 um x 84 um)       22,472
Total                              33,733
=================================  ==============

The core for 42% is therefore 33,733 / 0.42 = 80,317 um2. At an aspect of 4.5 this is 601.2 um x
133.6 um. The height is rounded up to whole row pairs (248 x 0.54 um = 133.92 um) and the width to
whole sites for the same area (11,106 x 0.054 um = 599.724 um), which gives an aspect of 4.48 and
42.0% utilization. A margin of four rows (1.08 um) on every side gives a die of 601.884 um x
136.08 um.

=================  ===================  ===================
Outline            Core (um)            Die (um)
=================  ===================  ===================
A0                 599.724 x 133.920    601.884 x 136.080
=================  ===================  ===================

9.2 Macro row and channels
--------------------------

The 16 SRAMs (16.72 um x 84 um, pins on the left edge on M4) stand upright in one row across the
width, as eight face-to-face pairs. The west macro of each pair is mirrored (MY) and the east one is
R0, so both put their pins into the channel between them, which holds that bank's registers. Banks
0 to 7 run from west to east. The row sits near the middle of the height and leaves strips north and
south for the four 256-bit buses, which run on M4 and M6 in the strips and on M6 over the macros.
End regions at both short edges hold the port logic. Macros are placed before the cells, with halos.

Each forward unit (forward buffer, transmit registers and their control) sits at its own transmit
edge, beside the transmit pins in the upper half of the ring pin band: CCW at the west end, CW at the
east end. Left to the placer, the CCW forward buffer was placed between banks 1 and 3, 200 um from
its transmit registers, and every transmit bit then missed setup through the buffer's read select
(run 004_frozen_outline). The flow therefore moves each unit into a box 48 um x 54 um at its edge
after a first global placement, holds it there, and places the rest of the block again around it.

Every register that samples a ring or tile input, or drives a ring or tile output, is placed within
90 um of the middle of its pins. A ring input has 470 ps outside the block, which leaves about 350 ps
inside at SS after uncertainty and OCV for the input buffer, the wire, the setup time and the
register's clock offset, and a tile input leaves about 500 ps. Left to the placer, the tile load
window's control (tile_in_ready, load_open, load_push, accepted) and each forward unit's tx_valid
sat 90 um to 270 um from their pins (run 006_forward_edges). After the first global placement the
flow therefore moves every such register that lies farther than 65 um beside its pins, holds it
there, and places the block again, so that the logic between pin and register follows it. The
256-bit data registers are not moved, and spread up to 85 um from their pins in the second
placement (run 007_port_registers). No RTL
change is needed for these, because each of them combines its pin only with state of its own unit
and with registered signals from elsewhere.

The allocator's four ring registers (cw_rx_fresh, ccw_rx_fresh, cw_rx_credit and ccw_rx_credit)
are the exception and stay at the allocator, 270 um to 320 um from their pins. Each of them samples
or drives its pin alone, but its other side is the one-cycle request and grant loop, whose paths
from and to these registers had only 28 ps to 128 ps of slack after the tree (run 006). Moving one
to its pin would put about 130 ps of buffered wire into that loop. Their input and output paths
instead rely on the port registers' clock offset (section 11.1) and on repeaters. The floorplan
check (scripts/check_floorplan.tcl) holds every other such register to 90 um.

Each bank's SRAM-facing cells stand in its channel beside their pins. Every register that an SRAM
read pin drives, found through any buffer that the first placement's timing repair put before it,
and every cell that alone drives an SRAM input pin (the write data inverters) are moved after the
first global placement into two columns 2.0 um apart from the halo's edge, each at its pin's height,
and held there through the second placement (flow/global_place.tcl, sram_read_columns). Left to
the placer, 489 of the 1,792 read registers without a buffer before them stood level with their
macro on its far side after the first placement (run 024_a0_sram_registers), so that their read
nets crossed the macro on M6, the only horizontal layer there; one of them, bank 4's bit 68, kept
an M6 short through every mend of run 023_a0_handshake. Address, write enable and chip enable nets
reach both macros of a bank and keep their drivers where the placer puts them; after the second
placement of run 025_a0_sram_drivers, 42 such drivers stood level with one of their macros on its
far side.

At any vertical cut about 1,024 bus wires and 150 control wires cross, so the floorplan is judged
first by the global-route congestion map at the centre of the block.

9.3 Pins
--------

Pins are placed on the edges below.

=============  ========================================================================
Edge           Pins
=============  ========================================================================
North, west    tile_in_*
North, east    tile_out_*
West           ring_cw_rx_*, ring_ccw_tx_*
East           ring_ccw_rx_*, ring_cw_tx_*
South, centre  ahb_*, hclk, hresetn, core_clk (at the centre), core_rst_n, scan_*, test_mode, done
=============  ========================================================================

West and east ring pins lie between 5% and 76% of the A0 height. This keeps them in the southern 80%
of both the A0 edge and the B0 edge, which is 4% lower, so no pin moves between the revisions.

9.4 B0 outline
--------------

In the B0 stepping the compute cluster takes a strip along the whole north edge, at least 4% of the
A0 die height (5.443 um, just over 20 rows). B0 keeps A0's logic. It is built from A0's final
layout, whose fill, taps, buffers and clock tree are removed, and is placed, clock-tree synthesized
and routed again. Only buffers, cell sizes and clock-tree cells differ from A0; the scan chains keep
A0's order (section 11.4).

The strip is rounded up to whole row pairs, 11 x 0.54 um = 5.940 um (4.37% of the A0 die height),
so that the core keeps whole row pairs. The width, the margins and the core's lower left corner
are A0's. The outlines are compared below.

=====================  ===================  ===================
Figure                 A0                   B0
=====================  ===================  ===================
Core (um)              599.724 x 133.920    599.724 x 127.980
Rows                   496                  474
Die (um)               601.884 x 136.080    601.884 x 130.140
North strip (um)       none                 5.940
Core area (um2)        80,315               76,753
Planned utilization    42.0%                44.0%
=====================  ===================  ===================

Utilization is counted as in section 9.1. A0's final layout (run 005_routed_eco) holds 33,783 um2
of cells, taps and macros, which fill 44.0% of the B0 core. The B0 limit is 48%.

The width is unchanged, so the macro columns, the channels, the end regions and the forward unit
boxes stay as in A0, and only the strips above and below the macro row lose height. In the global
route of run 004_frozen_outline, the horizontal layers (M2, M4 and M6) of the south strip carried
55% of the strips' track use and those of the north strip 45%, because the allocator, the register
port and the clock crossing sit in the south strip. The 43.98 um of strip height left in B0 is
shared in that proportion, which asks for the row 89 rows above the core's south edge. The SRAM
pins are M4 bars at fixed offsets from the macro's origin, and at 89 rows they lie 6 nm off the
place against the M4 tracks that A0's row gives them: the first B0 trial's detailed route found no
path to SRAM address pins there (DRT-0255, run 009_clock_routing). The row therefore takes the
nearest row count whose height differs from A0's by whole M4 track pitches (0.048 um), which is
92 rows, A0's own. The north strip takes the whole 5.94 um.

=============  ==================  ==================
Strip          A0 (um)             B0 (um)
=============  ==================  ==================
South          24.84 (92 rows)     24.84 (92 rows)
Macro row      84.00               84.00
North          25.08               19.14
=============  ==================  ==================

The macro row's centre then lies 2.85 um above the centre of the B0 core. Every west, east and
south pin keeps its A0 location, layer and size. The north pins move down with the edge by
5.940 um and keep their x, layer, size and order. The highest ring pin reaches 103.22 um, within the
southern 80% of the B0 edge (104.11 um). The power grid is built by the same rules as A0's, and its
M8 straps lie at the same heights (5.08 um to 125.08 um), so the feed points of section 10 serve
both revisions. The pin comparison (scripts/compare_pins.py) holds B0's pins to these rules
against A0's final layout.

10. Power grid
==============

The followpin rails are on M1 and M2, and the SRAMs' M4 supply pins are joined by a macro grid. A
grid that ends on M6 drops about 3.8% with 50 um between feed points, so straps continue on M7 and
M8, and the block's supply pins are its M8 straps. The parent grid connects to them at feed points
at most 40 um apart along every M8 strap. Sign-off takes each SRAM as 3 mW, and the static drop
limit is 3% of the supply on each rail.

11. Clock and scan
==================

11.1 Clock tree
---------------

The core_clk pin sits at the centre of the south edge. The tree is built from there along the macro
row, with the SRAM clock pins on the register tree rather than on a separate macro tree. Clock gates
sit on the skid entries, forward buffer entries, write-bus source and transmit registers, and the
bank input and output registers. The hclk tree is small and local to the south strip.

The tree builder balances the gated branches against the free registers only roughly, so each
gated branch that runs ahead of the free registers' median arrival gets delay buffers in front of
its clock gate. Both SRAMs of a bank are clocked through one buffer from the net that clocks the
bank's input clock gate, which covers their 50 ps input hold time without hold buffers. The
constraints are read again once the tree stands, so that the port budgets count from the mean
clock arrival at the registers.

Sign-off holds every register on a port path within 5% of the period (44.4 ps) of the mean clock
arrival of all registers, at SS and at FF. After the tree and the gated-branch balancing, the flow
therefore measures each port register against that mean and works in rounds. Each round gives every
register clock pin with more than 55 ps of slew at SS a leaf buffer of its own beside it, and then
tries each way of moving the port registers (two for A0, three for B0), takes each back, and applies
the one that brings the farthest port register closer, or leaves fewer of them beyond 20 ps without
moving the farthest out by more than 1 ps. In each, port registers that arrive more than 20 ps early
get delay buffers ahead of them. For port registers that arrive more than 20 ps late:

- Raise: their leaf is fed from the net above its own, which saves the parent buffer's delay,
  unless that would leave them early on average.
- Leaves: they get leaves of their own (at most 10 registers each), fed from the net up their clock
  path whose arrival, with a leaf's delay, comes nearest the mean, through buffers only, never past
  a clock gate, and only to a net that already reaches within 60 um of them. Late registers behind
  a late clock gate have the gate fed from higher up its own clock path, and a late leaf that no
  net within reach can replace becomes a BUFx12 in SLVT.
- Branch (B0 only, clock_balance_modes in flow/b0/settings.tcl): the buffer that feeds late leaves
  is fed from the net above its own driver, which saves that driver's delay for its whole branch,
  unless that would leave the late port registers early on average. With A0's scan chains kept
  (section 11.4), B0's placement gave a tree whose west-end branch, fed over 80 um of wire from a
  repeater at the north edge, ran 63 ps late as a whole; neither other way brought it closer, and
  feeding that repeater from one level higher took it to 42 ps on its own (run 021).

The rounds stop once the port registers are within 30 ps of the mean, or when neither way brings
them closer. Each way alone fails one revision: raising alone ended run 011's B0 tree at 69.1 ps
after a round at 59.2 ps, since a raise adds load to the net above and moves every leaf on it, and
leaves alone ended A0's tree at 47.3 ps (run 013). Together they took A0's tree from 61.8 ps to
25.6 ps in three rounds (leaves, raise, leaves) and a new B0 tree from 46.1 ps to 24.4 ps in one
(raise), on placement estimates (run 013). B0's tree with A0's chains went from 78.6 ps to 23.0 ps in
three rounds (branch, branch, leaves; run 021). A0 keeps the two ways with which its signed-off
tree was built.

Clock nets are routed on M5 to M7. The SRAMs block M1 to M4, and in the first full pass the
clock trunk, which was allowed on M4, detoured round the macro row: under global-route parasitics
the clock reached the east end up to 200 ps later than the placement estimate had shown (run
003_first_full_pass). Horizontal clock wires therefore cross the row on M6.

Over the macro row M6 is also the only horizontal layer of the bus wires, which take 5 to 9 of the 9
tracks of each routing cell there. Routed like any other net, clock nets were pushed out of the row
round its north end, and leaf nets ran on M2 and M3 round the SRAMs: a tree balanced to 23 ps (10th
to 90th percentile of the register arrivals) on placement estimates spread over 112 ps on the global
route (run 009_clock_routing). The global router therefore routes the critical nets, which always
include the clock nets, first and resistance-aware, on the low-resistance upper layers; the same
tree then spreads over 34 ps. The tree builder's non-default rules are removed from the clock nets
before the global route, because such nets stopped the resistance-aware router in run 006.

11.2 Slew and the macro row
---------------------------

Most slew misses sit on the 256-bit buses, whose placement repeaters lie in the bank channels and
drive nets across the SRAMs. Over the macro row M6 is the only horizontal layer, and where its
tracks are full the router takes such a net round the row on M2 to M4. On run 013's global route
the net from place28197 (BUFx10 at x = 363 um) to loads at x = 209, 273 and 361 um reached 724 ps
at place28196/A against the 320 ps limit. The placement estimate cannot see these detours, and they
change from one route to the next, so slew is repaired on the extracted routed layout (11.3), with
slew and capacitance repaired before the global route on placement estimates only.

Two repairs on the global route were tried in run 013 and are not part of the flow. Repaired with a
25% margin on a first global route, which was then routed again from scratch, the routed A0 layout
had 393 pins over the limit against run 009's 276 without it. Repaired with the same margin on the
global route that detailed routing keeps (changed nets routed afresh, every other net keeping its
guides), B0 still had 312 pins over the limit on that route (549 before), and setup fell from
+20.1 ps to -30.3 ps. A repair on the router's own parasitics routes new nets in its incremental
mode, which stopped with GRT-0183 (heap underflow in 3D maze routing) on a new buffer's net in runs
009 and 013, so every repair reads the route as a SPEF.

On run 010's signed-off layout the misses are 52 nets, and 45 of them are the timing-driven global
placer's own repeaters, which stand 104 to 148 um apart, two bank slots (run 014). Thirty-nine of
these lie over the SRAMs, and 36 were routed at 2.0 to 2.8 times their span. Two causes can be
worked on before the route: the repeaters' spacing, and the M6 power straps, which take about 12 of
the 84 M6 tracks in every 5.4 um. On A0's tree of run 013 the first global route, without repair,
read these pins over the limit:

=====================================================  =================  =================
Change (run 014)                                       Pins over 320 ps   Setup WNS
=====================================================  =================  =================
None                                                   419                -38.5 ps
Every other M6 strap pair removed                      315                -35.5 ps
Every M6 strap removed (not buildable)                 251                -26.9 ps
Wire over 70 um buffered at placement                  119                -57.7 ps
Both of the two above                                  75                 -46.2 ps
=====================================================  =================  =================

M5 and M7 both run vertically, and the SRAMs' M4 supply pins reach M7 only through M5 and M6, so
the M6 straps can be thinned out but not removed. Every other pair removed raised the flow's own
static drop estimate on the placed layout from 1.08% to 1.32% on VDD and from 0.88% to 1.23% on
VSS. The 70 um limit buffered 5,556 nets at placement (6,461 buffers), and the tree stage then
added 4,320 hold buffers instead of 883. The global-route stage's setup repair, which routes its
changed nets again incrementally, ended at -24.2 ps with the limit alone and at -54.5 ps and
-6.1 ns with both changes, which the detailed-route gate stops. A 100 um limit with every other
strap pair removed buffered 3,790 nets and ended the stage at +7.9 ps, but once routed it had 354
pins over the limit before the ECO stage (runs 009 and 013: 276 and 393), 92 of its 105 nets driven
by bank output_data registers (SDFHx1) over 54 to 103 um, and setup 12 to 21 ps worse. Splitting
one class of long nets leaves the next class to the same detours, so neither change is in the flow
(run 014). The 70 um limit in the global-route stage's own repair, after the tree, buffered 5,631
nets and ended that stage at -214.0 ps.

11.3 Repair on the routed layout
--------------------------------

The timing and electrical repair that ends the flow works on extracted parasitics of the routed
layout: the threshold swaps on the first route, then two rounds of the slew ECO, each with its
route of the changed nets, its mend stage and a round of swaps. The ECO stage described next is
left out of both revisions; its rules stay in mk/flow.mk (make flow-eco) to compare against.

Extraction rewrites the routed wires and drops the router's patches, so it runs in a session of
its own (flow/extract.tcl) that writes only the SPEF. The ECO stage (flow/eco.tcl) reads it and
repairs slew and capacitance with a 15% margin, setup at SS with a 35 ps margin and hold at SS and
FF with a 5 ps margin. The mode pins (scan_enable, test_mode) are held by case analysis in every
mode, and the repair leaves a net so held alone, so their case analysis is lifted for the slew and
capacitance repair: in run 009_clock_routing a clock gate's test-enable pin on the scan-enable tree
ended at 427 ps against the 320 ps limit. New and resized cells are legalized with every other
cell locked, the changed nets get guides from a fresh global route while every other net keeps its
old guides, and every net is routed again in a session of its own. With ECO_KEEP_WIRES=1 the
unchanged nets keep their wires instead. In runs 009 and 010 that met 1.3 million end markers at
the kept wires, because the ECO stage then extracted in the same session and wrote the database
without the patches. With the SPEF from a session of its own (run 012) the first iteration met
14,086 markers, but the route took 139 minutes against 87 for a whole route and left 29 markers on
M6 over the macro row, so the option stays off.

Nets routed anew end up a little off the parasitics that a repair saw, so the threshold-swap stage
(flow/eco_vt.tcl) repairs what is left without moving a wire. It extracts the routed layout and
moves cells to the SLVT flavour of the same cell, which has the same layout: every logic cell on a
path with less than 10 ps of setup slack at SS, and the driver of every net over the slew limit.
Registers, clock gates and clock-tree cells keep their flavour, so that the tree and the scan
shift paths keep their delays. A swap on a hold path that ends under 3 ps at SS or FF is undone.

The swaps cannot mend a net whose driver is SLVT already (run 010: 83 pins over the slew limit,
mostly placement repeaters whose nets the route took round the macro row). The slew ECO stage
(flow/eco_slew.tcl) therefore splits every net with a pin over the limit less 3% on the
extraction of the swapped layout, then repairs setup at SS to a 5 ps margin and hold to a 2 ps
margin, and routes only the nets that it changes: every other net keeps its wires, so its
parasitics stay as extracted and it cannot detour again. The stage's own procedure
(flow/corridor.tcl) reads the failing net's global-route guides, the corridor that its routed wire
follows, finds the path through them from the driver to the farthest failing sink, and puts one
BUFx8 halfway along it, moved along the path off the SRAMs and their halos; the buffer drives
every sink whose path passes the cut. Both nets of the split take the old net's guides and a box
from the buffer to the cut point on M1 to M7, so that they are routed on the tracks that the old
wire leaves. New cells are legalized with every other cell locked; the other changed nets (setup
and hold repairs) get guides from a fresh global route; every net that keeps its wires loses its
guides, since the router assigns tracks anew to every net with guides. The router runs in a
session of its own. Run 016 tried two other ways and left them: repair_design buffers a net on an
estimate of its Steiner tree, which sees no detour, so it left the worst nets as they were, and its
buffers stand in the channels between the SRAMs, so their nets crossed the SRAMs on M6 where kept
wires take every track (32 shorts); scaling the estimate for the detour fixed the slew but left 50
shorts.

Where a changed net meets a kept wire that it cannot pass, the router cannot move the kept net,
which has no guide, and the two end in a short (run 016: 6 on M2 beside new buffers). The mend
stage (flow/eco_mend.tcl) takes every net named in the router's report (clock nets excepted): a
changed net loses its wires and keeps its guides; a kept net loses its wires and gets the guides
of the first database that has any for it, the route of an earlier slew ECO round and then the
threshold swaps on the first route (5_4_vt), whose nets all have guides; and the router runs
again, up to four passes while violations remain. A net that none of these gives guides gets them
over its pins' bounding box widened by 5 um, on M1 to M7: guides over the core's whole height
stop the router in its guide-tiles iteration (runs 023 and 027_a0_old_defaults). A net whose pins
lie far apart in both directions would still get a large box; no net of runs 027 and 028 needed
one, and such a box has not been routed. A marker that the pass before left at the same
place and layer, or within 1 um of it on the same layer, recurs, and then every signal net with a
pin on a cell within 2 um of it is routed again with the two that it names (clock nets excepted):
the two nets of such a marker cannot pass each other where the cells stand (B0, run 017: one M2
short beside a slew buffer in the allocator's logic after two passes). Taking in instead the nets
whose guides lie near the marker spread the markers (run 023: from 1 to 59). A marker so left in
three reports in a row is stuck, and its own nets then get their old guides' boxes, widened by
1 um, on every signal layer, so that the router may move them to another track and layer along
the same corridor. This does not clear every stuck marker: an SRAM output net that crosses its
macro to a register on the far side kept an M6 short through every pass (run 023). The stage can
start from another database and reports (ECO_MEND_FROM, ECO_MEND_REPORT, ECO_MEND_PREVIOUS,
ECO_MEND_TAG). A second round of threshold swaps (eco_vt.tcl, ECO_VT_ROUND=2) then moves to SLVT
the drivers of nets that the new wires beside them brought over the limit. Sign-off then extracts
the same wires as the finishing stage did.

A kept net can still be ripped up in a later iteration of these routes, and the router has then
computed no access point for its pins; it stops with DRT-1231 on the pin (B0's run 016: a
register's D pin after the second iteration, with no new cell within 3 um of that register).
Both route stages therefore read the pin from the router's message, take the pin's net off its
wires with the guides that it had before the round, as the mend gives them, and route again, up
to four routes in all (route_with_access_retry in flow/guides.tcl); any other router error stops
the stage.

Every detailed route of these stages is the first of its OpenROAD session: the router reads the
design from the database only in a session's first call, and a later call starts from its memory
of the calls before, including the wires of a call that stopped on an error, which no database
holds (runs/027_a0_old_defaults). A stage that has more to route therefore saves its database and its state (NAME.resume.odb and NAME.resume.tcl in the
build folder) and exits with status 75, and scripts/run_stage.sh, which runs every stage, starts
the script again in a new session: after DRT-1231, and before each mend pass after the first.

Both revisions leave out the ECO stage and its route of every net (eco_vt_source in
flow/settings.tcl). That route stalled in B0's run 015 at 563 markers on M6 over banks 2 and 3,
where the stage's slew repair had put its wire repeaters, and from an empty folder in A0's run 022
at 1,535 markers on M6 over the macro row. The threshold swaps start from the first route, and the
slew ECO stage repairs what they leave.

The slew ECO, its route, its mend and its swaps form a round, and slew_rounds (flow/settings.tcl)
sets how many run. A second round (ECO_SLEW_ROUND=2) starts from the first
round's swaps (5_7_vt) and writes 5_8_slew, 5_9_mend and 5_10_vt, from which the finishing stage
then starts. Nets that the first round left alone have no guides in its database, since its route
kept their wires without guides; a net to split gets those of the first round's route, or failing
that of the first route, which hold its wires. A round that changes no net is not routed. B0 runs
two rounds, and so does A0: B0's first round's route and mend loaded 19 pins over the limit by up to
16 ps and left one setup endpoint at -1.5 ps at SS (run 017), which the second round takes (run
018), and A0's first round without the ECO stage left 20 pins over the limit, mostly on nets driven
by registers (run 019).

A net driven by a register gets its corridor buffer a tenth of the way along its route instead of
halfway, and the buffer drives every sink: the register's x1 output stage cannot drive half of a
long route, and the swaps leave registers alone (run 018: three pins of one register's net stayed
up to 327.7 ps after a halfway split). A changed net loses its wires before the global route that
gives it guides, since that route gives none to a net that still has its wires: in run 018 the
three nets of a cell that the setup repair resized were left with neither, went unrouted and were
open in LVS. The stage now stops if a changed net has no guides after the global route, and the
route stage stops on any net with neither wires nor guides.

11.4 Scan
---------

Full scan uses 16 chains, scan_in[15:0] to scan_out[15:0]. No chain mixes clock domains: chain 15
holds the hclk domain and chains 0 to 14 the core domain, stitched by location. No chain ends on a
synchronizer's first stage. ASAP7 scan flip-flops have only an inverted output, so the chains invert.
Clock gates pass the clock while scan_enable is 1. In A0 the chains are stitched by location after
global placement (flow/scan_stitch.tcl) and regrouped by clock gate before the tree (flow/cts.tcl),
each chain keeping its registers.

B0 keeps A0's chains register for register (scan_keep_order in flow/b0/settings.tcl): the B0
floorplan removes the buffers on them with all others, checks that each chain still runs from its
scan input port to its scan output port (the stage stops otherwise, seen to stop on a copy of A0's
layout with one scan input cut), and neither the stitching nor the regrouping runs again. A0's test
patterns therefore serve B0, and every B0 register keeps A0's inputs, so that the sign-off command's
frozen logic item can judge B0 whole. Runs 011 to 018 stitched B0's chains again by location, which
gave 14,619 registers a new scan input; the frozen logic item cannot except that, and stood open on
a 'tool:' row. With the chains kept, that item passed on B0's placed layout (run 021) and on its
final layout at the present RTL (run 029), and the row is gone.

12. Measured figures
====================

The figures below come from the runs named in the last column, whose records are in runs/. Every
timing figure rests on the SRAM's typical-only Liberty view and is an estimate.
A0's layout figures are of the present RTL (run 026_a0_present_rtl, SIGNOFF PASS, repeated by run
028). B0's are of the present RTL too (run 029_b0_present_rtl), whose sign-off run ended in SIGNOFF
FAIL on hold at FF and on the port registers' spread at SS.

=================================  ===============================  =======================
Figure                             Value                            Run
=================================  ===============================  =======================
Cells at synthesis                 45,816 (signoff's count)         026_a0_present_rtl
Cells on the final layout          60,918                           026_a0_present_rtl
Core outline                       599.724 um x 133.920 um          010_threshold_swaps
Utilization, final layout          41.4%                            026_a0_present_rtl
SLVT share, final layout           9.0%                             026_a0_present_rtl
func setup WNS at SS, extracted    +7.8 ps                          026_a0_present_rtl
func hold WNS at FF, extracted     +2.5 ps                          026_a0_present_rtl
Slew, extracted                    no pin over the limit            026_a0_present_rtl
Power, workload run                150.6 mW                         026_a0_present_rtl
Static IR drop                     1.89% (13.2 mV)                  026_a0_present_rtl
B0 cells on the final layout       61,768                           029_b0_present_rtl
B0 utilization, final layout       43.4% (limit 48%)                029_b0_present_rtl
B0 func setup WNS at SS            +6.6 ps                          029_b0_present_rtl
B0 func hold WNS at FF             -1.1 ps (3 endpoints), a miss    029_b0_present_rtl
B0 port registers from the mean    46.6 ps at SS (limit 44.4), miss 029_b0_present_rtl
Gather, 8 tiles, 8 KB shards       see the README                   testbench workload run
Gather, 8 RTL tiles, skew 0 to 8   see the README                   tests/ring
Forward latency, uncontended       8 cycles                         testbench latency check
=================================  ===============================  =======================

SKID_DEPTH is 6. At the top of its range the design has 45,816 cells at synthesis by the sign-off
command's count and 60,918 on the final layout of run 026, of which the clock tree, the hold
buffers and the repair buffers are about 15,000.

13. Protocol models
===================

Two Murphi models check the ring link and the allocator pipeline. They are run by ``make model``
(Debian's rumur, C compiled with -O2 -mcx16), outside continuous integration. Each model must end
within five minutes, so both are cut down to the smallest size at which requests still collide.

13.1 Ring link
--------------

model/murphi/ring_link.m models one link cycle by cycle: a sender with a credit counter that starts
at zero, and a receiver with its skid buffer, the 16-cycle wait and announcement, the credit
flip-flop (write grant or announcement), the hold before START and a three-flit stream for each
gather, so that later flits wait for the next gather. The receiver's allocator may refuse a write
for up to three cycles in a row. Both ends are reset together (entering up to 1 cycle apart and
leaving up to 16 apart), and each end alone. A flit into a full skid buffer, a credit beyond the
depth, a read of an empty entry and a flit out of order are errors. The invariants are that every
credit stands for one free entry and that held flits return no credit, and the link must always
drain. The model runs at SKID_DEPTH 2 with lone resets, and at 4, 5 and 6 without them, because
depth 6 with lone resets runs past five minutes. Headers beyond a sequence number, other links and
the RESET completion code are left out.

13.2 Bank pipeline
------------------

model/murphi/bank_pipeline.m models the allocator and bank pipeline cycle by cycle: four ports, four
banks, round-robin arbiters, every access at its SRAM four edges after its grant and at the
transmit register six edges after, reads allowed only on the registered write count, skid
occupancy, forward reservations with the early free of section 5.4, the forward buffer and its
bypass, and both credit loops. Two accesses to one bank in one cycle, a read that returns anything
but its own write, a forward buffer overflow, a forward stream out of order and a full skid are
errors. Reservations must equal the reads in flight, everything received must be stored at done,
and both directions must complete. To end within five minutes the model uses one-flit halves on a
ring of four (two forwarded flits a direction), tile 0 at base 0, FORWARD_DEPTH 2 or 1, and all
arbiters starting at one pointer, with one run for each pointer. It leaves out resets, load and
drain, next-gather flits, the bank-phase claim of section 5.3 (covered by the cycle model) and the
downstream credit timing.

13.3 Findings and decisions
---------------------------

The models found no case that breaks the rules of this specification. Each rule below was shown to
be needed by a deliberate bug that the model caught (tests/faults/murphi), and each is a testbench
case.

=====================================================  ===========================================================
Rule                                                   What fails without it
=====================================================  ===========================================================
Write grants wait for the end of the announcement      At depth 5 and 6 the first write credit meets the last
                                                       announcement pulse, and one credit is lost.
The wait before the announcement is 16 cycles          With 15, a sender released 16 cycles after its receiver
                                                       loses a credit.
A read is requested only on the registered write       A held flit's forward read and write meet in one bank, the
count                                                  read is granted first and returns stale data.
Every access lands four edges after its grant          A read granted one cycle after a write to the same bank
                                                       meets it at the SRAM.
Forward reservations                                   The forward buffer overflows while the downstream tile
                                                       holds its credits.
No credit for a held flit                              The skid buffer overflows.
=====================================================  ===========================================================

A lone core reset of either end breaks the link, as section 6.2 of the interface states: a reset
receiver announces again to a sender that still counts its old credits, and a reset sender loses
the credits of an announcement that is never repeated. The specification therefore requires both
neighbours to be reset with it.

The writer of the models had to decide the following, and the RTL follows the same choices. A skid
entry that is read into the source register at the edge at which it is written again gives the old
flit. A read sees the SRAM as it was before a write at the same edge. Arbiter pointers are not reset
between gathers. The flip-flops of the core have synchronous reset and follow core_rst_n through a
two-flop synchronizer, so the pins can still carry a flit or a credit pulse in the first two cycles
after core_rst_n falls. The interface states from which edge they read 0.

14. Own checks
==============

The sign-off command does not trace scan chains, simulate in four states, check when the words of a
clock crossing change, or measure the threshold share, the utilization or the pin band. The
project's own checks below cover these, on the final layout where they concern it. ``make signoff``
runs each of them with its fault run after the sign-off command, and fails if any of them fails.
Each fault run plants one defect in a copy and passes only if the check reports that defect.

=====================  ==============================================  ==========================================
Check                  What must hold                                  Fault run
=====================  ==============================================  ==========================================
scan-shift             Every scan flip-flop is on one of the 16        Chain 5 cut, and the scan enable of one
                       chains, and a flush and a pseudo-random         flop on chain 9 tied low
                       pattern shift through each chain at 10 ns
                       (scan_enable and test_mode at 1)
xcheck                 No control output is unknown after either       The reset of tile_out_last removed
                       reset, alone or together, from unknown
                       registers (Icarus), and STATUS reads known
handshake              The register port's request words do not        The handshake before its hold rules
                       change while the request is high or within      (tests/faults/handshake_unheld.patch):
                       3 core_clk cycles after it falls; the           hresetn clears the request words, and
                       completion code and acknowledge stay from       the core reset drops acknowledge and
                       the acknowledge's rise until the request        clears the code
                       falls. Random AHB traffic, command
                       completions and resets of either domain
                       (hresetn at least 2 hclk and 5 core_clk
                       cycles), at core_clk/hclk of 0.8888/2.5,
                       3/2, 1.5/1, 0.888/0.5 and 6/2.95 ns, three
                       seeds each (Icarus, RTL of the register port
                       and the core side of the handshake)
layout-checks          SLVT at most 32% of the cells; utilization      Cells swapped to SLVT, a west ring pin
                       within 3 points of 42%; west and east ring      moved into the northern 20%, cells
                       pins between 5% and 76% of the height; pin      removed below the utilization target
                       sides, macro row, chains and routing layers
=====================  ==============================================  ==========================================

The SDC sets no slew limit on clock paths, so clock-pin slew is left to the sign-off command, which
holds it to 60 ps at the typical corner. The scan shift simulation has no delays, so shift-mode hold
rests on static timing in the shift mode.
