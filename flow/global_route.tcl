# Global route

source [file join [file dirname [info script]] common.tcl]

read_corners cts 1
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS) -clock $env(CFR_CLOCK_LAYERS)
set_global_routing_layer_adjustment $env(CFR_SIGNAL_LAYERS) $env(CFR_ROUTE_ADJUSTMENT)
set dir [file join $env(CFR_BUILD_DIR) global_route]
file mkdir $dir

# Route and time the first routes
global_route -congestion_report_file $dir/congestion_before_repair.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route before_repair

# Repair with the routed estimates
repair_design
repair_timing -setup -setup_margin $env(CFR_SETUP_MARGIN)
unset_dont_use $env(CFR_HOLD_BUFFER)
repair_timing -hold -hold_margin $env(CFR_HOLD_MARGIN)
set_dont_use $env(CFR_HOLD_BUFFER)
detailed_placement
check_placement -verbose

# Route again from scratch
# An incremental update after the repairs saw none of the changed nets, and a full route takes seconds here.
global_route -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing

write_stage global_route
write_verilog [stage_file global_route v]
report_stage global_route
report_corners global_route
