#------------------------------------------------------------------------------
# sram_side.tcl  Count the SRAM nets whose other end stands across the macro
#------------------------------------------------------------------------------
# A measurement for the run records, not a check: for every SRAM signal pin, the register that a read
# pin drives, or the cell that drives an input pin, is counted when it stands level with the macro on
# the far side from the macro's pins, so that the net must cross the macro on M6.
# Usage: DB=<database> openroad -no_init -no_splash -threads 1 -exit scripts/sram_side.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_out 0; set far_in 0; set total_in 0; set total_out 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set mbox [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set side [expr {2 * $px >= [$mbox xMin] + [$mbox xMax] ? 1 : -1}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      lassign [$inst getLocation] x y
      set far [expr {$side * ($x - $px) < 0 && $y >= [$mbox yMin] && $y <= [$mbox yMax]}]
      set where "[$macro getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        incr total_out
        if {$far} { incr far_out; puts "far read  $where -> [$inst getName] at [expr {$x / double($dbu)}]" }
      } else {
        incr total_in
        if {$far && [$other isOutputSignal]} {
          incr far_in; puts "far write $where <- [$inst getName] at [expr {$x / double($dbu)}]"
        }
      }
    }
  }
}
puts "read loads $total_out, far $far_out; write-side terms $total_in, far drivers $far_in"
