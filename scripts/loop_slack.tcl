# Clusterer loop slack

set build $env(CFR_BUILD_DIR)
set stage [expr {[info exists env(CFR_LOOP_STAGE)] ? $env(CFR_LOOP_STAGE) : "place"}]
set sdc_files [expr {[info exists env(CFR_LOOP_SDC)] ? $env(CFR_LOOP_SDC) : $env(CFR_SDC)}]
set prefix $env(CFR_UNIT_PREFIX)
set table_patterns [list ${prefix}u_clus1.entry_* ${prefix}u_clus2.entry_*]

# Read both corners
define_corners slow fast
read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(CFR_SLOW_LIBS) $env(CFR_MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(CFR_FAST_LIBS) $env(CFR_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db [file join $build $stage $env(CFR_TOP).odb]
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $env(CFR_RC_FILE)

# Take placement wires before the tree, and the extracted wires and built tree after routing
if {$stage in {detail_route eco finish}} {
    set_propagated_clock [all_clocks]

    # Read the extracted wires back, because timing sees an extraction only from a SPEF
    set spef [file join $build $stage loop_slack.spef]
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

set table [get_cells $table_patterns]
puts "Loop: [llength $table] table registers in ${prefix}u_clus1 and ${prefix}u_clus2"
if {[llength $table] == 0} {
    puts "Error: no table register matches $table_patterns"
    exit 1
}

# Find every exception that names the loop
# The constraints as read are written out again with their objects resolved, and any exception that names a table
# register, a pin or net of a clusterer, or dsp_clk at both ends touches the loop.
set written [file join $build $stage loop_constraints.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
set touching 0
set command ""
set clusterer "[string map {. \\.} $prefix]u_clus\[12\]\[./\]"
foreach line $lines {
    append command [string trimright $line "\\"]
    if {[string index $line end] eq "\\"} continue
    if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)} $command -> kind]} {
        set names_loop [regexp $clusterer $command]
        set from_dsp [expr {![regexp {\-from|\-rise_from|\-fall_from} $command] || [regexp {\-(rise_|fall_)?from \[get_clocks \{?[^\]]*dsp_clk} $command]}]
        set to_dsp [expr {![regexp {\-to|\-rise_to|\-fall_to} $command] || [regexp {\-(rise_|fall_)?to \[get_clocks \{?[^\]]*dsp_clk} $command]}]
        set clock_wide [expr {$kind ne "set_disable_timing" && ![regexp {get_(pins|cells|ports|nets)} $command] && $from_dsp && $to_dsp}]
        if {$names_loop || $clock_wide || $kind eq "set_clock_groups" && [regexp {dsp_clk} $command]} {
            puts "Error: exception on the loop: [string range $command 0 200]"
            incr touching
        }
    }
    set command ""
}

# Report the worst setup slack into and out of the table at each corner
proc worst_slack {corner direction objects} {
    set ends [find_timing_paths -path_delay max -corner $corner -$direction $objects -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    set path_name ""
    foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set path [$path_end path]
            set path_name "[get_full_name [[$path_end path] pin]]"
        }
    }
    return [list $worst $path_name]
}

set failed 0
foreach corner {slow fast} {
    foreach direction {from to} {
        lassign [worst_slack $corner $direction $table] slack endpoint
        if {$slack eq ""} {
            puts "Error: no timed path $direction the table at the $corner corner"
            incr failed
            continue
        }
        puts [format "Loop %-4s table, %s corner: worst setup slack %8.1f ps (endpoint %s)" $direction $corner $slack $endpoint]
        if {$slack < 0} {
            incr failed
        }
    }
}
report_checks -path_delay max -corner slow -from $table -to $table -format full -digits 1

if {$touching > 0 || $failed > 0} {
    puts "Loop check FAILED: $failed negative or untimed, $touching exceptions"
    exit 1
}
puts "Loop check passed"
