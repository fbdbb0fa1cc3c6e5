#------------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its parasitics
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
load_stage 5_1_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# Over the macro row only M6 runs horizontally, and the 1,024 bus wires cross it there. The platform's derating of
# a quarter on every layer left the row short of horizontal tracks (25,000 overflows on M4 above the macros), so the
# horizontal layers M4 and M6 are derated by 5% only. The router stops with an error on overflow, so no congested
# layout reaches detailed routing.
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without priority, the router detours clock nets round the macro row, where the bus wires fill M6, and leaves
# run on M2 and M3 through the signal traffic: in run 008 the registers' clock arrivals moved from 526 to 549 ps
# (10th to 90th percentile, placement estimate) to 587 to 699 ps on the global route, and setup from -7.5 to
# -400.3 ps. Resistance-aware routing of the critical nets, which always include the clock nets, keeps them on the
# low-resistance upper layers and off the detours: on the same tree 499 to 533 ps, and setup -58.8 ps (run 009).
# It stopped run 006's repair with GRT-0183 (heap underflow in 3D maze routing), an error reported on nets with a
# non-default rule, so the tree builder's rules (double spacing on the trunk) are removed first. The B0 trial of
# run 009 met it again on a new buffer's net without such a rule, in the repair after the route.
# Slew, capacitance and long wires are repaired on placement estimates before the route. Repaired after it, in the
# router's incremental mode, a new buffer's net stopped the flow with GRT-0183 (runs 009 and 013). Repaired on a
# first route read back as a SPEF, the routed A0 layout had more misses than without it (393 pins against 276),
# since the next route took detours of its own round the macro row (run 013). Slew is left to the ECO stage.
repair_design

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Routing  non-default rules removed from $ndr_nets clock nets"

global_route \
  -congestion_iterations       50 \
  -critical_nets_percentage    $critical_nets \
  -resistance_aware \
  -congestion_report_file      $build/reports/5_1_congestion.rpt \
  -verbose

#------------------------------------------------------------------------------
# Repair on global-route parasitics
#------------------------------------------------------------------------------

# Setup repair on the router's own parasitics routes every changed net again at once, which is slow but keeps the
# estimate true. Two faster ways read far worse once routed (run 007): a repair on a SPEF of the route, in which
# changed nets fall back to the placement estimate, left -547.9 ps on a fresh route, and a second global_route in
# the same session left routes that missed the moved pins. Hold repair here ran past 70 minutes in run 006, so hold
# is left to the ECO stage.
estimate_parasitics -global_routing
report_stage 5_1_grt_before
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

#------------------------------------------------------------------------------
# Centre cut
#------------------------------------------------------------------------------

# The four 256-bit buses cross the middle of the block, so the horizontal layers' use of the column of routing
# cells at the centre is the floorplan's figure of merit.
set grid    [$block getGCellGrid]
set columns [$grid getGridX]
set centre  [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set column  0
while {$column + 1 < [llength $columns] && [lindex $columns [expr {$column + 1}]] <= $centre} { incr column }
set rows [llength [$grid getGridY]]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] > 7} continue
  set capacity 0.0
  set usage    0.0
  set peak     0.0
  for {set row 0} {$row < $rows} {incr row} {
    set cell_capacity [$grid getCapacity $layer $column $row]
    set cell_usage    [$grid getUsage $layer $column $row]
    set capacity [expr {$capacity + $cell_capacity}]
    set usage    [expr {$usage + $cell_usage}]
    if {$cell_capacity > 0} { set peak [expr {max($peak, $cell_usage / $cell_capacity)}] }
  }
  puts [format "Centre   %-3s %5.0f of %5.0f tracks used (%.0f%%), busiest cell %.0f%%" [$layer getName] $usage \
    $capacity [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] [expr {100 * $peak}]]
}

estimate_parasitics -global_routing
report_stage 5_1_grt
report_wire_length -global_route -summary
write_db $build/5_1_grt.odb

