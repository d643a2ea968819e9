# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_corners global_route 1
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS) -clock $env(CFR_CLOCK_LAYERS)
set dir [file join $env(CFR_BUILD_DIR) detail_route]
file mkdir $dir
lassign [split $env(CFR_SIGNAL_LAYERS) -] bottom top

# Route
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Save before extraction, which drops the router's patches
write_stage detail_route
write_def [stage_file detail_route def]
write_verilog [stage_file detail_route v]

# Time the routed wires
extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef [stage_file detail_route spef]
read_spef [stage_file detail_route spef]
report_stage detail_route
report_corners detail_route
