#------------------------------------------------------------------------------
# ventspils_age.sdc  Clocks, ports and crossings of every mode
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period     [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan enable and test mode are held at the values of the mode read in (func 0 0, shift 1 1, capture 0 1).
set_case_analysis $scan_enable_value [get_ports scan_enable]
set_case_analysis $test_mode_value   [get_ports test_mode]

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports -filter "direction == output" ring_*]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is a typical-corner view only, so its delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

#------------------------------------------------------------------------------
# core_clk interfaces
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ring ports
set ring_inputs  [get_ports -filter "direction == input"  ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$core_outside -max 470 $ring_inputs
set_input_delay  {*}$core_outside -min 0   $ring_inputs
set_output_delay {*}$core_outside -max 470 $ring_outputs
set_output_delay {*}$core_outside -min 0   $ring_outputs

# tile stream
set tile_inputs  [get_ports -filter "direction == input"  tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay  {*}$core_outside -max 320 $tile_inputs
set_input_delay  {*}$core_outside -min 0   $tile_inputs
set_output_delay {*}$core_outside -max 320 $tile_outputs
set_output_delay {*}$core_outside -min 0   $tile_outputs

#------------------------------------------------------------------------------
# hclk interfaces
#------------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

# AHB-Lite, its reset and done
set ahb_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp done}]
set_input_delay  {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------

# Chain 15 holds the hclk registers and chains 0 to 14 the core_clk registers.
set scan_budget_core [expr {0.2 * $core_clk_period}]
set scan_budget_hclk [expr {0.2 * $hclk_period}]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set outside $hclk_outside
    set budget  $scan_budget_hclk
  } else {
    set outside $core_outside
    set budget  $scan_budget_core
  }
  set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0       [get_ports "scan_out\[$chain\]"]
}

#------------------------------------------------------------------------------
# Clock crossings
#------------------------------------------------------------------------------

# The command code and configuration that the core samples are a copy that the COMMAND write takes as it raises the
# request, and no reset clears it; the completion code is written at the edge that raises acknowledge, and acknowledge
# and the code stay, through a core reset too, until the request falls. Each word is therefore still while the other
# side may sample it, and is read no sooner than one destination period after its request or acknowledge can first be
# sampled, because that bit passes a two-flop synchronizer. A bound of the shorter of the two periods (888.8 ps in the
# functional mode) lets every bit settle before it is read in either direction, and hold is not checked between the
# unrelated clocks.
set crossing_bound [expr {min($core_clk_period, $hclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_rst_n is asynchronous and reaches the reset synchronizer, and in test mode the core registers through its
# bypass. Bounding it to one core_clk period of the mode (888.8 ps, or the 10 ns test clock) lets every register that it
# drives see an edge within the cycle in which it is released. The zero input delay only gives the bound its start, so
# hold is not checked.
set reset_bound $core_clk_period
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
