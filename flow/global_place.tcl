#------------------------------------------------------------------------------
# global_place.tcl  Scan flops, global placement and chain stitching
#------------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_replace.tcl
read_sdc constraints/$mode.sdc

global_placement -timing_driven -density $place_density

#------------------------------------------------------------------------------
# Forward units at their transmit edges
#------------------------------------------------------------------------------

# Left free, the placer put the CCW forward buffer 200 um from its transmit registers, between the banks, and the
# buffer's read select then missed setup by 182 ps on every transmit bit (run 004). Each forward unit's cells are
# therefore moved into a box at their own end of the block, in their placed order, and held there while the rest of
# the block is placed again from the start around them. A region would fence the box off from the receive and port
# logic that shares that end, and an incremental placement left the cells that they drive where they were.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set held  {}
dict for {unit box} $forward_regions {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} { lappend members $inst }
  }

  # The cells fill columns of the box in their placed order, west to east and within a column south to north, so
  # that none overlap and the unit keeps its shape.
  lassign $box x0 y0 x1 y1
  set count   [llength $members]
  set pitch   1.5
  set columns [expr {int(($x1 - $x0 - 2.0) / $pitch)}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set step_y  [expr {($y1 - $y0 - 1.0) / $per_column}]
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set by_y [lsort -integer -index 1 [lmap entry $slice { list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 1] }]]
    set row 0
    foreach entry $by_y {
      set inst [lindex $entry 0]
      $inst setLocation [expr {round([$core xMin] + ($x0 + $column * $pitch) * $dbu)}] \
        [expr {round([$core yMin] + ($y0 + $row * $step_y) * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr row
    }
  }
  puts "Region   $unit: $count cells into $box"
}

global_placement -timing_driven -density $place_density
foreach inst $held { $inst setPlacementStatus PLACED }

source flow/scan_stitch.tcl

write_db $build/4_1_global.odb
