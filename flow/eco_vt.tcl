#------------------------------------------------------------------------------
# eco_vt.tcl  Threshold swaps on the extracted routed layout
#------------------------------------------------------------------------------

# The ECO stage times the nets that it changes from placement estimates, and the ECO route then routes every net
# again, so the routed layout ends a little off the repaired one (run 009: setup -33.6 ps on 42 endpoints at SS and
# 126 pins over the slew limit). This stage repairs what is left without touching a wire: it extracts the routed
# layout and moves cells on the failing paths, and drivers of the failing nets, to the SLVT flavour of the same
# cell. The flavours of an ASAP7 cell share one layout (pins, size and obstructions), so the routing stays as it is
# and stays clean; sign-off reads the same parasitics.
#
# A swap that makes a hold check fail is undone. Registers, clock gates and clock-tree cells are left alone, so
# that the clock tree and the scan shift paths keep their delays.

source flow/setup.tcl
source flow/report.tcl

# Round 1 follows the route (or the ECO stage's route); round 2 (ECO_VT_ROUND=2) follows the slew ECO and its mend,
# whose new wires pass beside kept nets and load them a little more (run 016: one kept net went from under 310 ps to
# 327 ps).
# Round 3 follows the second slew ECO round.
if {[info exists ::env(ECO_VT_ROUND)] && $::env(ECO_VT_ROUND) >= 2} {
  lassign [slew_stages [expr {$::env(ECO_VT_ROUND) - 1}]] - - vt_source vt_target
} else {
  set vt_source $eco_vt_source
  set vt_target 5_4_vt
}
load_stage $vt_source
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/${vt_target}_before.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage ${vt_target}_before

#------------------------------------------------------------------------------
# Candidates
#------------------------------------------------------------------------------

# Setup is met with this margin at SS, so that sign-off, which extracts again, still finds it met.
set setup_margin 10.0
# A swap may take hold slack at FF down to this margin, and no further.
set hold_margin  3.0
set max_rounds   12

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { return $flavour }
  return ""
}

# Only combinational logic cells and data buffers are swapped.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $name]} { return 0 }
  if {[flavour $master] ni {L R}} { return 0 }
  # clock-tree cells: any output net that is a clock net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
  }
  return 1
}

proc slvt_master {inst} {
  regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
  return [$::db findMaster $name]
}

set swapped {}
proc swap {inst} {
  set target [slvt_master $inst]
  if {$target eq "NULL"} { return 0 }
  dict set ::swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $target
  return 1
}

proc unswap {name} {
  set inst [$::block findInst $name]
  $inst swapMaster [$::db findMaster [dict get $::swapped $name]]
  dict unset ::swapped $name
}

# The instance of a timing point, or NULL at a port
proc point_inst {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} { return NULL }
  return [$::block findInst [get_full_name $inst]]
}

proc setup_ps {} { return [sta::time_sta_ui [sta::worst_slack_scene slow max]] }
proc hold_ps  {} { return [sta::time_sta_ui [sta::worst_slack_scene fast min]] }

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------


for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [point_inst $pin]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || ![swappable $inst]} continue
      incr count [swap $inst]
    }
  }
  puts [format "ECO-VT   setup round %d: %d paths under %.0f ps, %d cells swapped, WNS %.1f ps" \
    $round [llength $paths] $setup_margin $count [setup_ps]]
  if {$count == 0} break
}

#------------------------------------------------------------------------------
# Slew
#------------------------------------------------------------------------------

# A pin over the limit gets the SLVT flavour of its net's driver. The violators are read from the report, one line
# each: pin, limit, slew, slack and (VIOLATED).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  set count 0
  set over  [slew_violators]
  foreach name $over {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [point_inst $driver]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || ![swappable $inst]} continue
      incr count [swap $inst]
    }
  }
  puts "ECO-VT   slew round $round: [llength $over] pins over the limit, $count drivers swapped"
  if {$count == 0} break
}

#------------------------------------------------------------------------------
# Hold
#------------------------------------------------------------------------------

# A hold path that the swaps brought under the margin gets its swapped cells back.

for {set round 1} {$round <= $max_rounds} {incr round} {
  set count 0
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [point_inst $pin]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
          unswap $name
          incr count
        }
      }
    }
  }
  puts [format "ECO-VT   hold round %d: %d swaps undone, hold WNS %.1f ps at FF" $round $count [hold_ps]]
  if {$count == 0} break
}

puts [format "ECO-VT   %d cells swapped to SLVT, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [dict size $swapped] [setup_ps] [hold_ps]]
set file [open $build/reports/${vt_target}_swaps.txt w]
dict for {name master} $swapped { puts $file "$name $master [[[$block findInst $name] getMaster] getName]" }
close $file

report_stage $vt_target

# Extraction rewrites the routed wires without the router's patches (the short M2 and M3 pieces that extend a wire
# round a via or to minimum area): the first sign-off of run 010, on a database written after extraction, found
# 31,903 V1 enclosure markers and 6 wires missing from the GDS. The swaps are therefore applied to a fresh copy of
# the routed database, read apart from the one that was extracted.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$vt_source.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swapped {
  set target [$routed findMaster [[[$block findInst $name] getMaster] getName]]
  [$routed_block findInst $name] swapMaster $target
}
odb::write_db $routed $build/$vt_target.odb
puts "ECO-VT   [dict size $swapped] swaps applied to the routed database as it was read"
