#------------------------------------------------------------------------------
# clone_clock_gates.tcl  One clock gate per placed cluster of its registers (experiment of run 009)
#------------------------------------------------------------------------------

# Not part of the flow: the clone experiment of run 009 (runs/009_clock_routing.rst), sourced by
# tree_at_global_route.tcl. Each RTL clock gate drives 256 to 268 registers spread over a channel between two SRAMs
# and the strip beside it. The proc clones each gate into one gate per cluster of its registers, placed at the
# cluster's centre, keeping the gate's enable and test enable. On the global route the cloned trees came out later
# and no narrower than the tree builder's own (run 009), so the flow does not clone.
#
# Clusters come from halving a gate's registers at the median across the side of their bounding box that is longest
# against its limit, until a cluster holds at most clone_sinks registers and spans at most clone_span (x and y, um).
# The x span stays under the 16.7 um width of an SRAM, so that no cluster takes registers from both sides of one.

proc clone_clusters {points} {
  # points: list of {x y iterm}; returns a list of clusters, each a list of points
  set xs {}
  set ys {}
  foreach point $points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $::clone_sinks && $width <= [lindex $::clone_span 0] && $height <= [lindex $::clone_span 1]} {
    return [list $points]
  }
  set axis   [expr {$width / [lindex $::clone_span 0] >= $height / [lindex $::clone_span 1] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [clone_clusters [lrange $sorted 0 [expr {$half - 1}]]] [clone_clusters [lrange $sorted $half end]]]
}

proc clone_clock_gates {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clone_master]
  if {$master eq "NULL"} { error "clock gate master $::clone_master not found" }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  set created 0
  set report  {}
  foreach gate $gates {
    set clock_net [[$gate findITerm CLK] getNet]
    set enable    [[$gate findITerm ENA] getNet]
    set test      [[$gate findITerm SE] getNet]
    set gated     [[$gate findITerm GCLK] getNet]

    set points {}
    foreach load [$gated getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $load]
    }
    if {[llength [$gated getBTerms]] > 0} { error "clock gate [$gate getName] drives a port" }
    set clusters [clone_clusters $points]

    # The gate itself takes the first cluster, and each further cluster a clone with a net of its own.
    set index 0
    foreach cluster $clusters {
      set sx 0.0
      set sy 0.0
      foreach point $cluster { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
      set x [expr {round($sx / [llength $cluster] * $dbu)}]
      set y [expr {round($sy / [llength $cluster] * $dbu)}]
      if {$index == 0} {
        set cell $gate
        $cell swapMaster $master
      } else {
        set cell [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        set net  [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType CLOCK
        [$cell findITerm CLK]  connect $clock_net
        [$cell findITerm ENA]  connect $enable
        [$cell findITerm SE]   connect $test
        [$cell findITerm GCLK] connect $net
        foreach point $cluster {
          set load [lindex $point 2]
          $load disconnect
          $load connect $net
        }
        incr created
      }
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus PLACED
      incr index
    }
    lappend report [llength $clusters]
  }
  puts [format "Clock    %d clock gates cloned into %d (%d to %d a gate), at most %d registers and %s um a cluster" \
    [llength $gates] [expr {[llength $gates] + $created}] [tcl::mathfunc::min {*}$report] \
    [tcl::mathfunc::max {*}$report] $::clone_sinks [join $::clone_span " x "]]
}
