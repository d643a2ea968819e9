# Functional mode at 1228.8 MHz, the speed grade cfr_1228

# Clocks
set functional_period 813.80
create_clock -name dsp_clk -period $functional_period [get_ports dsp_clk]
create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
set_clock_uncertainty 250 [get_clocks pclk]

# Scan off, environment, crossings and port budgets
source [file join [file dirname [info script]] func_common.sdc]
