..
   ---------------------------------------------------------------------------
   interface.rst  Ports, registers and protocols of Ventspils-AGE
   ---------------------------------------------------------------------------

===========================================
Ventspils-AGE Interface
===========================================

Ventspils-AGE is seen from outside through six interfaces: two ring receive ports, two ring forward
ports, the 256-bit tile stream and a 32-bit AHB-Lite register port. This document states what is
observable at the pins, cycle by cycle where it matters, so that the block can be verified from it
alone. Internal structure is described in the specification.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Directions are seen from the block. The clock column gives the
clock to which each port is timed.

=========================  =====  =====  ==========  ==============================================
Port                       Dir    Width  Clock       Function
=========================  =====  =====  ==========  ==============================================
core_clk                   in     1      --          Core clock, 1.125 GHz (888.8 ps)
core_rst_n                 in     1      async       Core reset, active low
hclk                       in     1      --          AHB clock, 400 MHz
hresetn                    in     1      hclk        AHB reset, active low, released synchronously
ring_cw_rx_valid           in     1      core_clk    Clockwise flit valid from the west neighbour
ring_cw_rx_header          in     32     core_clk    Clockwise flit header
ring_cw_rx_data            in     256    core_clk    Clockwise flit data
ring_cw_rx_credit          out    1      core_clk    Credit pulse to the west neighbour
ring_ccw_rx_valid          in     1      core_clk    Counterclockwise flit valid from the east neighbour
ring_ccw_rx_header         in     32     core_clk    Counterclockwise flit header
ring_ccw_rx_data           in     256    core_clk    Counterclockwise flit data
ring_ccw_rx_credit         out    1      core_clk    Credit pulse to the east neighbour
ring_cw_tx_valid           out    1      core_clk    Clockwise flit valid to the east neighbour
ring_cw_tx_header          out    32     core_clk    Clockwise flit header
ring_cw_tx_data            out    256    core_clk    Clockwise flit data
ring_cw_tx_credit          in     1      core_clk    Credit pulse from the east neighbour
ring_ccw_tx_valid          out    1      core_clk    Counterclockwise flit valid to the west neighbour
ring_ccw_tx_header         out    32     core_clk    Counterclockwise flit header
ring_ccw_tx_data           out    256    core_clk    Counterclockwise flit data
ring_ccw_tx_credit         in     1      core_clk    Credit pulse from the west neighbour
tile_in_valid              in     1      core_clk    Load data valid
tile_in_ready              out    1      core_clk    Load data accepted
tile_in_data               in     256    core_clk    Load data
tile_out_valid             out    1      core_clk    Drain data valid
tile_out_ready             in     1      core_clk    Drain data accepted
tile_out_data              out    256    core_clk    Drain data
tile_out_last              out    1      core_clk    Last flit of the drain
ahb_sel                    in     1      hclk        HSEL
ahb_addr                   in     8      hclk        HADDR[7:0]
ahb_trans                  in     2      hclk        HTRANS
ahb_write                  in     1      hclk        HWRITE
ahb_size                   in     3      hclk        HSIZE
ahb_wdata                  in     32     hclk        HWDATA
ahb_ready                  in     1      hclk        HREADY (bus ready)
ahb_readyout               out    1      hclk        HREADYOUT
ahb_rdata                  out    32     hclk        HRDATA
ahb_resp                   out    1      hclk        HRESP (1 = ERROR)
done                       out    1      hclk        Command complete (STATUS.DONE)
scan_enable                in     1      test        Scan shift enable
test_mode                  in     1      test        Test mode (reset and clock-gate control)
scan_in                    in     16     test        Scan chain inputs
scan_out                   out    16     test        Scan chain outputs
=========================  =====  =====  ==========  ==============================================

In functional operation scan_enable and test_mode must be held at 0.

1.2 Parameters
--------------

The block has two build parameters. They can be read back in the PARAMS register.

