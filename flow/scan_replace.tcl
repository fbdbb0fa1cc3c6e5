#------------------------------------------------------------------------------
# scan_replace.tcl  Swap every flip-flop for its scan twin
#------------------------------------------------------------------------------

# scan_replace crashes on ASAP7, and odb refuses swapMaster between masters with different pins, so each DFFHQN is
# rebuilt as the SDFH of the same drive and threshold, under its own name and on its own nets.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_enable] getNet]

set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr replaced
}
puts "Scan     $replaced flip-flops replaced by SDFH"

set plain [llength [get_cells -filter "ref_name =~ DFF*"]]
if {$plain > 0} { error "$plain flip-flops have no scan twin" }
