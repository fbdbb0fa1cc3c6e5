..
   ---------------------------------------------------------------------------
   design_review.rst  Findings of the plan reviews and their cover
   ---------------------------------------------------------------------------

=========================================
Ventspils-AGE Design Review Findings
=========================================

1. Findings
===========

The plan was reviewed against the requirements before design work began, and again after the
specification was written. Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are testbench runs (+test=NAME) of
tb/ventspils_age_tb.sv unless another file is named.

1.1 First review
----------------

The first review found the faults below in the plan.

=====  =========  ====================================================  ==========================================================  =====================================================
ID     Severity   Failing case                                          Fix                                                         Cover
=====  =========  ====================================================  ==========================================================  =====================================================
R1     Serious    All four streams in one bank phase lose two grants    CCW halves rotated by four banks; read-grant to             model/ring_timing.py (all orders, skews 0 to 8,
                  every 9 cycles: 8 KB gather near 1,010 cycles         neighbour write-grant loop fixed at 7 cycles                depths 4 and 6); workload run; tests/ring (eight
                                                                                                                                    RTL tiles, skews 0 to 8, SKID_DEPTH 4 and 6)
R2     Serious    Shard loaded at a stale tile index or size; a new     LOAD captures the configuration and opens tile_in for one   change run (two gathers with other tile, base and
                  load overwrites undrained data                        shard; phases IDLE, LOADED, GATHERED enforce the order      size; LOAD during a drain)
R3     Serious    Status reads just after START return the old gather;  Four-phase request and acknowledge, BUSY set by the         ahb run (status reads right after START);
                  a lone reset makes a spurious start                   COMMAND write, each reset clears only its own side          reset runs (each reset alone; START in core reset)
R4     Serious    First AHB transfer after hresetn lost                 hresetn is the hclk domain's synchronous reset, timed as    reset runs (write and read in the first cycle after
                                                                        an AHB input                                                hresetn rises)
R5     Serious    First credit announcement lost when the sender        Announcement starts 16 cycles after reset; core reset is    Murphi ring_link model; reset runs with release skew
                  leaves reset late; lone core reset leaves old credits one chip-wide net; lone reset is outside the protocol        between the block and its neighbour models
R6     Serious    Credit on the skid read makes a 5-cycle round trip    Credit flip-flop set from the registered write grant        workload run; tests/ring at SKID_DEPTH 4 and 6
R7     Serious    Ring size below 8 has no path round the ring          Ring size is the number of tiles on the physical ring;      ring run (sizes 2, 3 and 8); ahb run (out-of-range
                                                                        out-of-range values get an AHB ERROR                        value)
R8     Serious    Trial outline formula left out taps and growth        Core = (cell area x 1.3 + taps + macros) / 0.42             scripts/check_floorplan on the placed layout
R9     Minor      Stock straps drop 3.8% at 50 um feed pitch            Straps on M7 and M8, feed points at most 40 um apart        signoff ir (full run)
R10    Minor      Ring valid and credit paths have 392 ps, not 470      LVT drivers, M6 and M7, flip-flops on the allocator's       placed and signed-off port paths
                                                                        west and east sides
R11    Minor      Cell count compared before buffering                  Size compared as placed cells without taps and fill         runs/ table (trial placement count)
=====  =========  ====================================================  ==========================================================  =====================================================

1.2 Second review
-----------------

The second review worked cases through the specification draft. Each case held for the plan and was
fixed in the specification before the RTL was written.

=====  =========  ====================================================  ==========================================================  =====================================================
ID     Severity   Failing case                                          Fix                                                         Cover
=====  =========  ====================================================  ==========================================================  =====================================================
S1     Serious    A neighbour that starts early overwrites undrained    Ring flits are held in the skid buffer, with no credit,     early run (neighbours start while the block is
                  data or meets a load; done counts only receives, so   until START is accepted; START completes only when both     loaded or draining); late run (START 100 cycles after
                  a late neighbour's drain meets ring traffic           forward streams have sent their last flit                   the neighbours)
S2     Serious    Shared bank map puts two flits in one row when BASE   One 128-row region per direction, each with its own         offset4 and small8 cases in the ring run
                  or the half is not a multiple of eight flits          region index                                                
S3     Serious    A lone hresetn lets LOAD take an old acknowledge; a   Core answers a request pending across its reset with        reset runs (each reset alone mid-gather, then a full
                  lone core reset restarts a half-done LOAD forever     RESET; hclk refuses commands until the core is idle and     gather); reset sweep over the START crossing
                                                                        the acknowledge is low                                      
S4     Serious    A 9-cycle forward latency makes an 8-cycle loop and   Forward latency fixed at exactly 8 cycles; gather time      latency run (FIGURE forward_latency_cycles 8);
                  a repeating slip, ending near 1,014 cycles            measured on eight connected RTL tiles                       tests/ring
=====  =========  ====================================================  ==========================================================  =====================================================
