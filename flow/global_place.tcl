# Global placement

source [file join [file dirname [info script]] common.tcl]

read_stage scan
apply_dont_use
check_constraints
check_supplies
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

# Place for timing with the clocks still ideal
global_placement -timing_driven -density $env(CFR_PLACE_DENSITY)

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

write_stage global_place
write_def [stage_file global_place def]
write_verilog [stage_file global_place v]
report_stage global_place
