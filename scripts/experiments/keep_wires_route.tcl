#------------------------------------------------------------------------------
# keep_wires_route.tcl  ECO detailed route with the wires of unchanged nets kept (run 010)
#------------------------------------------------------------------------------

# An experiment, not a flow stage. It loads the ECO stage's output written with ECO_KEEP_WIRES=1
# (FLOW_BUILD/5_3_eco_unrouted.odb: changed nets without wires and with new guides, every other net with its routed
# wires), removes the guides of every net that still has its wires, so that the router has nothing to assign to
# them, and routes. Run 010 stopped it at 10% of the first iteration (4.1 minutes, 12.7 GB, no marker counted).
#
#   FLOW_BUILD=build/incr_test FLOW_MODE=func FLOW_THREADS=4 EXP_ITERS=12 \
#   openroad -no_init -no_splash -threads 4 -exit scripts/experiments/keep_wires_route.tcl

source flow/setup.tcl
load_stage 5_3_eco_unrouted
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set kept 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    incr kept
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  } else {
    incr routed
  }
}
puts "EXP nets kept with wires and no guides $kept, to route $routed"
detailed_route -output_drc $build/reports/keep_drc.rpt -droute_end_iter $::env(EXP_ITERS) -verbose 1
puts "EXP violations [drt::detailed_route_num_drvs]"
write_db $build/keep_routed.odb
