#------------------------------------------------------------------------------
# route.tcl  Antennas and detailed route
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -global_routing

# Detailed routing starts only from a layout whose timing is nearly met: a few paths that need a placement or RTL
# change may stay, as long as the total stays within a nanosecond.
set worst_limit -150.0
set total_limit -1000.0
set worst [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
# FLOW_ROUTE_GATE=off routes a layout past the gate, for a pass that only has to reach the GDS and sign-off. The
# waiver is printed in the log.
set gate [expr {[info exists ::env(FLOW_ROUTE_GATE)] ? $::env(FLOW_ROUTE_GATE) : "on"}]
if {$worst < $worst_limit || $total < $total_limit} {
  set message [format "setup WNS %.1f ps, TNS %.1f ps at global route, beyond %.0f and %.0f ps" \
    $worst $total $worst_limit $total_limit]
  if {$gate ne "off"} { error "$message: detailed routing not started" }
  puts "Gate     $message: routed anyway, FLOW_ROUTE_GATE=off"
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# The kit states no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_2_antenna_global.rpt
repair_antennas -iterations 5

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

# From the fourth iteration on only a few hundred markers are left, and an iteration takes a minute or less. Run 005
# ended its sixth with one M3 spacing marker beside the via stack of an M5 supply strap, so the router is given
# twelve; it stops earlier once no marker is left.
detailed_route \
  -output_drc             $build/reports/5_2_route_drc.rpt \
  -droute_end_iter        $route_iterations \
  -drc_report_iter_step   5 \
  -verbose                1

check_antennas -report_file $build/reports/5_2_antenna.rpt
puts "Route    [drt::detailed_route_num_drvs] violations after detailed routing"
report_wire_length -detailed_route -summary
report_design_area

write_db $build/5_2_route.odb
