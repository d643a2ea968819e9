# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set corner $env(CFR_HANDOFF_CORNER)
set dir [file join $env(CFR_BUILD_DIR) handoff]
file mkdir $dir

# Read one corner only
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses above.
read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
set libs [expr {$corner eq "ss" ? $env(CFR_SLOW_LIBS) : $env(CFR_FAST_LIBS)}]
foreach lib [concat $libs $env(CFR_MACRO_LIBS)] {
    read_liberty $lib
}
read_db [stage_file finish odb]

# Read the functional constraints after the tree, without the input driver
# The SDC drives every input from a slow-corner buffer, which write_timing_model would count into every arc of both
# views, so set_driving_cell is made a no-op while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $env(CFR_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
source $env(CFR_RC_FILE)

# Extract and write this corner's views
extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef [file join $dir cfr_$corner.spef]
write_timing_model -library_name cfr_$corner [file join $dir cfr_$corner.lib]

# Write the views that do not depend on the corner
if {$corner eq "ss"} {
    write_abstract_lef [file join $dir cfr.lef]
    write_verilog [file join $dir cfr.v]
    write_sdc [file join $dir cfr.sdc]
}
