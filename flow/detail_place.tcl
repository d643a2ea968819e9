# Detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage spares
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

# Buffer every port that switches, scan ports included now that the chains reach them
buffer_ports -inputs -outputs

# Repair setup with the placed wires
# Where the cell's settings bound the leakage of a resized cell, the bound is kept in the database for the later
# repairs too.
estimate_parasitics -placement
if {$env(CFR_SIZING_LEAKAGE_LIMIT) ne ""} {
    set_opt_config -limit_sizing_leakage $env(CFR_SIZING_LEAKAGE_LIMIT)
}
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