==============  =======  ========  ==============================================
Parameter       Range    Default   Function
==============  =======  ========  ==============================================
SKID_DEPTH      4 to 6   see 5.1   Entries in each receive skid buffer
FORWARD_DEPTH   8        8         Entries in each forward buffer
==============  =======  ========  ==============================================

2. Operation
============

2.1 A gather
------------

A gather is run as three commands written to the COMMAND register, each of which completes before
the next is accepted.

1. LOAD captures the configuration (RING_SIZE, TILE_INDEX, SHARD_FLITS, BASE) into the core and opens
   tile_in for exactly SHARD_FLITS flits. It completes when all of them are stored.
2. START sends the first half of the shard clockwise and the second half counterclockwise, receives
   the other tiles' halves and forwards them. It completes when every half has been received and
   stored and every flit that this tile must forward has left its forward port.
3. DRAIN streams the gathered tensor out of tile_out in tensor order. It completes when the last flit
   has been accepted on tile_out.

Every tile on the ring must run LOAD and START with the same RING_SIZE, SHARD_FLITS and BASE and its
own TILE_INDEX. Tiles need not start together (section 4.5).

2.2 Shards, halves and the tensor
---------------------------------

A shard has S = SHARD_FLITS flits of 256 bits (S even, 2 to 256, so 8 KB at most). Its first half
(H = S/2 flits) travels clockwise and its second half counterclockwise. With N = RING_SIZE tiles the
gathered tensor has N x S flits. Tensor flit number k belongs to tile k / S, and within that tile's
shard to flit j = k mod S. The drain delivers the tensor in this order, and tile_in delivers the shard
in flit order j = 0 to S-1.

3. Ring ports
=============

3.1 Flits and credits
---------------------

A flit is transferred in every cycle in which ring_*_tx_valid is 1. There is no ready signal: a
sender may only send while it holds a credit. A credit is a one-cycle pulse on ring_*_rx_credit and
frees one entry of the receiver's skid buffer. Each pulse is worth exactly one flit.

* A sender's credit count is 0 after core reset. It counts one up for each credit pulse and one down
  for each flit sent.
* A receiver announces its free entries after core reset as SKID_DEPTH pulses in consecutive cycles,
  the first in the cycle after the 16th core_clk edge that follows the last edge that applies the
  reset (the 18th edge at which core_rst_n is sampled high in functional mode). A sender that leaves
  reset up to 16 cycles later still sees all of them, and the two ends' depths need not match. Ring
  writes can be granted from the cycle of the last announcement pulse on.
* After the announcement, a credit pulse is given in the cycle after the flit's write to the bank
  is granted. Uncontended, a flit valid on the receive pins in cycle 0 gives its credit pulse in
  cycle 2, and the credit round trip is 4 cycles, so four entries sustain one flit per cycle.
* While the core is in reset, rx_credit and tx_valid are 0, received flits are ignored and credit
  pulses are ignored. The core's reset follows core_rst_n through two flip-flops, so it holds from
  the third core_clk edge at which core_rst_n is sampled low to the third edge at which it is sampled
  high again. A flit or credit pulse can still be on the pins in the cycles before that.

3.2 Header
----------

Each flit carries a 32-bit header, made by the forward port and checked by the receive port.

=========  ============  ==========================================================
Bits       Field         Value
=========  ============  ==========================================================
[7:0]      index         Flit number within its half (0 to H-1)
[10:8]     origin        Tile whose shard the half belongs to
[11]       direction     0 clockwise, 1 counterclockwise
[31:12]    reserved      0 when sent, not checked
=========  ============  ==========================================================

A received flit whose index, origin or direction differs from the one expected at that position of
the stream is still stored, and the START command completes with code HEADER.

3.3 Forward stream
------------------

Tile t sends on the clockwise port its own first half (origin t), then the halves it received
clockwise, of origins t-1, t-2, ... down to t-(N-2) (modulo N), each H flits in index order. The
counterclockwise port carries the own second half, then the halves of origins t+1 to t+(N-2).
Each direction carries (N-1) x H flits, and receives (N-1) x H flits, of origins t-1 to t-(N-1)
clockwise and t+1 to t+(N-1) counterclockwise.

