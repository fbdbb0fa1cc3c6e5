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

# Resistance-aware routing of the critical nets stopped the first repair of run 006 in the incremental route
# (GRT-0183, heap underflow in 3D maze routing), so the router runs without it.
global_route \
  -congestion_iterations       50 \
  -congestion_report_file      $build/reports/5_1_congestion.rpt \
  -verbose

#------------------------------------------------------------------------------
# Repair on global-route parasitics
#------------------------------------------------------------------------------

# Setup and hold repair add and move cells, and the incremental route that follows moves wires again, so a second
# round works on the routes of the first. Run 004 lost 50 ps of setup and left 128 slew violations in that step when
# it ran once. Hold repair routes the changed nets again after every buffer, and at a margin of 20 ps it ran for
# more than 80 minutes in run 006, so the margin stays at 10 ps and the ECO stage repairs hold on the routed layout.
set setup_margin 0
set hold_margin  10
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  for {set pass 0} {$pass < 3} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin
  }

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair$round.rpt
}

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_final.rpt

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

