#------------------------------------------------------------------------------
# eco_mend.tcl  Routes again the nets that the kept-wire ECO route left in violation
#------------------------------------------------------------------------------

# The route of eco_slew.tcl routes only the changed nets; every other net keeps its wires and has no guide, so the
# router cannot move it, and where a changed net meets a kept wire that it cannot pass, the two end in a marker. This
# stage takes every net named in the router's report: a kept net loses its wires and gets back the guides that it had
# in the threshold-swap stage's database (5_4_vt) or in an earlier round's route, and a changed net loses its wires
# and keeps its guides. It routes
# them, and does so again, up to mend_passes passes, while violations remain. A net that the slew ECO round of
# ECO_STAGE did not change, and that is not in 5_4_vt, is a net of an earlier round: it gets the guides of that
# round's route. Each pass's route is the first detailed route of
# its session (flow/guides.tcl, continue_in_new_session), so a pass after the first, and a route after one that
# stopped on DRT-1231, runs in a new session started by scripts/run_stage.sh.

source flow/setup.tcl
source flow/report.tcl
source flow/guides.tcl
set target $::env(ECO_STAGE)
# ECO_MEND_FROM names a database to start from (default: the route of ECO_STAGE) and ECO_MEND_REPORT the router's
# report on it; ECO_MEND_PREVIOUS, reports of earlier passes, oldest first: a marker found in the last of them and in
# ECO_MEND_REPORT counts as recurring, and one found in the last two and in ECO_MEND_REPORT as stuck. ECO_MEND_TAG
# names the reports of the passes. A stage that was stopped between two sessions goes on from the state that the
# last one saved when it is run with STAGE_SESSION set to the next session's number (scripts/run_stage.sh).
set source   [expr {[info exists ::env(ECO_MEND_FROM)] ? $::env(ECO_MEND_FROM) : $target}]
set report   [expr {[info exists ::env(ECO_MEND_REPORT)] ? $::env(ECO_MEND_REPORT) : "$build/reports/${target}_drc.rpt"}]
set tag      [expr {[info exists ::env(ECO_MEND_TAG)] ? $::env(ECO_MEND_TAG) : "mend"}]
set history  [expr {[info exists ::env(ECO_MEND_PREVIOUS)] ? $::env(ECO_MEND_PREVIOUS) : {}}]
set previous [expr {[llength $history] > 0 ? [lindex $history end] : ""}]
set pass     1
# The database that the mend writes: that of ECO_STAGE's slew ECO round
set mend_name ""
foreach round {1 2} {
  lassign [slew_stages $round] - route mend
  if {$route eq $target} { set mend_name $mend }
}
if {$mend_name eq ""} { error "ECO-MEND $target is no slew ECO round's route" }
# A later session goes on from the database and state that the one before saved: phase 'pass' starts pass 'pass' on
# the report 'report'; phase 'route' routes pass 'pass' again, its nets already chosen, after DRT-1231.
set state [resume_state $mend_name]
if {[dict size $state] == 0} {
  load_stage $source
  set phase pass
} else {
  foreach key {phase pass report history previous} { set $key [dict get $state $key] }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set mend_passes 4
# A net that no earlier database gives guides gets them over its pins' bounding box, widened by this much to each
# side (um), on every signal layer. Guides over the core's whole height stop the router in its guide-tiles iteration
# (runs 023 and 027).
set guide_margin 5.0

# Nets named in a report of the router, each once
proc report_nets {report} {
  set names {}
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach item [regexp -all -inline {net:\S+} $line] {
      dict set names [string range $item 4 end] 1
    }
  }
  close $file
  return [dict keys $names]
}

# Marker boxes of a report, in microns as the report writes them
proc marker_boxes {report} {
  set boxes {}
  if {$report eq "" || ![file exists $report]} { return $boxes }
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer]
    }
  }
  close $file
  return $boxes
}

