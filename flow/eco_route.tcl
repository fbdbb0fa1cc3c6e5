#------------------------------------------------------------------------------
# eco_route.tcl  Detailed route of the repaired layout
#------------------------------------------------------------------------------

# This runs in a session of its own. Started in the session of the repair, track assignment grew past 28 GB, and
# from the same database in a new session it took 20 seconds and 2.5 GB.
source flow/setup.tcl
source flow/report.tcl
load_stage 5_3_eco_unrouted
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc             $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter        $route_iterations \
  -drc_report_iter_step   5 \
  -verbose                1

check_antennas -report_file $build/reports/5_3_eco_antenna.rpt
puts "ECO      [drt::detailed_route_num_drvs] violations after detailed routing"
report_wire_length -detailed_route -summary
report_design_area

write_db $build/5_3_eco.odb
