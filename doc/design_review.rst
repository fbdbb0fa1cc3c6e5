..
   ---------------------------------------------------------------------------
   design_review.rst  Findings of the plan reviews and their cover
   ---------------------------------------------------------------------------

=====================================
Ventspils-AGE Design Review Findings
=====================================

1. Findings
===========

The plan was reviewed against the requirements before design work began, and again after the
specification was written. Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are runs (+test=NAME) of the
testbench tb/ventspils_age_tb.sv unless another file is named.

1.1 First review
----------------

The first review found the faults below in the plan.

====  =========  ============================================  ================================================  ============================================
ID    Severity   Failing case                                  Fix                                               Cover
====  =========  ============================================  ================================================  ============================================
R1    Serious    All four streams in one bank phase lose two   CCW halves rotated by four banks, and the         model/ring_timing.py --check (all orders,
                 grants every 9 cycles, so the 8 KB gather     read-grant to neighbour write-grant loop fixed    skews 0 to 8, depths 4 to 6); workload run;
                 ends near 1,010 cycles                        at 7 cycles                                       tests/ring (eight RTL tiles, skews 0 to 8,
                                                                                                                 SKID_DEPTH 4 and 6)
R2    Serious    Shard loaded at a stale tile index or size,   LOAD captures the configuration and opens         change run (two gathers with another tile,
                 and a new load overwrites undrained data      tile_in for one shard; the phases IDLE, LOADED    base and size; LOAD and register writes
                                                               and GATHERED enforce the order                    during a drain)
R3    Serious    Status reads just after START return the old  Four-phase request and acknowledge, BUSY set by   registers run (status reads right after
                 gather, and a lone reset makes a spurious     the COMMAND write, each reset clearing only its   START, START in core reset); core_reset and
                 start                                         own side                                          host_reset runs
R4    Serious    First AHB transfer after hresetn lost         hresetn is the hclk domain's synchronous reset,   host_reset run (write and read in the first
                                                               timed as an AHB input                             cycle after hresetn rises)
R5    Serious    First credit announcement lost when the       Announcement 16 cycles after reset; the core      Murphi ring_link model; backpressure run
                 sender leaves reset late; a lone core reset   reset is one chip-wide net; a lone reset is       (neighbours leave reset 12 cycles after the
                 leaves old credits                            outside the protocol                              block)
R6    Serious    A credit on the skid read makes a 5-cycle     Credit flip-flop set from the registered write    sizes run (every credit 2 cycles after its
                 round trip                                    grant                                             flit); workload run; tests/ring at
                                                                                                                 SKID_DEPTH 4 and 6
R7    Serious    A ring size below 8 has no path round the     Ring size is the number of tiles on the physical  sizes run (ring sizes 2 and 3); workload run
                 ring                                          ring; out-of-range values get an AHB ERROR        (8); registers run (out-of-range values)
R8    Serious    The trial outline formula left out taps and   Core = (cell area x 1.3 + taps + macros) / 0.42   scripts/check_floorplan.tcl on the placed
                 growth                                                                                          layout (run 001)
R9    Minor      Stock straps drop 3.8% at a 50 um feed pitch  Straps on M7 and M8, feed points at most 40 um    signoff ir in run 004 (1.91% static drop)
                                                               apart
R10   Minor      The ring valid and credit paths have 392 ps,  LVT drivers, M6 and M7, flip-flops on the         placed timing of the port paths (run 001);
                 not 470                                       allocator's west and east sides; port registers   signed-off timing of runs 004 and 005, where
                                                               beside their pins, except the allocator's four    the port inputs missed setup by up to 152 ps;
                                                               ring registers, whose other side is the           run 007, whose worst paths are the bank
                                                               one-cycle grant loop (specification 9.2); port    return, behind a late clock branch (open)
                                                               registers balanced to the mean clock arrival
                                                               (11.1)
R11   Minor      Cell count compared before buffering          Size compared as placed cells without taps and    runs/ table (run 001)
                                                               fill
====  =========  ============================================  ================================================  ============================================

1.2 Second review
-----------------

The second review worked cases through the specification draft. Each case held for the plan and was
fixed in the specification before the RTL was written.

====  =========  ============================================  ================================================  ============================================
ID    Severity   Failing case                                  Fix                                               Cover
====  =========  ============================================  ================================================  ============================================
S1    Serious    A neighbour that starts early overwrites      Ring flits wait in the skid buffer, with no       early run (neighbours start during the drain
                 undrained data or meets a load; done counts   credit, until START is accepted; START completes  and while the block is loaded; START 100
                 only receives, so a drain can meet ring       only when both forward streams have sent their    cycles after the neighbours)
                 traffic of a late neighbour                   last flit
