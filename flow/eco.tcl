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

# Size the scan enable tree against the slew limit
# Both modes hold scan_en constant, so timing gives the tree's nets no slew, and sizing for slack and area may shrink
# its buffers below what their nets need. Time the tree in shift at SS with scan_en free, and step each tree buffer
# that drives a pin above 256 ps, 80% of the kit's limit of 320 ps, up to the next drive, until none does.
set_mode shift
unset_case_analysis [get_ports scan_en]
set tree_drives {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set tree_resized 0
for {set round 0} {$round < [llength $tree_drives]} {incr round} {
    set stepped 0
    foreach buffer [get_cells scan_en_tree_*] {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] {
            foreach edge {rise fall} {
                set slew [get_property $pin actual_${edge}_transition_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst <= 256.0} continue
        set master [get_property $buffer ref_name]
        set at [lsearch -exact $tree_drives $master]
        if {$at < 0 || $at == [llength $tree_drives] - 1} {
            puts "Scan enable tree: [get_full_name $buffer] ($master) drives [format %.1f $worst] ps, and no stronger buffer is on the list"
            continue
        }
        replace_cell $buffer [lindex $tree_drives [expr {$at + 1}]]
        puts "Scan enable tree: [get_full_name $buffer] $master to [lindex $tree_drives [expr {$at + 1}]], [format %.1f $worst] ps"
        incr stepped
    }
    incr tree_resized $stepped
    if {$stepped == 0} break
}
set_case_analysis 1 [get_ports scan_en]
puts "Scan enable tree: $tree_resized buffers stepped up"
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
