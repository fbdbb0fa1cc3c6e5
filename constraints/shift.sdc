#------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
#------------------------------------------------------------------------------

set core_clk_period   10000.0
set hclk_period       10000.0
set scan_enable_value 1
set test_mode_value   1

source constraints/ventspils_age.sdc
