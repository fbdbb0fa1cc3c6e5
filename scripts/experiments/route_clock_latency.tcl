#------------------------------------------------------------------------------
# route_clock_latency.tcl  Global-route settings judged by the clock arrivals (run 009)
#------------------------------------------------------------------------------

# An experiment, not a flow stage. From a database with its clock tree (FLOW_BUILD/5_1_cts.odb) it routes globally
# with the extra router options in GRARGS and writes each register's latest clock arrival at SS on the route's
# parasitics (OUT), with setup and hold before and after the route in the log.
#
#   FLOW_BUILD=build/flow8 FLOW_MODE=func FLOW_THREADS=3 GRARGS="-critical_nets_percentage 10 -resistance_aware" \
#   ODB=/tmp/grt.odb OUT=/tmp/arrivals openroad -no_init -no_splash -threads 3 -exit scripts/experiments/route_clock_latency.tcl

source flow/setup.tcl
load_stage 5_1_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} { set_global_routing_layer_adjustment $layer $adjustment }
report_worst_slack -max
global_route -congestion_iterations 50 -verbose {*}$::env(GRARGS)
estimate_parasitics -global_routing
write_db $::env(ODB)
report_worst_slack -max
report_worst_slack -min
report_tns
set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins -clock core_clk] {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest 0.0
  while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival])}] }
  $paths finish
  puts $out "[get_full_name $pin] [sta::time_sta_ui $latest]"
}
close $out