With no contention and a credit held, a flit that is valid on a receive pin in cycle 0 is valid on
the forward pin of the same direction in cycle 8. This latency is exactly 8 cycles, never 9, because
it sets the phase of the bank accesses between neighbours (specification, section 5).

3.4 Bank arbitration
--------------------

A gather moves its flits through eight banks, each of which takes one access per cycle. Four streams
request the banks: CW write (the flits of the CW receive port), CW read (those of the CW forward
port), CCW write and CCW read. Where streams meet in a bank, the bank's order below decides which
flit moves in that cycle. The other streams request the same bank again in the next cycle, and
each stream keeps its own flit order.

Each stream has (N-1) x H positions, counted from 0 in the order of section 3.3. The flit at
position k lies in bank (BASE + o x H + i + 4d) mod 8, where o is its origin, i its index and d is 0
for the CW and 1 for the CCW streams. With cycle s the cycle in which the core accepts START, the
streams request their next position in the cycles listed below.

==========  ========================================================================================
Stream      Requests from cycle s+1, in every cycle in which
==========  ========================================================================================
Write       a received flit waits. A flit valid on the receive pins in cycle a waits from cycle a+1
            until its write is granted, and flits are written in the order of arrival.
Read        its position k is below H + w, where w counts the writes of the same direction granted
            in earlier cycles, and fewer than FORWARD_DEPTH of its reads are outstanding. A read is
            outstanding from its grant until its flit is valid on the forward pins, and a flit on
            the pins in the current cycle no longer counts.
==========  ========================================================================================

Each bank keeps its own rotation of the four streams. Of the streams that request the bank in a
cycle, the one first in the rotation is granted, and from the next cycle the rotation starts with
the stream after the granted one, which becomes last. A bank that no stream requests keeps its
rotation. The rotations after each grant are listed below.

==========  ==================================================
Granted     Rotation from the next cycle
==========  ==================================================
CW write    CW read, CCW write, CCW read, CW write
CW read     CCW write, CCW read, CW write, CW read
CCW write   CCW read, CW write, CW read, CCW write
CCW read    CW write, CW read, CCW write, CCW read
==========  ==================================================

A core reset sets every rotation to CW write, CW read, CCW write, CCW read. No command resets them,
so a LOAD leaves each bank that it wrote with CW read first, and a DRAIN each bank that it read with
CCW write first. Note that the reset order can be seen at the ports only where the two write streams
meet in a bank that the LOAD did not write, because a read only reads a row that was written through
the same bank since the reset.

A write granted in cycle g gives its credit pulse in cycle g+1. A read granted in cycle g hands its
flit to the forward port in cycle g+5. The forward port sends its oldest flit in each cycle in which
it holds one and a credit, and that flit is valid on the forward pins in the next cycle. A credit
pulse in cycle n is counted from cycle n+1. The first CW read is granted in cycle s+1, because the
LOAD left its bank with CW read first, so the first CW forward flit is valid in cycle s+7 when the
port holds a credit.

4. Tile stream
==============

4.1 Load
--------

tile_in is a valid/ready interface: a flit is transferred in each cycle in which tile_in_valid and
tile_in_ready are both 1. tile_in_ready is 0 except between an accepted LOAD and the last of its S
flits, and it is driven from a flip-flop. The block accepts exactly S flits for one LOAD.
tile_in_data may change freely while tile_in_valid is 0.

4.2 Drain
---------

tile_out is a valid/ready interface driven from flip-flops: tile_out_valid, tile_out_data and
tile_out_last hold while tile_out_valid is 1 and tile_out_ready is 0. After DRAIN the block sends
N x S flits in tensor order, one per cycle while tile_out_ready is 1, and marks the last with
tile_out_last. tile_out_valid is 0 at every other time.

4.3 Ring flits that arrive early
--------------------------------

