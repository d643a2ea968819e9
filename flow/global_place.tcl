# Global placement

source [file join [file dirname [info script]] common.tcl]

read_stage scan
apply_dont_use
check_constraints
check_supplies
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

# Place for timing with the clocks still ideal
global_placement -timing_driven -density $env(CFR_PLACE_DENSITY)

# Remove the pass regions
# They guide global placement only, so that repair and legalization may later put a cell wherever it fits.
foreach region [[ord::get_db_block] getRegions] {
    puts "Region [$region getName]: [llength [$region getRegionInsts]] cells placed, region removed"
    odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

write_stage global_place
write_def [stage_file global_place def]
write_verilog [stage_file global_place v]
report_stage global_place
