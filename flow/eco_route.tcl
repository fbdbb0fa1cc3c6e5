#------------------------------------------------------------------------------
# eco_route.tcl  Detailed route of the repaired layout
#------------------------------------------------------------------------------

# This runs in a session of its own. Started in the session of the repair, track assignment grew past 28 GB.
source flow/setup.tcl
source flow/report.tcl
source flow/guides.tcl
# ECO_STAGE names the stage whose unrouted database is routed (eco_slew.tcl); else the ECO round does.
# A net that the router cannot reach (DRT-1231) gets its guides from the databases before the repair (for a slew
# ECO round, the routes of the earlier rounds, then the first route's swaps, 5_4_vt, whose nets all have guides).
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
  set target $::env(ECO_STAGE)
  set guide_odbs [expr {$target eq "5_8_slew" ? [list $build/5_5_slew.odb $build/5_4_vt.odb] : [list $build/5_4_vt.odb]}]
} else {
  set target [dict get {1 5_3_eco 2 5_4_eco} $::env(ECO_ROUND)]
  set guide_odbs [list $build/5_2_route.odb]
}
# A route that stopped on DRT-1231 goes on in a new session from the database that it saved (flow/guides.tcl).
set state [resume_state $target]
if {[dict size $state] == 0} { load_stage ${target}_unrouted }
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the changed nets have guides. A round that changed none is not routed: its router report is left empty. A net
# of two pins or more with neither wires nor guides would stay unrouted, and LVS would find it open (run 018), so
# the stage stops on one.
set guided 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getGuides]] > 0} { incr guided; continue }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO      [llength $unrouted] nets have neither wires nor guides: [lrange $unrouted 0 19]"
}
if {$guided == 0} {
  puts "ECO      no net has guides: nothing to route"
  close [open $build/reports/${target}_drc.rpt w]
} else {
  set retries [route_with_access_retry [list \
    -output_drc             $build/reports/${target}_drc.rpt \
    -droute_end_iter        $route_iterations \
    -drc_report_iter_step   5 \
    -verbose                1] $guide_odbs 4 $target $state]
  puts "ECO      $retries routes stopped on DRT-1231 and were started again"
}

check_antennas -report_file $build/reports/${target}_antenna.rpt
puts "ECO      [drt::detailed_route_num_drvs] violations after detailed routing"
report_wire_length -detailed_route -summary
report_design_area

write_db $build/$target.odb
end_sessions $target
