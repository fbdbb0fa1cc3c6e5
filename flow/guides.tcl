#------------------------------------------------------------------------------
# guides.tcl  Changed nets, legalization and guides of a repair
#------------------------------------------------------------------------------

# Threshold flavours of a cell share one layout, so a threshold swap leaves the pins where they were.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return "$name [$inst getLocation] [$inst getOrient]"
}

# Each net is keyed by its pins and the footprint of each pin's cell, so a net whose driver was resized or whose
# cell moved counts as changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [footprint [$iterm getInst]]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Nets, cells and guides before a repair
proc snapshot_layout {block} {
  set nets   {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_signature $net]
    set saved {}
    foreach guide [$net getGuides] {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $saved
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [footprint $inst] [$inst getPlacementStatus]]
  }
  return [dict create nets $nets guides $guides cells $cells]
}

# Nets whose pins or pins' cells differ from the snapshot, new nets included
proc changed_nets {block snapshot} {
  set before [dict get $snapshot nets]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} { lappend changed $net }
  }
  return $changed
}

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that the nets of
# their neighbours keep their guides (run 005 moved 7,410 nets in legalization, run 007's trial 457).
proc legalize_changed {block snapshot} {
  set cells  [dict get $snapshot cells]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] was status
    if {$was ne [footprint $inst] || $status eq "LOCKED"} continue
    $inst setPlacementStatus LOCKED
    incr locked
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    set status [lindex [dict get $cells $name] 1]
    if {$status ne "LOCKED"} { $inst setPlacementStatus $status }
  }
  check_placement -verbose
  return $locked
}

# The incremental global route stops on a routed database once a net has changed (GRT-0703), so the guides of the
# changed nets come from a fresh global route, with the global-route stage's settings, and every other net gets its
# old guides back. A changed net loses its wires; an unchanged one keeps them only if keep_wires is set.
proc route_changed {block snapshot keep_wires} {
  foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
  global_route -congestion_iterations 50 -critical_nets_percentage $::critical_nets -resistance_aware

  set before    [dict get $snapshot nets]
  set guides    [dict get $snapshot guides]
  set changed   0
  set unchanged 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
    if {$wire ne "NULL" && !($keep_wires && $same)} { odb::dbWire_destroy $wire }
    if {!$same} {
      incr changed
      continue
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach saved [dict get $guides $name] {
      lassign $saved layer via_layer box congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
    incr unchanged
  }
  return [list $changed $unchanged]
}
