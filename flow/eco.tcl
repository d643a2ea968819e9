# Routed repair

source [file join [file dirname [info script]] common.tcl]

read_corners detail_route 1
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS) -clock $env(CFR_CLOCK_LAYERS)
set dir [file join $env(CFR_BUILD_DIR) eco]
file mkdir $dir
lassign [split $env(CFR_SIGNAL_LAYERS) -] bottom top

# Time the routed layout on its extracted wires
read_spef [stage_file detail_route spef]
report_corners eco before_repair

# Repair hold, then setup, on the extracted wires
# Only the nets that the repair changes lose their wires; the incremental global route plans them and the detailed
# router routes them again around the wires that stay.
global_route -start_incremental
unset_dont_use $env(CFR_HOLD_BUFFER)
repair_timing -hold -hold_margin $env(CFR_ROUTED_HOLD_MARGIN)
set_dont_use $env(CFR_HOLD_BUFFER)
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Check antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $dir/antenna.rpt

# Save before extraction, which drops the router's patches
write_stage eco
write_def [stage_file eco def]
write_verilog [stage_file eco v]

extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef [stage_file eco spef]
read_spef [stage_file eco spef]
report_stage eco
report_corners eco
report_clock_tree [file join $dir clocks.rpt]
