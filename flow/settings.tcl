#------------------------------------------------------------------------------
# settings.tcl  Floorplan, scan, routing and placement settings
#------------------------------------------------------------------------------

# floorplan
set target_utilization 0.42
set target_aspect      4.5
set growth             1.3
set macro_halo         2.0
set end_region         45.0
set tap_distance       25.0
set ring_band          {0.05 0.76}

# scan
set chain_count        16
set hclk_chain         15

# routing
set signal_layers      M2-M7
set clock_layers       M4-M7

# placement and repair
set place_density      0.60
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}
