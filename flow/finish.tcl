#------------------------------------------------------------------------------
# finish.tcl  Fill, final views and extracted timing
#------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
# The threshold swaps of the last slew ECO round
load_stage [lindex [slew_stages $slew_rounds] 3]

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# Plain fill only, of every threshold, since a gap takes the filler of its neighbours' implant. Decap cells placed
# after routing can break spacing to the wires above them.
filler_placement [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
check_placement -verbose
global_connect

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF are written first.
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

#------------------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------------------

# The kit has one extraction rule set, so both corners read the same SPEF. The constraints come between two reads,
# since a load set after the parasitics is timed wrongly until they are read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef

foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }

report_stage 6_final
