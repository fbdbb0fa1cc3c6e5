#------------------------------------------------------------------------------
# setup.tcl  Libraries, corners and settings shared by the stages
#------------------------------------------------------------------------------

set build   $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)
set mode    $::env(FLOW_MODE)
set_thread_count $threads

source flow/settings.tcl

# A revision's own settings file, named by FLOW_SETTINGS, overrides some of the shared ones.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# Library paths as ORFS resolved them for synthesis
source $build/objects/vars.tcl

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }

#------------------------------------------------------------------------------
# Stage helpers
#------------------------------------------------------------------------------

# The slew ECO runs in rounds (settings: slew_rounds). Each round starts from the threshold swaps before it, splits
# the nets over the slew limit, routes the nets that it changes, mends the router's markers and swaps thresholds
# again. ECO_SLEW_ROUND names the round that a stage belongs to (default 1).
proc slew_round {} {
  if {[info exists ::env(ECO_SLEW_ROUND)] && $::env(ECO_SLEW_ROUND) ne ""} { return $::env(ECO_SLEW_ROUND) }
  return 1
}
# Stage names of a round: the swaps that it starts from, its route, its mend and its swaps
proc slew_stages {round} {
  return [dict get {1 {5_4_vt 5_5_slew 5_6_mend 5_7_vt} 2 {5_7_vt 5_8_slew 5_9_mend 5_10_vt}} $round]
}

proc load_stage {name} {
  read_db $::build/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock nets are routed on M5 and above, whose resistance is well under the platform's default.
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
}

# Repair leaves a net held by case analysis unbuffered, so the mode pins are set free for slew, capacitance and wire
# repair (the scan enable and test mode trees), and held again afterwards. The margin is in percent.
proc repair_electrical {margin} {
  set held {}
  foreach port {scan_enable test_mode} {
    set pin [sta::get_port_pin [get_ports $port]]
    dict set held $port [sta::pin_case_logic_value $pin]
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $margin -cap_margin $margin
  dict for {port value} $held { set_case_analysis $value [get_ports $port] }
}