# A marker that the pass before left at the same place and layer, or within near_um of it on the same layer, recurs:
# the nets named in it cannot pass each other where the cells stand, so every signal net with a pin on a cell within
# widen_um of the marker (clock nets excepted) loses its wires as well and is routed again with them. Nets chosen by
# their guides near such a marker, rather than by their pins, spread the markers over the macro row (run 023).
set widen_um 2.0
set near_um 1.0
proc near_marker {box boxes} {
  lassign $box x0 y0 x1 y1 layer
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1 olayer
    if {$olayer ne $layer} continue
    if {$ox0 > $x1 + $::near_um || $ox1 < $x0 - $::near_um || $oy0 > $y1 + $::near_um || $oy1 < $y0 - $::near_um} continue
    return 1
  }
  return 0
}
proc recurring_nets {block report previous} {
  set before [marker_boxes $previous]
  set names {}
  set dbu [$block getDbUnitsPerMicron]
  foreach box [marker_boxes $report] {
    if {![near_marker $box $before]} continue
    lassign $box x0 y0 x1 y1
    set wx0 [expr {int(($x0 - $::widen_um) * $dbu)}]
    set wy0 [expr {int(($y0 - $::widen_um) * $dbu)}]
    set wx1 [expr {int(($x1 + $::widen_um) * $dbu)}]
    set wy1 [expr {int(($y1 + $::widen_um) * $dbu)}]
    foreach inst [$block getInsts] {
      set bb [$inst getBBox]
      if {[$bb xMax] < $wx0 || [$bb xMin] > $wx1 || [$bb yMax] < $wy0 || [$bb yMin] > $wy1} continue
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[string match "clknet*" [$net getName]]} continue
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# A marker left at the same place and layer, or within near_um of it, in three reports in a row is stuck: the nets
# that it names cannot pass each other inside their old guides however their neighbours are routed. Its own nets then
# get their old guides' boxes, widened by stuck_pad_um on each side, on every signal layer, so that the router may
# move them to other tracks and layers along their old corridor. Guides over the pins' whole span on every layer are
# not used for them: on a full layout they took the router past 43 GB to a crash (run 023).
set stuck_pad_um 1.0
proc stuck_nets {report history} {
  if {[llength $history] < 2} { return {} }
  set older  [marker_boxes [lindex $history end-1]]
  set before [marker_boxes [lindex $history end]]
  set boxes {}
  foreach box [marker_boxes $report] {
    if {[near_marker $box $before] && [near_marker $box $older]} { lappend boxes $box }
  }
  if {[llength $boxes] == 0} { return {} }
  set names {}
  set file [open $report r]
  set lines [split [read $file] "\n"]
  close $file
  # Each marker's lines: type, then srcs with its nets, then its bbox
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type:} $line]} { set nets {} }
    if {[regexp {^\s*srcs:} $line]} {
      set nets {}
      foreach item [regexp -all -inline {net:\S+} $line] { lappend nets [string range $item 4 end] }
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {[lsearch -exact $boxes [list $x0 $y0 $x1 $y1 $layer]] >= 0} {
        foreach name $nets { dict set names $name 1 }
      }
    }
  }
  return [dict keys $names]
}

proc violations {report} {
  set count 0
  set file [open $report r]
  foreach line [split [read $file] "\n"] { if {[regexp {^violation type:} $line]} { incr count } }
  close $file
  return $count
}

# Guides on M1 as well, where the router reaches the cells' pins, as the global router's guides do.
set layers {}
set bottom M1
set top [lindex [split $signal_layers -] 1]
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom} { set inside 1 }
  if {$inside} { lappend layers $layer }
  if {[$layer getName] eq $top} { set inside 0 }
}

# The guides of kept nets: the routes of the earlier slew ECO rounds, latest first, then the database before the first
# round, whose nets all have guides. The first that has guides for a net gives them.
set guide_blocks {}
set guide_files {}
foreach round {2 1} {
  lassign [slew_stages $round] - route -
  if {$route eq $target} { set later 1; continue }
  if {[info exists later]} { lappend guide_files $build/$route.odb }
}
lappend guide_files $build/5_4_vt.odb
foreach file $guide_files {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $file
  lappend guide_blocks [[$guide_db getChip] getBlock]
}
puts "ECO-MEND guides of kept nets from [join $guide_files {, }]"
set tech_layers [dict create]
foreach layer [$tech getLayers] { dict set tech_layers [$layer getName] $layer }

