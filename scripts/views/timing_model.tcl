#------------------------------------------------------------------------------
# timing_model.tcl  Extracted parasitics and Liberty model of one corner
#------------------------------------------------------------------------------

set flow     $::env(FLOW_BUILD)
set views    $::env(VIEWS_BUILD)
set corner   $::env(VIEWS_CORNER)
set revision $::env(VIEWS_REVISION)
set_thread_count $::env(VIEWS_THREADS)

#------------------------------------------------------------------------------
# Libraries of the corner
#------------------------------------------------------------------------------

# Only this corner is loaded, because with several loaded every arc of the model takes the slowest corner's
# clock-to-output delay.
source $flow/objects/vars.tcl
source $::env(PLATFORM_TCL)
switch $corner {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "no libraries for the corner $corner" }
}
foreach library $libraries { read_liberty $library }

read_db $flow/6_final.odb

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' parasitics are the same.
set spef $views/ventspils_age_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

#------------------------------------------------------------------------------
# Model constraints
#------------------------------------------------------------------------------

# The functional constraints less the driving cell of the clock ports, whose delay would otherwise be counted
# into every arc of the model. The parasitics are read again, since loads set after them are timed wrongly.
set ::clock_tree_built 1
read_sdc $views/model/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

#------------------------------------------------------------------------------
# Liberty model
#------------------------------------------------------------------------------

set model $views/model/ventspils_age_$corner.lib
write_timing_model -library_name ventspils_age_$corner -cell_name ventspils_age $model

set file [open $model]
set text [read $file]
close $file

# The supply ports come out as signal inputs with no capacitance. They are written as pg_pin groups, as in the
# kit's libraries, so that the model's signal pins are exactly the netlist's ports.
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set count [regsub {nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set group   [format "pg_pin(\"%s\") {\n      voltage_name : \"%s\";\n      pg_type : %s;\n    }" $name $name $type]
  incr count [regsub $pattern $text $group text]
}
if {$count != 3} { error "the supply pins of $model were not found as written by write_timing_model" }

set file [open $views/ventspils_age_$corner.lib w]
puts $file "/* ventspils_age [string toupper $revision], [string toupper $corner] corner, functional mode"
puts $file "   Written by OpenROAD write_timing_model (scripts/views/timing_model.tcl) from the extracted final layout."
puts $file "   The fakeram_256x128 macros have a typical-only Liberty view, so figures of paths through them are"
puts $file "   estimates at every corner. */"
puts -nonewline $file $text
close $file
