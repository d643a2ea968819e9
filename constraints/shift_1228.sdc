# Scan shift mode of the speed grade cfr_1228

# Functional dsp_clk period, which bounds the clock crossings in every mode
set functional_period 813.80

# Clocks, scan on, environment, crossings and port budgets
source [file join [file dirname [info script]] shift_common.sdc]
