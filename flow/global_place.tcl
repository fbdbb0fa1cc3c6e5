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

#------------------------------------------------------------------------------
# Port registers beside their pins
#------------------------------------------------------------------------------

# A ring input has about 350 ps inside the block after its 470 ps outside and a tile input about 500 ps, and the
# placer put the allocator's valid and credit registers and the tile load window's control at the centre, up to
# 320 um from their pins (run 006). Every register that samples a ring or tile input, or drives a ring or tile
# output, is therefore moved beside its pins; the logic in between follows it in the next placement. Registers
# that the placer already put within pin_reach of their pins stay where they are, and so do the exempt ones.
proc is_register {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }

set pin_sites {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ring_|tile_)} [$bterm getName]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set box   [$bterm getBBox]
  set pin   [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nets  [list [$bterm getNet]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_register $inst]} {
        if {[regsub {\$.*} [$inst getName] {}] ni $pin_reach_exempt} { dict lappend pin_sites [$inst getName] $pin }
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
}

# Moved registers stack inward from the edge on a 1.5 um grid, four to a row, centred on their pins.
set moved {}
set stacks {}
dict for {name pins} $pin_sites {
  set inst [$block findInst $name]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / double([llength $pins])}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
  lassign [$inst getLocation] cell_x cell_y
  if {hypot($cell_x - $x, $cell_y - $y) <= $pin_reach * $dbu} continue

  set key [format "%.0f,%.0f" $x $y]
  dict incr stacks $key
  set slot   [expr {[dict get $stacks $key] - 1}]
  set across [expr {(($slot % 4) - 1.5) * 1.5 * $dbu}]
  set inward [expr {(2.0 + ($slot / 4) * 1.5) * $dbu}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $dbu))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $dbu))}]
  if {$x <= [$core xMin]}     { set x [expr {$x + $inward}]; set y [expr {$y + $across}]
  } elseif {$x >= [$core xMax] - 2 * $dbu} { set x [expr {$x - $inward}]; set y [expr {$y + $across}]
  } elseif {$y <= [$core yMin]} { set y [expr {$y + $inward}]; set x [expr {$x + $across}]
  } else                      { set y [expr {$y - $inward}]; set x [expr {$x + $across}] }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  if {[lsearch -exact $held $inst] < 0} { lappend held $inst }
  lappend moved $name
}
puts "Pins     [llength $moved] port registers moved beside their pins: [lsort $moved]"

#------------------------------------------------------------------------------
# SRAM registers and drivers beside their pins
#------------------------------------------------------------------------------

# Each SRAM read pin drives one register, and each SRAM input pin that is its net's only load is driven by one cell.
# Both are moved into the bank's channel at the pin's height and held there
# (sram_read_columns in flow/settings.tcl). The first placement's timing repair leaves buffers on some of these nets,
# which the second placement removes and inserts anew, so the register or driver is found through them. The count of
# those that the first placement had put on the far side of their macro, level with it, is reported; that is the
# case that leaves the net crossing the macro on M6.
proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

# The registers that a net reaches through buffers
proc register_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} { lappend found $inst; continue }
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] { if {[$other isOutputSignal]} { lappend nets [$other getNet] } }
      }
    }
  }
  return $found
}

# The cell that drives a net through buffers, where each net on the way has that one load; "" otherwise
proc sole_driver {net} {
  while {1} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads != 1 || $driver eq "" || [[$driver getMaster] isBlock]} { return "" }
    if {![is_buffer $driver]} { return $driver }
    set net ""
    foreach other [$driver getITerms] { if {[$other isInputSignal]} { set net [$other getNet] } }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
}

set sram_held  0
set sram_far   {}
set held_names [dict create]
foreach inst $held { dict set held_names [$inst getName] 1 }
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set mbox [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK" ||
        [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isOutputSignal]} {
      set cells [register_loads $net]
    } else {
      set cells [sole_driver $net]
    }
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set side [expr {2 * $px >= [$mbox xMin] + [$mbox xMax] ? 1 : -1}]
    foreach inst $cells {
      if {[string match ICG* [[$inst getMaster] getName]] || [dict exists $held_names [$inst getName]]} continue
      set master [$inst getMaster]
      lassign [$inst getLocation] cell_x cell_y
      set centre_x [expr {$cell_x + [$master getWidth] / 2}]
      set centre_y [expr {$cell_y + [$master getHeight] / 2}]
      if {$side * ($centre_x - $px) < 0 && $centre_y >= [$mbox yMin] && $centre_y <= [$mbox yMax]} {
        lappend sram_far [$inst getName]
      }
      set offset [expr {round(($macro_halo + 0.5 + ($index % $sram_read_columns) * $sram_read_pitch) * $dbu)}]
      set x [expr {$side > 0 ? $px + $offset : $px - $offset - [$master getWidth]}]
      set y [expr {$py - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      dict set held_names [$inst getName] 1
      incr sram_held
      incr index
    }
  }
}
puts "Banks    $sram_held SRAM registers and drivers held beside their pins; [llength $sram_far] had been placed across\
  their macro: [lsort $sram_far]"

global_placement -timing_driven -density $place_density
foreach inst $held { $inst setPlacementStatus PLACED }

if {$scan_keep_order} {
  puts "Scan     the start database's chains are kept"
} else {
  source flow/scan_stitch.tcl
}

write_db $build/4_1_global.odb
