#------------------------------------------------------------------------------
# report.tcl  Timing and cell summary of a stage
#------------------------------------------------------------------------------

# Setup and hold at both corners, clock skew and latency, cells by threshold and the worst paths, printed and
# written to reports/STAGE_timing.rpt
proc report_stage {stage} {
  set report $::build/reports/${stage}_timing.rpt
  set lines {}
  lappend lines [format "%-8s %-6s %10s %12s" check corner "WNS (ps)" "TNS (ps)"]
  foreach {check side} {setup max hold min} {
    foreach corner {slow fast} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
      lappend lines [format "%-8s %-6s %10.1f %12.1f" $check $corner $worst $total]
    }
  }

  # cells by threshold, without macros, taps and fill
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} { dict incr counts $flavor }
    incr total
  }
  lappend lines [format "cells    %d placed, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

  foreach line $lines { puts "$stage  $line" }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file

  report_clock_skew                                                      >> $report
  report_clock_skew -hold                                                >> $report
  report_clock_latency -clocks core_clk -include_internal_latency        >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $report
  report_design_area                                                     >> $report
  report_clock_skew
  report_design_area
}
