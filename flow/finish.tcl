# Finish

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [stage_file eco odb]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires over them.
filler_placement $env(CFR_FILL_CELLS)
global_connect
check_placement -verbose

write_stage finish
write_def [stage_file finish def]
write_verilog [stage_file finish v]
report_design_area
