#------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
#------------------------------------------------------------------------------

# Run as: openroad -no_init -exit -db DATABASE scripts/check_floorplan.tcl

source flow/settings.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no database loaded"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  if {$::failures <= 40} { puts "FAIL $message" }
}

proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_centre [um [expr {([$core yMin] + [$core yMax]) / 2}]]

#------------------------------------------------------------------------------
# Utilization
#------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization  %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {abs($utilization - $target_utilization) > 0.03} {
  fail [format "utilization %.1f%% is more than 3 points from %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}

#------------------------------------------------------------------------------
# Macros and keep-outs
#------------------------------------------------------------------------------

if {[llength $macros] != 16} { fail "[llength $macros] macros, 16 expected" }

set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank\\?\[(\d+)\\?\].*sram_(low|high)} $name -> bank half]} {
    fail "$name is not a bank macro"
    continue
  }
  set box [$inst getBBox]
  dict set row_of $bank $half [list [$box xMin] [$box yMin] [$inst getOrient]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  lappend keep_outs [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {box keep_out} {
  lassign $keep_out name x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Rows are cut and cells kept out around every macro
foreach keep_out $keep_outs {
  set rows_in  0
  set cells_in 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} { incr rows_in }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $keep_out]} { incr cells_in }
  }
  if {$rows_in || $cells_in} { fail "$rows_in rows and $cells_in cells enter the halo of [lindex $keep_out 0]" }
}

# Face-to-face pairs, west to east, in one row near the middle
set previous_x -1
set row_y ""
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $row_of $bank low] || ![dict exists $row_of $bank high]} {
    fail "bank $bank lacks a macro"
    continue
  }
  lassign [dict get $row_of $bank low]  low_x  low_y  low_orient
  lassign [dict get $row_of $bank high] high_x high_y high_orient
  if {$low_orient ne "MY"}  { fail "bank $bank low macro is $low_orient, MY expected" }
  if {$high_orient ne "R0"} { fail "bank $bank high macro is $high_orient, R0 expected" }
  if {$low_x >= $high_x}    { fail "bank $bank low macro is not west of its high macro" }
  if {$low_x <= $previous_x} { fail "bank $bank is not east of bank [expr {$bank - 1}]" }
  set previous_x $high_x
  foreach y [list $low_y $high_y] {
    if {$row_y eq ""} { set row_y $y }
    if {$y != $row_y} { fail "bank $bank is off the macro row" }
  }
}
if {$row_y ne "" && [llength $macros] > 0} {
  set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
  set offset [expr {[um $row_y] + $macro_height / 2 - $core_centre}]
  puts [format "macro row    centre %.2f um from the core's" $offset]
  if {abs($offset) > 0.05 * [um [$core dy]]} { fail "macro row is [format %.1f $offset] um off the middle" }
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

lassign $ring_band band_low band_high
set top_index [[[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_index} { fail "$name is on [$layer getName], above $signal_layers" }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    fail "$name is not on the die edge"
    continue
  }
  switch -glob $name {
    ring_cw_rx_*  - ring_ccw_tx_* { set planned west }
    ring_ccw_rx_* - ring_cw_tx_*  { set planned east }
    tile_*                        { set planned north }
    default                       { set planned south }
  }
  if {$side ne $planned} { fail "$name is on the $side edge, $planned planned" }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$planned in {west east}} {
    if {$y < $band_low * $die_height || $y > $band_high * $die_height} {
      fail [format "%s at y %.2f um is outside %.0f%%..%.0f%% of the height" $name $y \
        [expr {100 * $band_low}] [expr {100 * $band_high}]]
    }
  }
  if {[string match tile_in_* $name]  && $x > $die_width / 2} { fail "$name is not at the west end" }
  if {[string match tile_out_* $name] && $x < $die_width / 2} { fail "$name is not at the east end" }
  if {$name eq "core_clk" && abs($x - $die_width / 2) > 1.0} { fail "core_clk is [format %.2f $x] um, not at the centre" }
}

#------------------------------------------------------------------------------
# Port registers
#------------------------------------------------------------------------------

# Every register that samples a ring or tile input, or drives a ring or tile output, lies within pin_limit of the
# middle of its pins, except the allocator's ring registers that the settings exempt.
set pin_sites {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ring_|tile_)} [$bterm getName]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set box   [$bterm getBBox]
  set pin   [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set nets  [list [$bterm getNet]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {[regsub {\$.*} [$inst getName] {}] ni $pin_reach_exempt} { dict lappend pin_sites [$inst getName] $pin }
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
}
if {[dict size $pin_sites] == 0} { fail "no register found on a ring or tile port path" }
set farthest 0.0
dict for {name pins} $pin_sites {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / double([llength $pins])}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
  set box [[$block findInst $name] getBBox]
  set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x, [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $pin_limit} { fail [format "%s is %.1f um from its pins, more than %.0f um" $name $distance $pin_limit] }
}
puts [format "Port registers: %d, the farthest %.1f um from its pins" [dict size $pin_sites] $farthest]

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# Single-input cells that repair may have put on a net
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc driver_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      if {![is_repeater $inst]} break
      set next [driver_input $inst]
    }
    set net [$next getNet]
  }
  return ""
}

# Scan inputs and scan-out ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list pin $iterm]
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flops }
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flip-flops are not scan flip-flops" }

set stitched 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net    [$scan_in getNet]
  set length 0
  set last   ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$load getName]" }
      break
    }
    set inst [$load getInst]
    if {[info exists seen($inst)]} {
      fail "chain $chain meets [$inst getName] again"
      break
    }
    set seen($inst) $chain
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $expected} { fail "chain $chain holds [$inst getName], clocked by '$source'" }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [string match {*first_stage*} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
puts "scan chains  $lengths"
if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flip-flops are on a chain" }

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

if {[lindex [split $signal_layers -] 1] ne "M7"} { fail "signal routing tops out at $signal_layers, M7 planned" }
if {[lindex [split $clock_layers -] 1] ne "M7"}  { fail "clock routing tops out at $clock_layers, M7 planned" }
set top_routing [$block getMaxRoutingLayer]
if {$top_routing < 0} { fail "the database holds no routing layer setting" }
if {$top_routing > $top_index} { fail "the database allows signal routing up to level $top_routing" }

# The Tcl interface has no shape list of a wire, so each wire is walked with the decoder. After a via the
# decoder stands on the layer the via lands on.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_index} {
      fail "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
