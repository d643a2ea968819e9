# Synthesis

set top $env(CFR_TOP)
set out $env(CFR_SYNTH_DIR)
file mkdir $out

# Read the SS libraries, standard cells first for their units
read_liberty {*}$env(CFR_SYNTH_LIBS)
read_liberty {*}$env(CFR_MACRO_LIBS)
read_lef {*}$env(CFR_TECH_LEF) {*}$env(CFR_CELL_LEFS) {*}$env(CFR_MACRO_LEFS)
set_dont_use $env(CFR_DONT_USE)
flow_source $env(CFR_RC_FILE)
set_thread_count $env(CFR_THREADS)

# Keep every register of the source, stored as written, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart in name only, so cells can be counted by unit
set_keep_hierarchy -all -across

# Read the sources of the file list
set sources {}
set includes {}
set list_file $env(CFR_RTL_LIST)
set list_dir [file dirname $list_file]
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    set path $line
    regexp {^\+incdir\+(.*?)\+?$} $line -> path
    if {![file exists $path]} { set path [file join $list_dir $path] }
    if {[string match "+incdir+*" $line]} {
        lappend includes -include $path
    } else {
        lappend sources $path
    }
}
close $handle
read_rtl -top $top {*}$includes {*}$sources

# Constraints
read_sdc -read_dir $env(CFR_SDC_HELPER_DIR) $env(CFR_SDC)

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical $env(CFR_CLOCK_GATE_CELLS)]

# Synthesize
synthesize -stages $out/stages
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
write_netlist -flat -paths $out/$top.v
