#------------------------------------------------------------------------------
# port_register.tcl  Deliberate test bug: tile ready register at the centre
#------------------------------------------------------------------------------

# Never part of the design. The register that drives tile_in_ready is moved to the middle of the
# core's south edge, 330 um from its pin, which scripts/check_floorplan.tcl must report.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set moved ""
foreach inst [$block getInsts] {
  if {[string match {u_tile_stream.tile_in_ready*} [$inst getName]]} { set moved $inst }
}
if {$moved eq ""} { error "no register u_tile_stream.tile_in_ready found" }

$moved setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
puts "port_register: [$moved getName] moved to the middle of the south edge of the core"
write_db $::env(FAULT_DB)
