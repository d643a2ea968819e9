# Detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage spares
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

# Buffer every port that switches, scan ports included now that the chains reach them
buffer_ports -inputs -outputs

# Repair setup with the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(CFR_SETUP_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage place
write_def [stage_file place def]
write_verilog [stage_file place v]
report_stage place
