#------------------------------------------------------------------------------
# flip_macro.tcl  Deliberate test bug: one macro turned to R0
#------------------------------------------------------------------------------

# Never part of the design. Bank 3's low macro is turned from MY to R0 in place, which
# scripts/check_floorplan.tcl must report.
set block [ord::get_db_block]
set macro [$block findInst {bank\[3\].u_bank.u_sram_low.u_macro}]
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]

$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

write_db $::env(FAULT_DB)
