# Scan shift mode of cfr and cfr_pool8

# Functional dsp_clk period, which bounds the clock crossings in every mode
set functional_period 1017.25

# Clocks, scan on, environment, crossings and port budgets
source [file join [file dirname [info script]] shift_common.sdc]
