#------------------------------------------------------------------------------
# constraints.tcl  Block constraints of one mode for integration
#------------------------------------------------------------------------------

set flow  $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set mode  $::env(VIEWS_MODE)
set_thread_count $::env(VIEWS_THREADS)

#------------------------------------------------------------------------------
# Corners and layout
#------------------------------------------------------------------------------

source $flow/objects/vars.tcl
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }

read_db $flow/6_final.odb

# Both corners take the one extraction that the kit's rules give.
set spef $views/ventspils_age_ss.spef
foreach corner {slow fast} { read_spef -corner $corner $spef }

#------------------------------------------------------------------------------
# Mode constraints
#------------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival, which is found on the propagated tree
# and written out as each delay's reference pin.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner {slow fast} { read_spef -corner $corner $spef }

write_sdc -no_timestamp $views/ventspils_age_$mode.sdc
