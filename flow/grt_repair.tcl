#------------------------------------------------------------------------------
# grt_repair.tcl  Slew repair on a first global route
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
load_stage 5_1_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# First global route
#------------------------------------------------------------------------------

# The same router settings as the global-route stage (global_route.tcl), which routes again from scratch.
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
repair_design
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
global_route -congestion_iterations 50 -critical_nets_percentage $critical_nets -resistance_aware

#------------------------------------------------------------------------------
# Slew and capacitance repair
#------------------------------------------------------------------------------

# The route's parasitics are read as a SPEF, so that the repair does not route its new nets in the router's
# incremental mode, which stopped with GRT-0183 (heap underflow in 3D maze routing) on a new buffer's net in runs
# 009 and 012. Nets that the repair changes fall back to the placement estimate under the SPEF.
# The estimate writes one file for each corner, named with the corner after the given stem.
estimate_parasitics -global_routing -spef_file $build/5_1_grt_slew.spef
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $build/5_1_grt_slew_$corner.spef }
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt_slew_before.rpt

repair_electrical $route_slew_margin
detailed_placement
check_placement -verbose

report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt_slew_after.rpt
report_design_area
write_db $build/5_1_grt_slew.odb
