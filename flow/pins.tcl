#------------------------------------------------------------------------------
# pins.tcl  Port placement by edge and interface
#------------------------------------------------------------------------------

set pin_depth 0.240
set pin_pitch 0.192

proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins on one edge, in order, from start to end at an even spacing; each is put on the nearest track of its layer.
proc place_row {edge names layer start end} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0.0 $along];   set size [list $::pin_depth $::layer_width($layer)] }
      east  { set location [list $::die_width $along]; set size [list $::pin_depth $::layer_width($layer)] }
      south { set location [list $along 0.0];   set size [list $::layer_width($layer) $::pin_depth] }
      north { set location [list $along $::die_height]; set size [list $::layer_width($layer) $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set tech [[ord::get_db] getTech]
foreach layer {M4 M5 M6} {
  set layer_width($layer) [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
}

#------------------------------------------------------------------------------
# West and east: ring ports
#------------------------------------------------------------------------------

# West and east pins stay between 5% and 76% of this height, so they also fit the southern 80% of an edge 4% lower.
# The band is narrowed by one pin pitch at each end, so that snapping to a track can't take a pin out of it.
set band_low  [expr {[lindex $ring_band 0] * $die_height + $pin_pitch}]
set band_high [expr {[lindex $ring_band 1] * $die_height - $pin_pitch}]

# Valid and credit run about 300 um to the allocator, so they sit at the south end of the band, nearest the south
# strip, on M6.
set control_top [expr {$band_low + 8 * $pin_pitch}]

foreach {edge receive forward} {west ring_cw_rx ring_ccw_tx  east ring_ccw_rx ring_cw_tx} {
  set control [list ${receive}_valid ${receive}_credit ${forward}_valid ${forward}_credit]
  set data    [ports ${receive}_header* ${receive}_data* ${forward}_header* ${forward}_data*]
  place_row $edge $control M6 $band_low $control_top
  place_row $edge $data    M4 [expr {$control_top + 4 * $pin_pitch}] $band_high
}

#------------------------------------------------------------------------------
# North: tile stream
#------------------------------------------------------------------------------

set tile_in  [concat tile_in_valid tile_in_ready [ports tile_in_data*]]
set tile_out [concat [ports tile_out_data*] tile_out_last tile_out_ready tile_out_valid]
set tile_in_start [expr {$margin + 2.0}]
set tile_out_end  [expr {$die_width - $margin - 2.0}]
place_row north $tile_in  M5 $tile_in_start [expr {$tile_in_start + ([llength $tile_in] - 1) * $pin_pitch}]
place_row north $tile_out M5 [expr {$tile_out_end - ([llength $tile_out] - 1) * $pin_pitch}] $tile_out_end

#------------------------------------------------------------------------------
# South: register port, clocks, scan and done
#------------------------------------------------------------------------------

# core_clk takes the centre, and the clocks and reset get empty tracks on either side.
set scan {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set south_west [list {*}[ports ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready] \
                     {*}[ports ahb_readyout ahb_resp ahb_rdata*] hresetn {} {} {} hclk {} {} {}]
set south_east [list {} {} core_rst_n {} {} scan_enable test_mode {*}$scan done]
set centre     [expr {$die_width / 2}]
set west_start [expr {$centre - [llength $south_west] * $pin_pitch}]

set index 0
foreach name $south_west {
  set x [expr {$west_start + $index * $pin_pitch}]
  if {$name ne ""} { place_row south [list $name] M5 $x $x }
  incr index
}
place_row south core_clk M5 $centre $centre
set index 1
foreach name $south_east {
  set x [expr {$centre + $index * $pin_pitch}]
  if {$name ne ""} { place_row south [list $name] M5 $x $x }
  incr index
}