# The guides of the nets that the slew ECO changed, which the router has routed: only the nets to mend keep guides in
# a pass, since the router assigns tracks anew to every net with guides.
proc guide_list {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set via_layer [$guide getViaLayer]
    lappend saved [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [[$guide getBox] xMin] [[$guide getBox] yMin] [[$guide getBox] xMax] [[$guide getBox] yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $saved
}
proc put_guides {net saved} {
  foreach g $saved {
    lassign $g layer_name via_name x0 y0 x1 y1 congested connected jumper
    set layer [dict get $::tech_layers $layer_name]
    set via_layer [expr {$via_name eq "" ? $layer : [dict get $::tech_layers $via_name]}]
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $connected
    $copy setIsJumper $jumper
  }
}
# Each box of a net's guides once on every layer of the list, widened by pad (database units) inside the core, so that
# the net may change track and layer inside its corridor
proc layered_guides {saved layers pad} {
  set boxes [dict create]
  foreach g $saved {
    lassign $g - - x0 y0 x1 y1 - connected -
    set key [list $x0 $y0 $x1 $y1]
    if {![dict exists $boxes $key] || $connected} { dict set boxes $key $connected }
  }
  set result {}
  dict for {key connected} $boxes {
    lassign $key x0 y0 x1 y1
    set x0 [expr {max([$::core xMin], $x0 - $pad)}]
    set y0 [expr {max([$::core yMin], $y0 - $pad)}]
    set x1 [expr {min([$::core xMax], $x1 + $pad)}]
    set y1 [expr {min([$::core yMax], $y1 + $pad)}]
    foreach layer $layers { lappend result [list [$layer getName] "" $x0 $y0 $x1 $y1 0 $connected 0] }
  }
  return $result
}
# These guides are read from the route of ECO_STAGE, since each pass keeps guides only on the nets that it routed.
set changed_db [odb::dbDatabase_create]
odb::read_db $changed_db $build/$target.odb
set changed_block [[$changed_db getChip] getBlock]
set changed_guides [dict create]
foreach net [$changed_block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} continue
  dict set changed_guides [$net getName] [guide_list $net]
}
puts "ECO-MEND [dict size $changed_guides] nets with guides from the slew ECO"

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

for {} {$pass <= $mend_passes} {incr pass} {
  if {$phase eq "pass"} {
    set count [violations $report]
    puts "ECO-MEND pass $pass: $count violations in $report"
    if {$count == 0} break
    set mended 0
    set restored 0
    set spanned 0
    set layered 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} { foreach guide [$net getGuides] { odb::dbGuide_destroy $guide } }
    }
    set widened [recurring_nets $block $report $previous]
    if {[llength $widened] > 0} {
      puts "ECO-MEND pass $pass: recurring markers; [llength $widened] nets with a pin within $widen_um um of them join"
    }
    set stuck [stuck_nets $report $history]
    if {[llength $stuck] > 0} {
      puts "ECO-MEND pass $pass: markers stuck in three reports; [llength $stuck] nets get their old guides' boxes,\
        widened by $stuck_pad_um um, on every signal layer: [join $stuck {, }]"
    }
    foreach name [lsort -unique [concat [report_nets $report] $widened]] {
      # the report escapes brackets
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[string match "clknet*" [$net getName]]} continue
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      if {[llength $xs] == 0} continue
      set x0 [expr {max([$core xMin], int([tcl::mathfunc::min {*}$xs] - $guide_margin * $dbu))}]
      set x1 [expr {min([$core xMax], int([tcl::mathfunc::max {*}$xs] + $guide_margin * $dbu))}]
      set y0 [expr {max([$core yMin], int([tcl::mathfunc::min {*}$ys] - $guide_margin * $dbu))}]
      set y1 [expr {min([$core yMax], int([tcl::mathfunc::max {*}$ys] + $guide_margin * $dbu))}]
      if {[llength [$net getGuides]] > 0} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr mended
      set is_stuck [expr {[lsearch -exact $stuck $name] >= 0}]
      set saved {}
      if {[dict exists $changed_guides [$net getName]]} {
        set saved [dict get $changed_guides [$net getName]]
      } else {
        foreach guide_block $guide_blocks {
          set old [$guide_block findNet [$net getName]]
          if {$old ne "NULL"} { set saved [guide_list $old] }
          if {[llength $saved] > 0} break
        }
      }
      if {[llength $saved] > 0} {
        if {$is_stuck} {
          put_guides $net [layered_guides $saved $layers [expr {int($stuck_pad_um * $dbu)}]]
          incr layered
        } else {
          put_guides $net $saved
          if {![dict exists $changed_guides [$net getName]]} { incr restored }
        }
        continue
      }
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::Rect x $x0 $y0 $x1 $y1] 0
      }
      puts "ECO-MEND pass $pass: [$net getName] has no earlier guides; guides over\
        [format %.1f [expr {($x1 - $x0) / double($dbu)}]] x [format %.1f [expr {($y1 - $y0) / double($dbu)}]] um"
      incr spanned
    }
    puts "ECO-MEND pass $pass: $mended nets lose their wires, $restored get their old guides back, $layered get them on\
      every signal layer, $spanned get guides over their pins' box"
    if {$mended == 0} break
    lappend history $report
    set previous $report
    set report $build/reports/${target}_${tag}${pass}_drc.rpt
    set state [dict create phase route pass $pass report $report history $history previous $previous]
  }
  set retries [route_with_access_retry [list \
    -output_drc             $report \
    -droute_end_iter        $route_iterations \
    -drc_report_iter_step   5 \
    -verbose                1] $guide_files 4 $mend_name $state]
  if {$retries > 0} { puts "ECO-MEND pass $pass: $retries routes stopped on DRT-1231 and were started again" }
  puts "ECO-MEND pass $pass: [drt::detailed_route_num_drvs] violations after detailed routing"
  # The next pass, if there are violations left to mend, starts in a new session.
  if {$pass < $mend_passes && [violations $report] > 0} {
    continue_in_new_session $mend_name \
      [dict create phase pass pass [expr {$pass + 1}] report $report history $history previous $previous]
  }
  set phase pass
}

check_antennas -report_file $build/reports/${mend_name}_antenna.rpt
report_design_area
write_db $build/$mend_name.odb
end_sessions $mend_name
