#------------------------------------------------------------------------------
# global_place.tcl  Scan flops, global placement and chain stitching
#------------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_replace.tcl
read_sdc constraints/$mode.sdc

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

write_db $build/4_1_global.odb
