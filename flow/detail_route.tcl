# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_corners global_route 1
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS) -clock $env(CFR_CLOCK_LAYERS)
set dir [file join $env(CFR_BUILD_DIR) detail_route]
file mkdir $dir
lassign [split $env(CFR_SIGNAL_LAYERS) -] bottom top

# Route
detailed_route -output_drc $dir/drc_first.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Time the routed wires
extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef $dir/first_route.spef
read_spef $dir/first_route.spef
report_corners detail_route before_repair

# Repair hold on the extracted wires and route the changes
global_route -start_incremental
repair_timing -hold -hold_margin $env(CFR_ROUTED_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Check antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $dir/antenna.rpt

# Save before extraction, which drops the router's patches
write_stage detail_route
write_def [stage_file detail_route def]
write_verilog [stage_file detail_route v]

extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef [stage_file detail_route spef]
read_spef [stage_file detail_route spef]
report_stage detail_route
report_corners detail_route
report_clock_tree [file join $dir clocks.rpt]
