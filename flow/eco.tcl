#------------------------------------------------------------------------------
# eco.tcl  Repair on the routed layout
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
load_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Snapshot of the routed netlist
#------------------------------------------------------------------------------

# Each net is keyed by its pins, with the master and place of each cell, so that a net whose driver was resized or
# whose cell moved counts as changed too.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

set before [net_signatures $block]

# Every net that the repair leaves alone gets its old guides back after the global route below, so that detailed
# routing redraws it much as before.
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set saved {}
  foreach guide [$net getGuides] {
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides [$net getName] $saved
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# The repair times the extracted wires, and a net that it changes is estimated from placement. The global route is
# then built afresh for the guides of the changed nets. The incremental global route stopped on the routed layout
# whenever the repair changed a net (GRT-0703), whether its routes were read back from the guides or built first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/5_3_eco_before.spef
write_spef $spef
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage 5_3_eco_before

set hold_margin 5
repair_design
repair_timing -setup -repair_tns 100
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin
}
repair_design
detailed_placement
report_stage 5_3_eco_repaired

foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware

#------------------------------------------------------------------------------
# Guides and wires
#------------------------------------------------------------------------------

# Nets that the repair left alone get their old guides back, and every signal wire is removed. Detailed routing of
# the repaired netlist from these guides redraws the unchanged nets much as before. With the old wires kept, track
# assignment ran past 34 GB on the first try.
set after     [net_signatures $block]
set changed   0
set unchanged 0
dict for {name signature} $after {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    incr changed
    continue
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach saved [dict get $guides $name] {
    lassign $saved layer via_layer box congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  incr unchanged
}
puts "ECO      [dict size $after] nets: $changed changed with new guides, $unchanged with their old guides"

write_db $build/5_3_eco_unrouted.odb
