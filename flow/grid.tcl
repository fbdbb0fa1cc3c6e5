#------------------------------------------------------------------------------
# grid.tcl  Power grid from the rails to the M8 supply pins
#------------------------------------------------------------------------------

source flow/setup.tcl
load_stage 2_floorplan

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# The M8 straps are the block's supply pins, where the parent grid feeds it. One pair every 20 um puts the feed points
# of each net 20 um apart, inside the 40 um that the drop budget allows.
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 4.000

# The generated V6 and V7 arrays stand closer than the 45 nm cut spacing of the rule deck, so the cut pitch is set.
# Left dense, the M1 to M2 rail vias came to 5.5 million cuts, all of them in the detailed router's region query
# (run 007). One cut every 1.08 um keeps each cell within 0.54 um of one.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 1.08
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

#------------------------------------------------------------------------------
# SRAM grid
#------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars, which the core grid's M5 straps cross over the macro.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_grid.odb
