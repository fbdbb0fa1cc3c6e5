#------------------------------------------------------------------------------
# eco_slew.tcl  Last repair on the routed layout, routing only the nets that it changes
#------------------------------------------------------------------------------

# The ECO stage (eco.tcl) routes every net again, and every route detours a different set of long nets round the
# macro row, so the routed layout ends with pins over the slew limit that the repair had met (run 010: 83 pins after
# the threshold swaps, all driven by SLVT cells already). This stage splits each net over the slew limit with a
# buffer on its own route, and repairs setup and hold, on the extracted layout of the threshold-swap stage; only the
# nets that it changes lose their wires: every other net keeps the wires that were extracted, so it keeps its
# parasitics and cannot detour again. Unchanged cells are locked while the new and resized ones are legalized.
#
# The threshold-swap stage's SPEF (5_4_vt_before.spef) is the extraction of the same wires, since a swap moves no
# wire. The router's session of its own (eco_route.tcl with ECO_STAGE=5_5_slew) routes the changed nets.
#
# A second round (ECO_SLEW_ROUND=2, where slew_rounds is 2) starts from the swaps after the first round's mend
# (5_7_vt) and writes 5_8_slew_unrouted; it splits the nets that the first round's route and mend left over the
# limit (B0, run 017: 19 pins within 16 ps of it) and repairs the setup that they left.

source flow/setup.tcl
source flow/report.tcl
source flow/guides.tcl

lassign [slew_stages [slew_round]] source target
load_stage $source
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set snapshot [snapshot_layout $block]

# Nets that the repair adds or changes are timed from placement estimates, every other net from the extraction.
set spef $build/${source}_before.spef
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage ${target}_before

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

source flow/corridor.tcl
corridor_setup $block $macro_halo

# The repair's own buffering (repair_design) places its buffers on an estimate of the net's Steiner tree, which over
# the macro row stand in the channels between the SRAMs; their nets then crossed the SRAMs on M6, where kept wires
# take every track, and the route ended with 50 shorts there (run 016). So every net with a pin over the slew limit
# on the extracted wires gets one buffer halfway along its own route (flow/corridor.tcl), and the two nets are routed
# inside that route's guides. The limit is tightened by this margin (percent) for the search.
set electrical_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 3}]
set buffer_cell BUFx8_ASAP7_75t_L

# The mode pins are set free, as in repair_electrical, since a net that case analysis holds has no slew.
set held {}
foreach port {scan_enable test_mode} {
  dict set held $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  unset_case_analysis [get_ports $port]
}

proc slew_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  return [sta::redirect_string_end]
}
# The library's limit, read from the report before the margin
set limit ""
foreach line [split [slew_report] "\n"] {
  if {[regexp {^\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> limit]} break
}
set over {}
if {$limit ne ""} {
  set_max_transition [expr {$limit * (1.0 - $electrical_margin / 100.0)}] [current_design]
  foreach line [split [slew_report] "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend over $pin }
  }
  set_max_transition $limit [current_design]
}
dict for {port value} $held { if {$value ne "X"} { set_case_analysis $value [get_ports $port] } }

# Sinks over the limit, by net
set sinks {}
foreach name [lsort -unique $over] {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] { if {![$other isOutputSignal]} { dict lappend sinks [$net getName] $other } }
  } else {
    dict lappend sinks [$net getName] $iterm
  }
}
puts "ECO-SLEW [llength [lsort -unique $over]] pins over [format %.1f $electrical_margin]% under the limit of\
  [expr {$limit eq "" ? "(none)" : $limit}], on [dict size $sinks] nets"

