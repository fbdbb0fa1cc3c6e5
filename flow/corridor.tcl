#------------------------------------------------------------------------------
# corridor.tcl  Buffers placed on a net's routed corridor, for the slew ECO (eco_slew.tcl)
#------------------------------------------------------------------------------

# A net over the slew limit on the routed layout is mostly one that the route took round the macro row. A buffer
# placed on its Steiner tree stands in a channel between the SRAMs, and its nets then need M6 across the SRAMs,
# whose tracks kept wires fill (run 016: 50 shorts on M6 over banks 3 and 4). Here the buffer stands halfway along
# the net's own route, read from its global-route guides, and the two nets that result are routed inside those
# guides, on the tracks that the old wire leaves free.

# Guide boxes of a net: list of {level xMin yMin xMax yMax}
proc guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc box_center {b} {
  lassign $b level x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Two boxes join where they overlap in the plane on the same or the next routing layer.
proc boxes_join {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if {abs($la - $lb) > 1} { return 0 }
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Index of the lowest box that holds a point, within a tolerance (dbu), or -1
proc box_at {boxes x y tolerance} {
  set best -1
  set best_level 99
  set index 0
  foreach b $boxes {
    lassign $b level x0 y0 x1 y1
    if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance &&
        $level < $best_level} {
      set best $index
      set best_level $level
    }
    incr index
  }
  return $best
}

# Shortest paths over the boxes from one box: dict of distance and predecessor per box index
proc box_paths {boxes source} {
  set count [llength $boxes]
  set dist [dict create $source 0]
  set prev [dict create $source -1]
  set open [list $source]
  set done {}
  while {[llength $open] > 0} {
    set best -1
    foreach i $open {
      if {$best < 0 || [dict get $dist $i] < [dict get $dist $best]} { set best $i }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    lassign [box_center [lindex $boxes $best]] bx by
    for {set j 0} {$j < $count} {incr j} {
      if {[dict exists $done $j] || ![boxes_join [lindex $boxes $best] [lindex $boxes $j]]} continue
      lassign [box_center [lindex $boxes $j]] jx jy
      set d [expr {[dict get $dist $best] + abs($jx - $bx) + abs($jy - $by)}]
      if {![dict exists $dist $j] || $d < [dict get $dist $j]} {
        if {![dict exists $dist $j]} { lappend open $j }
        dict set dist $j $d
        dict set prev $j $best
      }
    }
  }
  return [list $dist $prev]
}

proc box_path {prev target} {
  set path {}
  for {set i $target} {$i >= 0} {set i [dict get $prev $i]} { set path [linsert $path 0 $i] }
  return $path
}

# Points along a path of boxes: each box's center, and between two boxes the center of their overlap, so that every
# straight piece lies inside one box.
proc path_points {boxes path} {
  set points {}
  set last {}
  foreach i $path {
    set b [lindex $boxes $i]
    if {$last ne ""} {
      lassign $last l0 ax0 ay0 ax1 ay1
      lassign $b l1 bx0 by0 bx1 by1
      lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
    }
    lappend points [box_center $b]
    set last $b
  }
  return $points
}

proc over_macro {x y} {
  foreach m $::corridor_macros {
    lassign $m x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# A point at the given share of a polyline's length, moved along it by steps of one micron, first forward and then
# back, until it lies off the macros and their halos. Returns {x y} or {} if every point is over a macro.
proc point_along {points share} {
  set segments {}
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    # Manhattan pieces: x first, then y
    foreach piece [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]] {
      lassign $piece px0 py0 px1 py1
      set length [expr {abs($px1 - $px0) + abs($py1 - $py0)}]
      if {$length == 0} continue
      lappend segments [list $px0 $py0 $px1 $py1 $total $length]
      set total [expr {$total + $length}]
    }
  }
  if {$total == 0} { return {} }
  set step [ord::microns_to_dbu 1.0]
  set target [expr {$share * $total}]
  foreach direction {1 -1} {
    for {set at $target} {$at >= 0 && $at <= $total} {set at [expr {$at + $direction * $step}]} {
      foreach s $segments {
        lassign $s px0 py0 px1 py1 start length
        if {$at < $start || $at > $start + $length} continue
        set f [expr {($at - $start) / double($length)}]
        set x [expr {int($px0 + $f * ($px1 - $px0))}]
        set y [expr {int($py0 + $f * ($py1 - $py0))}]
        if {![over_macro $x $y]} { return [list $x $y $total] }
        break
      }
    }
  }
  return {}
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Macro boxes with their halo, in dbu
proc corridor_setup {block halo} {
  set ::corridor_macros {}
  set margin [ord::microns_to_dbu $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::corridor_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Splits a net with one buffer at the given share of its route (halfway by default) to the farthest of the given sink
# pins (ITerms), and returns {buffer_name net_name old_guides} or {} with a reason in ::corridor_reason. The buffer
# drives every sink whose route from the driver passes the cut.
proc corridor_split {net sinks buffer_cell index {share 0.5}} {
  set boxes [guide_boxes $net]
  if {[llength $boxes] == 0} { set ::corridor_reason "no guides"; return {} }
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { set ::corridor_reason "no driver"; return {} }
  set tolerance [ord::microns_to_dbu 1.5]
  lassign [iterm_xy $driver] dx dy
  set source [box_at $boxes $dx $dy $tolerance]
  if {$source < 0} { set ::corridor_reason "driver outside its guides"; return {} }
  lassign [box_paths $boxes $source] dist prev

  # the farthest of the sinks over the limit
  set target -1
  set farthest -1
  foreach sink $sinks {
    lassign [iterm_xy $sink] sx sy
    set b [box_at $boxes $sx $sy $tolerance]
    if {$b < 0 || ![dict exists $dist $b]} continue
    if {[dict get $dist $b] > $farthest} { set farthest [dict get $dist $b]; set target $b }
  }
  if {$target < 0} { set ::corridor_reason "sinks outside the guides"; return {} }
  set path [box_path $prev $target]
  set point [point_along [path_points $boxes $path] $share]
  if {$point eq ""} { set ::corridor_reason "route over the macros only"; return {} }
  lassign $point bx by total
  # the box of the cut: the path's box nearest to the point
  set cut_box -1
  set cut_distance -1
  foreach i $path {
    lassign [box_center [lindex $boxes $i]] cx cy
    set d [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$cut_distance < 0 || $d < $cut_distance} { set cut_distance $d; set cut_box $i }
  }
  set cut_at [dict get $dist $cut_box]

  # sinks beyond the cut: their path from the driver runs through the cut box
  set loads {}
  set load_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_xy $iterm] sx sy
    set b [box_at $boxes $sx $sy $tolerance]
    if {$b < 0 || ![dict exists $dist $b]} continue
    if {[lsearch -exact [box_path $prev $b] $cut_box] >= 0} {
      # database names keep the netlist's escapes, which the timing graph's patterns read as such
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set load_iterm $iterm
    }
  }
  if {[llength $loads] == 0} { set ::corridor_reason "no load beyond the cut"; return {} }

  set buffer_name "corridor_buf_$index"
  set net_name "corridor_net_$index"
  set old_guides {}
  foreach guide [$net getGuides] {
    lappend old_guides [list [$guide getLayer] [$guide getBox]]
  }
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] -buffer_name $buffer_name -net_name $net_name
  # With one load the command buffers that load's pin and names the buffer and net itself: both are read back from
  # the load, and the old net from the driver.
  set new_net [$load_iterm getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
  if {$buffer eq ""} { error "ECO-SLEW no buffer drives [$new_net getName] after the split of [$driver getNet]" }
  set ::corridor_reason ""
  return [list [$buffer getName] [$new_net getName] [[$driver getNet] getName] $old_guides $bx $by [llength $loads] \
    [ord::dbu_to_microns [expr {int($total)}]]]
}

# Guides of a split net: the old net's guides, and a box from the buffer to the cut point on every layer up to the top
# signal layer, so that it joins the old guide at the cut on whatever layer that runs (run 016: a box on M1 to M4
# alone left 23 nets' guides apart where the route ran on M6, DRT-0218).
proc corridor_guides {net old_guides buffer_box bx by top_level} {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach g $old_guides {
    lassign $g layer box
    odb::dbGuide_create $net $layer $layer $box 0
  }
  set margin [ord::microns_to_dbu 2.0]
  set x0 [expr {min([$buffer_box xMin], $bx) - $margin}]
  set y0 [expr {min([$buffer_box yMin], $by) - $margin}]
  set x1 [expr {max([$buffer_box xMax], $bx) + $margin}]
  set y1 [expr {max([$buffer_box yMax], $by) + $margin}]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbGuide_create $net $layer $layer [odb::Rect x $x0 $y0 $x1 $y1] 0
  }
}
