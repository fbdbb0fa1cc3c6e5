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
# old guides back. A changed net loses its wires; an unchanged one keeps them only if keep_wires is set. The wires go
# before the global route: it gives no guides to a net that still has its detailed wires, and B0's second slew round
# (run 018) left the three nets of a resized cell without wires or guides, so unrouted, which LVS found open. Every
# changed net with two pins or more must have guides at the end, or the stage stops.
proc route_changed {block snapshot keep_wires} {
  foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }

  set before    [dict get $snapshot nets]
  set guides    [dict get $snapshot guides]
  set same_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
    if {$wire ne "NULL" && !($keep_wires && $same)} { odb::dbWire_destroy $wire }
    dict set same_nets $name $same
  }

  global_route -congestion_iterations 50 -critical_nets_percentage $::critical_nets -resistance_aware

  set changed   0
  set unchanged 0
  set missing   {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict get $same_nets $name]} {
      incr changed
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend missing $name
      }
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
  if {[llength $missing] > 0} {
    error "ROUTE-CHANGED [llength $missing] changed nets have no guides after the global route: [lrange $missing 0 19]"
  }
  return [list $changed $unchanged]
}

# detailed_route reads the design from the database only in its session's first call: a later call starts from the
# router's memory of the calls before it, including what a call that stopped on an error had routed and never wrote
# to the database. So every detailed route of a stage is the first of its session. A stage that has more to route
# saves its database and its state, a dict, as NAME.resume.odb and NAME.resume.tcl in the build folder, and exits
# with 75; scripts/run_stage.sh then starts the stage script again with STAGE_SESSION one higher, and the script
# reads both back by resume_state. The first session deletes what an earlier run of the stage left.
proc stage_session {} {
  return [expr {[info exists ::env(STAGE_SESSION)] ? $::env(STAGE_SESSION) : 1}]
}
proc continue_in_new_session {name state} {
  write_db $::build/$name.resume.odb
  set file [open $::build/$name.resume.tcl w]
  puts $file $state
  close $file
  puts "SESSION  $name: database and state saved; the stage goes on in session [expr {[stage_session] + 1}]"
  exit 75
}
# Deletes the saved database and state once the stage has written its own.
proc end_sessions {name} {
  file delete -force $::build/$name.resume.odb $::build/$name.resume.tcl
}
# The state that the session before saved, with its database loaded; an empty dict in the first session, which loads
# nothing.
proc resume_state {name} {
  set odb   $::build/$name.resume.odb
  set saved $::build/$name.resume.tcl
  if {[stage_session] == 1} {
    file delete -force $odb $saved
    return [dict create]
  }
  if {![file exists $odb] || ![file exists $saved]} {
    error "SESSION  $name: session [stage_session] finds no $odb and $saved to go on from"
  }
  set file [open $saved r]
  set state [string trim [read $file]]
  close $file
  if {[catch {dict size $state}] || [dict size $state] == 0} {
    error "SESSION  $name: $saved holds no state"
  }
  load_stage $name.resume
  puts "SESSION  $name: session [stage_session] goes on from $odb with [dict keys $state]"
  return $state
}

# The router computes access points only for the pins that it has to route. A net that keeps its wires can still be
# ripped up in a later iteration, and if one of its pins then has no access point the router stops with DRT-1231.
# As 'signoff help closing' describes, the pin's net then loses its wires too and the route starts again; the net
# gets back the guides that it had in the first database of guide_odbs (databases before the ECO) that has any for
# it, or, if none has, guides on every signal layer over its pins' bounding box widened by 5 um. The router names the pin only in its message, so its messages are teed into a
# string. The route starts again in a new session (continue_in_new_session), with the state given here and the
# count of routes and the pins met so far added; name is the stage's name for its saved files. Up to max_tries
# routes; any other error stops the stage. Returns how many routes stopped on DRT-1231 before this one.
proc route_with_access_retry {route_args guide_odbs max_tries name state} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set try   [expr {[dict exists $state try] ? [dict get $state try] : 1}]
  set seen  [expr {[dict exists $state seen] ? [dict get $state seen] : {}}]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} err]
  set text [utl::teeStringEnd]
  if {!$failed} { return [expr {$try - 1}] }
  if {$err ne "DRT-1231"} { error $err }
  if {$try >= $max_tries} { error "DRT-1231 in each of $max_tries routes" }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set pin [lindex $pins end]
  if {$pin eq "" || [dict exists $seen $pin]} { error "DRT-1231: no new pin named in the router's messages" }
  dict set seen $pin 1
  set split [string last / $pin]
  # The database keeps the escapes of a flattened name; the message may or may not show them.
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} { error "DRT-1231: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} { error "DRT-1231: no net on $pin" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set restored 0
  foreach guide_odb $guide_odbs {
    if {[llength [$net getGuides]] > 0} break
    set db [odb::dbDatabase_create]
    odb::read_db $db $guide_odb
    set old [[[$db getChip] getBlock] findNet [$net getName]]
    if {$old ne "NULL"} {
      foreach guide [$old getGuides] {
        set layer [$tech findLayer [[$guide getLayer] getName]]
        set via_layer [$guide getViaLayer]
        set via_layer [expr {$via_layer eq "NULL" ? $layer : [$tech findLayer [$via_layer getName]]}]
        set box [$guide getBox]
        set copy [odb::dbGuide_create $net $layer $via_layer \
          [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        incr restored
      }
    }
    odb::dbDatabase_destroy $db
  }
  # A net without old guides gets one on each routing layer up to the top signal layer over its pins' bounding box
  # widened by 5 um, kept to the pins as in flow/eco_mend.tcl (guide_margin).
  if {[llength [$net getGuides]] == 0} {
    set core [$block getCoreArea]
    set xs {}
    set ys {}
    foreach it [$net getITerms] {
      set box [[$it getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bt [$net getBTerms] {
      set box [$bt getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    set y0 [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
    set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
    set top [lindex [split $::signal_layers -] 1]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      odb::dbGuide_create $net $layer $layer [odb::Rect x $x0 $y0 $x1 $y1] 0
      if {[$layer getName] eq $top} break
    }
  }
  puts "ACCESS-RETRY route $try stopped on DRT-1231 at $pin: net [$net getName] loses its wires,\
    $restored old guides; the route starts again in a new session"
  continue_in_new_session $name [dict merge $state [dict create phase route try [expr {$try + 1}] seen $seen]]
}
