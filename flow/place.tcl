#------------------------------------------------------------------------------
# place.tcl  Port buffers, timing repair and detailed placement
#------------------------------------------------------------------------------

source flow/setup.tcl
load_stage 4_1_global
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/$mode.sdc

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Synthesis leaves one tie cell for every constant in the block, so each load gets its own.
foreach {cell port} {TIELOx1_ASAP7_75t_L L  TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# buffer_ports leaves out inputs held by case analysis, so the mode pins get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_enable test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_input
}

estimate_parasitics -placement
repair_electrical 0

repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/reports/4_place_timing.rpt
report_wns -max                                           >  $report
report_tns -max                                           >> $report
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area                                        >> $report
report_wns -max
report_tns -max
report_design_area

write_db $build/4_place.odb