A neighbour may start its gather before this tile. Its flits then wait in the skid buffer, with no
credit returned, until this tile's START is accepted. So at most SKID_DEPTH flits arrive early, and
they never meet a load or a drain in the banks. Flits beyond (N-1) x H in a direction are held for
the next gather in the same way.

4.4 Completion
--------------

START completes only when both receive streams are stored and the last flit of both forward streams
has been sent. A tile that starts late therefore finishes late, and so do its neighbours, which wait
for its flits.

4.5 Start skew
--------------

The gather time target (1,000 cycles for eight tiles and 8 KB shards) holds for start skews of up to
8 cycles between neighbours. Larger skews are correct but slower.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide and word aligned. Only word accesses are allowed. Bits outside the
fields listed read 0.

=======  ============  ======  ===========  ===========================================================
Offset   Name          Access  Reset        Fields
=======  ============  ======  ===========  ===========================================================
0x00     ID            RO      0x56414745   Block identifier
0x04     RING_SIZE     RW      8            [3:0] tiles on the ring, 2 to 8
0x08     TILE_INDEX    RW      0            [2:0] this tile's position on the ring
0x0C     SHARD_FLITS   RW      256          [8:0] flits per shard, even, 2 to 256
0x10     BASE          RW      0            [9:0] first flit of the tensor in each bank region
0x14     COMMAND       WO      --           [1:0] 1 LOAD, 2 START, 3 DRAIN; reads 0
0x18     STATUS        RO      0            [0] BUSY, [1] DONE, [4:2] CODE, [5] CORE_READY, [7:6] LAST_COMMAND
0x1C     PARAMS        RO      --           [3:0] SKID_DEPTH, [7:4] FORWARD_DEPTH
=======  ============  ======  ===========  ===========================================================

A write keeps only the bits of the register's field and drops every bit above it, and the range
checks of section 5.3 read the field alone. A TILE_INDEX of 8 is therefore written as 0, a BASE of
1,024 as 0 and a SHARD_FLITS of 0x208 as 8, each with an OKAY response, while a RING_SIZE of 0x10 is
refused because its field holds 0. COMMAND takes its code from bits [1:0], so a write of 0x6 is a
START and one of 0x4 is refused as code 0.

The STATUS fields have these meanings.

=============  ====================================================================================
Field          Meaning
=============  ====================================================================================
BUSY           A command has been accepted and has not completed. Set by the COMMAND write itself.
DONE           The last command has completed. Cleared by the next accepted COMMAND write.
CODE           Completion code of the last command (table below). Valid while DONE is 1.
CORE_READY     The core is out of reset and idle. It can read 1 while BUSY is 1.
LAST_COMMAND   The command that CODE belongs to. Valid while DONE is 1.
=============  ====================================================================================

The done pin follows STATUS.DONE.

The completion codes are listed below.

=====  ========  ==========================================================================
Code   Name      Meaning
=====  ========  ==========================================================================
0      OK        The command was carried out.
1      SEQUENCE  The command is not allowed in the core's phase and was not carried out.
2      RESET     The core was reset while the command was pending. Any gather was lost.
3      HEADER    START finished, but a received header was not the one expected.
=====  ========  ==========================================================================

5.2 Command sequence
--------------------

The core keeps a phase that decides which command it carries out. A command in any other phase
completes at once with code SEQUENCE and changes nothing.

==========  =========  ==========
Phase       Command    Next phase
==========  =========  ==========
IDLE        LOAD       LOADED
LOADED      START      GATHERED
GATHERED    DRAIN      IDLE
==========  =========  ==========

A core reset returns the phase to IDLE.

5.3 AHB responses
-----------------

Every transfer completes with zero wait states and an OKAY response, except those below, which get
the two-cycle ERROR response (ahb_readyout 0 with ahb_resp 1, then ahb_readyout 1 with ahb_resp 1)
and have no effect.

