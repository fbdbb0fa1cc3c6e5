#------------------------------------------------------------------------------
# settings.tcl  Floorplan, scan, routing and placement settings
#------------------------------------------------------------------------------

# floorplan
# The A0 core is fixed at RTL freeze from the first full pass, whose global-routed layout had 33,733 um2 of cells,
# taps and macros: 42% of this core at an aspect of 4.48 (specification, section 9.1).
set core_width         599.724
set core_height        133.920
set target_utilization 0.42
set macro_halo         2.0
set end_region         45.0
set tap_distance       25.0
set ring_band          {0.05 0.76}

# scan
set chain_count        16
set hclk_chain         15
# 0: the chains are stitched by location after global placement and regrouped by clock gate before the tree (A0).
# 1: the chains that the start database holds are kept register for register (B0, flow/b0/settings.tcl).
set scan_keep_order    0

# clock tree
# Modes that each round of port-register balancing tries (flow/clock_balance.tcl); B0 adds the branch mode.
set clock_balance_modes {leaves raise}

# routing
# The SRAMs block M1 to M4, so a clock wire on M4 must detour round the macro row. Clock nets therefore run on M5
# to M7, and cross the row on M6.
set signal_layers      M2-M7
set clock_layers       M5-M7
set route_iterations   12
# The routed layout that the threshold swaps (eco_vt.tcl) start from: 5_2_route, the first route. The ECO stage
# (eco.tcl, and its route of every net) is left out of both revisions: from an empty folder its route stalled with
# 1,535 markers on M6 over the macro row (run 022), as B0's did over banks 2 and 3 (run 015). mk/flow.mk keeps its
# rules (5_3_eco, make flow-eco) for comparison only.
set eco_vt_source      5_2_route
# Rounds of the slew ECO (eco_slew.tcl and the route, mend and swaps after it); finish.tcl starts from the last.
# Without the ECO stage one round leaves pins over the limit on nets that its route and mend loaded again (run 019:
# 20 pins, mostly on register-driven nets; run 017 for B0), so a second round follows.
set slew_rounds        2
# Share of nets, by slack, that the global router routes first and on low-resistance layers (with the clock nets).
set critical_nets      10

# placement and repair
set place_density      0.60
# Each forward unit is held to its transmit edge during global placement, between the macro row and the core edge
# and beside its transmit pins, which take the upper half of the ring pin band. Boxes are in um from the core's
# lower left corner.
set forward_regions    {u_ccw_forward {0.0 54.0 48.0 108.0} u_cw_forward {551.7 54.0 599.7 108.0}}
# A register that samples a ring or tile input, or drives such an output, is moved beside its pins when the first
# placement leaves it farther than pin_reach, and lies within pin_limit of them once placed. The 256-bit data
# registers spread up to 85 um from their pins in the second placement (run 007). The allocator's ring valid and credit registers stay at the allocator, since the wire would then fall in the
# one-cycle request and grant loop, whose paths from and to them had 28 to 128 ps of slack in run 006.
set pin_reach          65.0
set pin_limit          90.0
set pin_reach_exempt   {u_allocator.cw_rx_fresh u_allocator.ccw_rx_fresh u_allocator.cw_rx_credit u_allocator.ccw_rx_credit}
# Every register that an SRAM read pin drives, and the cell that drives each SRAM input pin alone, is held beside
# that pin, in the bank's channel, during the second placement. Left free, the placer put bank 4's read register of
# bit 68 west of its mirrored low SRAM, whose pins face east, so that the read net crossed the macro on M6 among the
# wires entering the channel and the route kept an M6 short on it through every mend pass (run 023). After the first
# placement 489 of the 1,792 read registers without a buffer before them stood level with their macro on its far
# side (run 024). The cells stand in sram_read_columns columns sram_read_pitch um apart, from the halo's edge
# inward, each at its pin's height.
set sram_read_columns  2
set sram_read_pitch    2.0
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}
# Slew and capacitance margin (percent) of the repair on global-route parasitics. On run 009's routed layout the
# extracted slew of pins above 250 ps was a median of 1.19 and a 90th percentile of 1.36 times the global-route
# estimate, and a 25% margin at global route would have caught 223 of the 251 pins that the route left over 320 ps.
set route_slew_margin  25
# Setup margin (ps) of the repair on global-route parasitics, which read run 009 78 ps better than extraction
set route_setup_margin 20
