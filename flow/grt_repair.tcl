#------------------------------------------------------------------------------
# grt_repair.tcl  Slew repair on the global route
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/guides.tcl
load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Slew and capacitance repair
#------------------------------------------------------------------------------

# The global-route stage writes its parasitics as a SPEF (one file for each corner), so the repair here does not
# route its new nets in the router's incremental mode, which stopped with GRT-0183 (heap underflow in 3D maze
# routing) on a new buffer's net in runs 009 and 012. Nets that the repair changes fall back to the placement
# estimate under the SPEF.
set snapshot [snapshot_layout $block]
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $build/5_1_grt_$corner.spef }
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_slew_before.rpt

repair_electrical $route_slew_margin
puts "Repair   [legalize_changed $block $snapshot] cells held in place during legalization"

#------------------------------------------------------------------------------
# Guides
#------------------------------------------------------------------------------

lassign [route_changed $block $snapshot 0] changed unchanged
puts "Repair   $changed nets changed with new guides, $unchanged with their old guides"

estimate_parasitics -global_routing
report_stage 5_1_slew
write_db $build/5_1_slew.odb