* An address that is not in the map, or not word aligned, or ahb_size other than 3'b010.
* A write to ID, STATUS or PARAMS.
* A write of an out-of-range value to RING_SIZE, TILE_INDEX, SHARD_FLITS or BASE (an odd or zero
  SHARD_FLITS, or one over 256, counts as out of range).
* A write to RING_SIZE, TILE_INDEX, SHARD_FLITS or BASE while BUSY is 1.
* A COMMAND write while BUSY is 1, while CORE_READY is 0, with a code of 0, or with LOAD when
  TILE_INDEX is not below RING_SIZE.

Reads of COMMAND return 0. IDLE and BUSY transfers, and transfers with ahb_sel 0, get a zero-wait
OKAY.

6. Resets
=========

6.1 Reset lengths
-----------------

Each reset input may be asserted at any time, alone or with the other, and must be held for at
least the length below.

=============  ======================  ==========================================================
Reset          Minimum length          What it must cover
=============  ======================  ==========================================================
core_rst_n     4 core_clk cycles       Two synchronizer stages and one clock edge of reset
hresetn        2 hclk cycles and       One clock edge of reset, and the core's answer to a request
               5 core_clk cycles       that the reset drops (specification, section 6.3)
=============  ======================  ==========================================================

6.2 Core reset alone
--------------------

core_rst_n clears the core: the phase returns to IDLE, any load, gather or drain is lost, the skid
and forward buffers are emptied and the credit counts return to 0. While it is asserted no ring,
load or drain transfer is accepted or offered (ring_*_tx_valid, ring_*_rx_credit, tile_in_ready and
tile_out_valid are 0). After it, the credit announcement follows (section 3.1).

A command that is pending and unanswered when the core leaves reset is not carried out: it
completes with code RESET. A command that the core had answered before the reset completes with
that answer. CORE_READY falls within 4 core_clk and 2 hclk cycles of core_rst_n falling. A COMMAND
accepted before that completes with RESET, or is carried out if its request reaches the core after
the reset has ended.

The ring's core reset is one chip-wide net, so both ends of every link are reset together. A core
reset of one tile alone is outside the ring protocol: its neighbours keep credits from before it and
must be reset too before the next gather.

6.3 AHB reset alone
-------------------

hresetn clears the register port: registers return to their reset values, BUSY and DONE are 0 and
no command is pending. The core is not affected: a load, gather or drain in progress runs to its
end, and its completion is discarded. A command written just before hresetn may or may not be
carried out, and its completion is discarded either way. COMMAND writes get an ERROR response until
the core is idle again (CORE_READY). The first transfer after hresetn rises is accepted normally:
its address phase may fall in the first hclk cycle with hresetn at 1. CORE_READY reads 0 until the
second hclk edge with hresetn at 1, so a COMMAND as the first transfer gets an ERROR response even
when the core is idle.

7. Contention and ordering
==========================

Where requests meet on one resource, the outcome is as listed below.

==================================================  ===============================================================
Case                                                Outcome
==================================================  ===============================================================
Two ports on one bank in one cycle                  The port first in the bank's rotation is granted (section 3.4),
                                                    and the other requests again in the next cycle. The order
                                                    within each port is kept.
Forward read of a flit and its write                The read is granted in a later cycle than the write and returns
                                                    the written data.
START while a command is in progress                ERROR response, no effect.
START while the core is in reset                    ERROR response, no effect.
START before LOAD, or LOAD before the drain         Completes with SEQUENCE, no effect.
LOAD or DRAIN during a gather                       ERROR response (BUSY), no effect.
Register write during a gather                      ERROR response (BUSY), no effect. The core's captured
                                                    configuration is never changed outside LOAD.
Ring flits during load, drain or before START       Held in the skid buffer with no credit returned (section 4.3).
Credit pulse in the same cycle as a core reset      Ignored. Credits are counted only out of reset.
Credit pulses across a reset of both ends           Counts restart at 0, then the announcement refills them.
tile_out_ready while tile_out_valid is 0            No effect.
==================================================  ===============================================================
