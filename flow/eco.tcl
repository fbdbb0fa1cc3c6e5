#------------------------------------------------------------------------------
# eco.tcl  Repair on the extracted routed layout
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl

# Round 1 repairs the routed layout. Round 2 repairs it again once the nets that round 1 changed have been routed
# and can be extracted, since round 1 timed them from placement estimates.
set round  $::env(ECO_ROUND)
set source [dict get {1 5_2_route 2 5_3_eco} $round]
set target [dict get {1 5_3_eco 2 5_4_eco} $round]

load_stage $source
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Snapshot of the routed netlist
#------------------------------------------------------------------------------

# Threshold flavours of a cell share one layout, so a threshold swap leaves the pins where they were.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return "$name [$inst getLocation] [$inst getOrient]"
}

# Each net is keyed by its pins and the footprint of each pin's cell, so a net whose driver was resized or whose
# cell moved counts as changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [footprint [$iterm getInst]]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint $inst] [$inst getPlacementStatus]]
}

# Unchanged nets get their old guides back after the global route below.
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
# Extracted timing
#------------------------------------------------------------------------------

# The SPEF comes from the extraction stage (extract.tcl). A net that the repair changes is estimated from placement,
# so the placement estimate is set up under the SPEF.
set spef $build/${target}_before.spef
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage ${target}_before

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# The flow's extraction read run 005 35 ps better at SS than sign-off's (-117.1 against -152.4 ps), so setup is
# repaired with that margin.
set setup_margin 35
set hold_margin  5
# The ECO route routes every net again, and run 009's sign-off found 126 pins up to 29% over the slew limit that the
# repair had left just under it; slew and capacitance are repaired with this margin (percent).
set electrical_margin 15

repair_electrical $electrical_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin
}
repair_electrical $electrical_margin

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that the nets of
# their neighbours keep their guides (run 005 moved 7,410 nets in legalization, run 007's trial 457).
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] was status
  if {$was ne [footprint $inst] || $status eq "LOCKED"} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set status [lindex [dict get $cells_before $name] 1]
  if {$status ne "LOCKED"} { $inst setPlacementStatus $status }
}
check_placement -verbose
puts "ECO      $locked cells held in place during legalization"

estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage ${target}_repaired

#------------------------------------------------------------------------------
# Guides and wires
#------------------------------------------------------------------------------

# The incremental global route stops on a routed database once a net has changed (GRT-0703), so the guides of the
# changed nets come from a fresh global route, and every other net keeps its old guides. Every signal wire is then
# removed: with the wires of unchanged nets kept, the router's first iteration counted 1.5 million markers at 40%
# and ran out of memory at 37.6 GB (run 007).
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The same router settings as the global-route stage, so that changed nets get guides of the same kind.
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
global_route -congestion_iterations 50 -critical_nets_percentage $critical_nets -resistance_aware

# ECO_KEEP_WIRES=1 keeps the wires of unchanged nets, so that the router only routes the changed ones. It does not
# work with this router: in run 009 its first iteration counted 1.3 million markers at 30%, nearly all of them end
# markers of 18 nm on M2 and M3 at the kept wires, and it was stopped when memory ran short. Run 010 repeated it on
# the same database with the guides of the kept nets removed as well (830 nets to route, 61,321 kept): no marker
# was counted by 10% of the first iteration, but that 10% took 4.1 minutes and 12.7 GB, slower than a whole new
# route (1.7 minutes and 9.5 GB at 10% in run 009), because the router still opens every region of the block. It
# stays off; the threshold-swap stage (eco_vt.tcl) repairs the routed layout without a new route.
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
set changed   0
set unchanged 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
  if {$wire ne "NULL" && !($keep_wires && $same)} { odb::dbWire_destroy $wire }
  if {!$same} {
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
puts "ECO      round $round: $changed nets changed with new guides, $unchanged with their old guides"

write_db $build/${target}_unrouted.odb