# The split follows a net's guides. A net that the first round left alone has none in a later round's database,
# since the first round's route kept its wires without guides: it gets those of the first round's route (a net that
# that round changed) or of the first route (5_4_vt), which hold its wires (the mend routes a kept net inside the
# latter).
if {$source ne "5_4_vt"} {
  set restored 0
  foreach from [list [lindex [slew_stages 1] 1] 5_4_vt] {
    set old_db [odb::dbDatabase_create]
    odb::read_db $old_db $build/$from.odb
    set old_block [[$old_db getChip] getBlock]
    foreach name [dict keys $sinks] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getGuides]] > 0} continue
      set old [$old_block findNet $name]
      if {$old eq "NULL"} continue
      foreach guide [$old getGuides] {
        set layer [[[ord::get_db] getTech] findLayer [[$guide getLayer] getName]]
        set box [$guide getBox]
        odb::dbGuide_create $net $layer $layer [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
      }
      if {[llength [$net getGuides]] > 0} { incr restored }
    }
    odb::dbDatabase_destroy $old_db
  }
  puts "ECO-SLEW $restored nets get guides from earlier databases"
}

set splits {}
set index 0
dict for {name list} $sinks {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ECO-SLEW $name not split: the net is gone"
    continue
  }
  # A register drives its net with an x1 output stage, which the threshold swaps leave alone, so half the route is
  # still too long for it (B0, run 018: bank[1].u_bank.read_cw_pending drove three pins over the limit, up to 327.7
  # ps, after a split halfway along its 75 um route). Such a net gets its buffer a tenth of the way along, and the
  # buffer drives every sink.
  set share 0.5
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set share 0.1 }
  }
  # a later round's buffers are named apart from the first round's (corridor_buf_2_0, ...)
  set split [corridor_split $net $list $buffer_cell [expr {[slew_round] > 1 ? "[slew_round]_$index" : $index}] $share]
  if {$split eq ""} {
    puts "ECO-SLEW $name not split: $::corridor_reason"
    continue
  }
  lassign $split buffer_name net_name driver_net old_guides bx by loads length
  puts [format "ECO-SLEW %s split by %s at (%.1f, %.1f) um, %.1f of the way, %d loads beyond, route %.0f um" $name \
    $buffer_name [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] $share $loads $length]
  lappend splits [list $driver_net $buffer_name $net_name $old_guides $bx $by]
  incr index
}
puts "ECO-SLEW [llength $splits] of [dict size $sinks] nets split on their route"

# The changed nets are estimated with the platform's wire setting before setup and hold are repaired.
foreach net [changed_nets $block $snapshot] {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]] }
  if {$sta_net eq ""} { error "ECO-SLEW changed net [$net getName] not found in the timing graph" }
  est::estimate_parasitic_net $sta_net
}
report_stage ${target}_split

# Setup that the threshold swaps left (B0's run 015: -7.4 ps on 4 endpoints) is repaired to this margin (ps), which
# covers the changed nets' estimate until they are routed.
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold, last. Its buffers are short nets at the endpoints, estimated by the repair.
set hold_margin 2
repair_timing -hold -hold_margin $hold_margin

puts "ECO-SLEW [legalize_changed $block $snapshot] cells held in place during legalization"

# Changed nets keep the estimates of the repair, the others their extracted parasitics.
report_stage ${target}_repaired

#------------------------------------------------------------------------------
# Guides and wires
#------------------------------------------------------------------------------

# Changed nets lose their wires and get guides from a fresh global route. Every other net keeps its wires and loses
# its guides, so that track assignment and the router have nothing of its to assign (run 010's trial with the guides
# kept assigned every net again, and met 1.3 million markers).
lassign [route_changed $block $snapshot 1] changed unchanged
# Both nets of a split take the old net's guides, with a box from the buffer to the cut point.
foreach split $splits {
  lassign $split name buffer_name net_name old_guides bx by
  set box [[$block findInst $buffer_name] getBBox]
  foreach part [list $name $net_name] {
    corridor_guides [$block findNet $part] $old_guides $box $bx $by \
      [[[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  incr kept
}
puts "ECO-SLEW $changed nets changed with new guides, $kept nets keep their wires"

write_db $build/${target}_unrouted.odb
