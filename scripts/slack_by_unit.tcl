# Failing endpoints by unit and register

set build $env(CFR_BUILD_DIR)
set stage [expr {[info exists env(CFR_SLACK_STAGE)] ? $env(CFR_SLACK_STAGE) : "place"}]
set prefix $env(CFR_UNIT_PREFIX)
set report [file join $build $stage slack_by_unit.rpt]

# Read the slow corner
read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(CFR_SLOW_LIBS) $env(CFR_MACRO_LIBS)] {
    read_liberty $lib
}
read_db [file join $build $stage $env(CFR_TOP).odb]
read_sdc $env(CFR_SDC)
source $env(CFR_RC_FILE)

# Take placement wires before the tree, and the extracted wires and built tree after routing
if {$stage in {detail_route eco finish}} {
    set_propagated_clock [all_clocks]

    # Read the extracted wires back, because timing sees an extraction only from a SPEF
    set spef [file join $build $stage slack_by_unit.spef]
    file delete $spef
    extract_parasitics -ext_model_file $env(CFR_RC_RULES)
    write_spef $spef
    if {![file exists $spef]} {
        puts "Error: no SPEF written from the extraction of $stage"
        exit 1
    }
    read_spef $spef
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    puts $annotation
} else {
    estimate_parasitics -placement
}

# Name an endpoint by its unit and its register without bit indices
proc unit_of {name prefix} {
    set name [string range $name [string length $prefix] end]
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc stem_of {name prefix} {
    set name [string range $name [string length $prefix] end]
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}

# Collect every failing setup endpoint of dsp_clk
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "Failing setup endpoints: [llength $ends]"
if {[llength $ends] == 0} {
    puts "No failing endpoint at $stage"
}
array set unit_count {}
array set unit_worst {}
array set unit_total {}
array set stem_count {}
array set stem_worst {}
array set stem_from {}
array set stem_pin {}
foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    set end_name [get_full_name [[$path_end path] pin]]
    set start_pin [[[$path_end path] start_path] pin]
    set start_name [get_full_name $start_pin]
    set unit [unit_of $end_name $prefix]
    set stem [stem_of $end_name $prefix]
    if {![info exists unit_count($unit)]} {
        set unit_count($unit) 0
        set unit_worst($unit) 0
        set unit_total($unit) 0
    }
    incr unit_count($unit)
    set unit_worst($unit) [expr {min($unit_worst($unit), $slack)}]
    set unit_total($unit) [expr {$unit_total($unit) + $slack}]
    if {![info exists stem_count($stem)]} {
        set stem_count($stem) 0
        set stem_worst($stem) 0
    }
    incr stem_count($stem)
    if {$slack < $stem_worst($stem)} {
        set stem_worst($stem) $slack
        set stem_from($stem) [stem_of $start_name $prefix]
        set stem_pin($stem) [[$path_end path] pin]
    }
}

# Write the tables
set handle [open $report w]
puts $handle [format "%-14s %9s %10s %12s" unit endpoints worst_ps total_ps]
foreach unit [lsort [array names unit_count]] {
    puts $handle [format "%-14s %9d %10.1f %12.1f" $unit $unit_count($unit) $unit_worst($unit) $unit_total($unit)]
}
puts $handle ""
puts $handle [format "%-56s %6s %9s  %s" register endpoints worst_ps "worst path from"]
set ranked [lsort -real -index 1 [lmap stem [array names stem_count] {list $stem $stem_worst($stem)}]]
foreach entry $ranked {
    set stem [lindex $entry 0]
    puts $handle [format "%-56s %6d %9.1f  %s" $stem $stem_count($stem) $stem_worst($stem) $stem_from($stem)]
}
close $handle
puts "Slack by unit written to $report"

# Write the worst path of the twenty worst registers
set paths [file join $build $stage slack_paths.rpt]
set handle [open $paths w]
close $handle
foreach entry [lrange $ranked 0 19] {
    report_checks -path_delay max -to $stem_pin([lindex $entry 0]) -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
}
puts "Worst paths written to $paths"
