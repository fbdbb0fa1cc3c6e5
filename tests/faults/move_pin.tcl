#------------------------------------------------------------------------------
# move_pin.tcl  Deliberate test bug: west ring pin one track north
#------------------------------------------------------------------------------

# Never part of the design. The first ring_cw_rx pin on the west edge of a B0 layout is moved one track of its
# layer north, with its layer and size kept, and the layout is written as a DEF, which scripts/compare_pins.py
# must report against A0.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set moved ""
foreach bterm [$block getBTerms] {
  if {![string match ring_cw_rx_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set moved $bterm
    break
  }
}
if {$moved eq ""} { error "no ring_cw_rx pin lies on the west edge" }

set layer [$box getTechLayer]
set pitch [expr {double([$layer getPitchY]) / $dbu}]
set size  [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
set y     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + $pitch}]
place_pin -pin_name [$moved getName] -layer [$layer getName] -location [list 0.0 $y] -pin_size $size \
  -force_to_die_boundary -placed_status

set box [lindex [[lindex [$moved getBPins] 0] getBoxes] 0]
puts [format "move_pin: %s moved to y %.3f um" [$moved getName] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
write_def $::env(FAULT_DEF)
