#------------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed layout for the ECO
#------------------------------------------------------------------------------

# Extraction rewrites the routed wires and drops the router's patches, so it runs in a session of its own that
# writes only the SPEF, and the ECO stage keeps a routed database that the router left clean.
source flow/setup.tcl

set source [dict get {1 5_2_route 2 5_3_eco} $::env(ECO_ROUND)]
set target [dict get {1 5_3_eco 2 5_4_eco} $::env(ECO_ROUND)]
load_stage $source

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/${target}_before.spef