S2    Serious    The shared bank map puts two flits in one     One 128-row region per direction, each with its   sizes run (offset4, small8 and wrap cases);
                 row when BASE or the half is not a multiple   own region index                                  model/make_vectors.py (one-to-one check)
                 of eight flits
S3    Serious    A lone hresetn lets LOAD take an old          The core answers a request still unanswered       core_reset and host_reset runs (each reset
                 acknowledge; a lone core reset restarts a     across its reset with RESET, and keeps an answer  alone mid-gather, then a full gather);
                 half-done LOAD that never ends                given before it until the request falls; the      crossing run (reset at every point of the
                                                               hclk side refuses commands until the core is      START crossing); handshake run and make
                                                               idle and the acknowledge is low                   handshake (resets across answers)
S4    Serious    A 9-cycle forward latency makes an 8-cycle    Forward latency fixed at exactly 8 cycles;        sizes run (every forward exactly 8 cycles);
                 loop and a repeating slip, ending near 1,014  gather time measured on eight connected RTL       FIGURE forward_latency_cycles 8; tests/ring
                 cycles                                        tiles
====  =========  ============================================  ================================================  ============================================

1.3 Findings of the models and tests
------------------------------------

The cycle model, the Murphi models and the testbench found the cases below after the reviews. Each
is listed with its fix, or as an open weakness.

====  =========  ============================================  ================================================  ============================================
ID    Severity   Failing case                                  Fix or reason for none                            Cover
====  =========  ============================================  ================================================  ============================================
M1    Serious    At SKID_DEPTH 4 some start skews lock the     The read request counts the sent pulse of the     model/ring_timing.py --check;
                 streams into 8 flits every 9 cycles when a    current cycle as freed (early free)               model/test_model.py; tests/ring at
                 reservation is freed only through the                                                           SKID_DEPTH 4
                 registered count (1,021 cycles)
M2    Minor      The pins can carry a flit or a credit in the  Stated in the interface: outputs read 0 from the  core_reset run (ports quiet in reset)
                 first two cycles after core_rst_n falls       third edge at which core_rst_n is sampled low
M3    Minor      A command written just after DONE got an      BUSY holds until the acknowledge is low and the   registers run (START in the first cycle
                 ERROR while the acknowledge was still         core is idle again                                after DONE)
                 returning
M4    Minor      Five arbiter mutants survived the bench (the  The interface states the bank order (section      grant replay in every run; backpressure run
                 order of one port pair in one bank, the       3.4): the first requester in the bank's rotation  (12 forced gathers, 96 bank, winner and
                 update enable forced on, one flag's reset     is granted and then goes last. The testbench      loser cases); mutants check (30 of 30 and 18
                 lost), and one that inverts the region        replays the order on every gather that it         of 20 caught)
                 condition of the CW read stream's next        follows from a core reset and checks the cycle
                 origin during a drain                         of each credit pulse and forward flit, and
                                                               forces each port to win against each other port
                                                               in every bank. Two mutants are still not caught,
                                                               because no port shows them. The next-origin
                                                               mutant changes only the origin bits of the drain
                                                               tags, which the forward port never sends. The
                                                               lost reset of bank 3's flag between CW write and
                                                               CCW read would matter only if a CCW read met a
                                                               CW write there before any grant since reset, but
                                                               a CCW read only reads rows that were written
                                                               through that bank after the reset
M5    Minor      Writes with bits above a register's field (a  The interface states that a write keeps the       registers run (RING_SIZE, TILE_INDEX,
                 TILE_INDEX of 8, a BASE of 1,024) are not     field's bits, drops those above it and judges     SHARD_FLITS, BASE and COMMAND written with
                 tested                                        the range on the field alone (section 5.1)        bits above the field, then read back, or
                                                                                                                 refused where the field is out of range)
M6    Minor      Three status registers in ahb_registers were  Declarations moved ahead of the first use, with   make xcheck (Icarus compiles the RTL)
                 used before their declaration, which Icarus   no change of logic
                 refuses
M7    Minor      If hresetn is first asserted after            The specification requires hresetn before the     make xcheck runs both resets from power-on;
                 core_rst_n is released at power-on, the core  core reset is released at power-on. The core      the other order is not tested
                 samples an unknown request and can run a      side is not made robust to it
                 command that was never written
M8    Serious    The port valids reached the enables of the    Each such clock gate is enabled from registers    run 003_first_full_pass (paths); bench
                 skid and load-buffer clock gates, which are   alone (write pointer and occupied flag, or        backpressure, early and workload runs;
                 clocked a gated branch ahead of their         tile_in_ready); a free entry captures the pins    tests/ring; mutants
                 registers: the two worst paths at global      in idle cycles
                 route missed by 107 and 109 ps, and delaying
                 the gates pushed the skid registers 100 ps
                 past the mean clock arrival
====  =========  ============================================  ================================================  ============================================
