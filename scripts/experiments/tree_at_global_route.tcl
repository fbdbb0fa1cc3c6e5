#------------------------------------------------------------------------------
# tree_at_global_route.tcl  Clock tree variants judged on the global route (run 009)
#------------------------------------------------------------------------------

# An experiment, not a flow stage. From a placed database (FLOW_BUILD/4_place.odb) it builds a clock tree with the
# tree builder alone, optionally after cloning the clock gates (scripts/experiments/clone_clock_gates.tcl), and
# writes each register's latest clock arrival at SS, first on placement estimates (OUT) and then on a global
# route's parasitics (OUT.grt). The SRAM clock pins stay unconnected, and nothing is repaired.
#
#   FLOW_BUILD=build/flow8 FLOW_MODE=func FLOW_THREADS=3 CLONE=1 SINKS=24 SPAN="14 28" \
#   CTSARGS="-sink_clustering_max_diameter 14" ODB=/tmp/tree.odb OUT=/tmp/arrivals \
#   openroad -no_init -no_splash -threads 3 -exit scripts/experiments/tree_at_global_route.tcl

source flow/setup.tcl
load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clone_master ICGx2_ASAP7_75t_R
set clone_sinks $::env(SINKS)
set clone_span $::env(SPAN)
source scripts/experiments/clone_clock_gates.tcl
if {$::env(CLONE)} { clone_clock_gates $block; detailed_placement }
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { [$inst findITerm clk] disconnect } }

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -distance_between_buffers 60 -sink_clustering_enable -repair_clock_nets {*}$::env(CTSARGS)
set_propagated_clock [all_clocks]

proc write_arrivals {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest 0.0
    while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival])}] }
    $paths finish
    puts $out "[get_full_name $pin] [sta::time_sta_ui $latest]"
  }
  close $out
}

estimate_parasitics -placement
report_worst_slack -max
write_arrivals $::env(OUT)
write_db $::env(ODB)

foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_worst_slack -max
write_arrivals $::env(OUT).grt
