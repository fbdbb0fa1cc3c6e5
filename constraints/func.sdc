#------------------------------------------------------------------------------
# func.sdc  Functional mode constraints
#------------------------------------------------------------------------------

set core_clk_period   888.8
set hclk_period       2500.0
set scan_enable_value 0
set test_mode_value   0

source constraints/ventspils_age.sdc
