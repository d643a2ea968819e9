# Shared steps of the layout scripts

proc read_kit {} {
    read_lef $::env(CFR_TECH_LEF)
    foreach lef [concat $::env(CFR_CELL_LEFS) $::env(CFR_MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CFR_SLOW_LIBS) $::env(CFR_MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    read_kit
    read_db [stage_file $stage odb]
    read_sdc $::env(CFR_SDC)
    source $::env(CFR_RC_FILE)
}

proc stage_file {stage suffix} {
    return [file join $::env(CFR_BUILD_DIR) $stage $::env(CFR_TOP).$suffix]
}

proc write_stage {stage} {
    file mkdir [file join $::env(CFR_BUILD_DIR) $stage]
    write_db [stage_file $stage odb]
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc check_constraints {} {
    sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set faults 0
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            puts "Constraint: $line"
            incr faults
        }
    }
    if {$faults > 0} {
        puts "Error: the timing checks report unconstrained or unclocked objects"
        exit 1
    }
    puts "Constraints: every endpoint is constrained"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open
            }
        }
    }
    if {$open > 0} {
        exit 1
    }
    puts "Supplies: every supply pin is connected"
}

proc apply_dont_use {} {
    set_dont_use $::env(CFR_LAYOUT_DONT_USE)
}

proc report_stage {stage} {
    set dir [file join $::env(CFR_BUILD_DIR) $stage]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
    set summary [open $dir/summary.rpt w]
    puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
    puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
    close $summary
    puts [read_file $dir/summary.rpt]
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc read_corners {stage {clock_tree_built 0}} {
    read_lef $::env(CFR_TECH_LEF)
    foreach lef [concat $::env(CFR_CELL_LEFS) $::env(CFR_MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CFR_SLOW_LIBS) $::env(CFR_FAST_LIBS) $::env(CFR_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db [stage_file $stage odb]

    # Time both modes at both corners
    # The SRAMs have a typical view only, which serves both corners under the wider derate of the SDC.
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty [concat $::env(CFR_SLOW_LIBS) $::env(CFR_MACRO_LIBS)]
        define_scene ${mode}_ff -mode $mode -liberty [concat $::env(CFR_FAST_LIBS) $::env(CFR_MACRO_LIBS)]
    }
    set ::clock_tree_built $clock_tree_built
    read_modes
    source $::env(CFR_RC_FILE)
}

proc read_modes {} {
    read_sdc -mode func $::env(CFR_SDC)
    read_sdc -mode shift $::env(CFR_SHIFT_SDC)
}

proc report_corners {stage {name corners}} {
    set dir [file join $::env(CFR_BUILD_DIR) $stage]
    set summary [open $dir/$name.rpt w]
    puts $summary [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        puts $summary [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    puts $summary [format "slvt_pct %.1f of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
    close $summary
    puts [read_file $dir/$name.rpt]
    foreach scene {func_ss func_ff} {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/setup_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $dir/hold_$scene.rpt
    }
    report_checks -path_delay min -scenes shift_ff -group_path_count 5 -digits 1 > $dir/hold_shift_ff.rpt
}

# Clock insertion and skew
# Each pin's latency is the middle of its early and late arrival of the rising edge.
proc clock_arrival {pin clock scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc report_clock_tree {file} {
    set report [open $file w]
    puts $report [format "%-9s %-8s %6s %8s %8s %8s %8s" scene clock sinks min_ps max_ps mean_ps skew_ps]
    foreach scene {func_ss func_ff} {
        foreach clock {dsp_clk pclk} {
            set times {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set time [clock_arrival $pin $clock $scene]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {[llength $times] == 0} continue
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $scene $clock [llength $times] $low $high $mean [expr {$high - $low}]]
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set time [clock_arrival [get_pins [$inst getName]/clk] dsp_clk $scene]
            puts $report [format "%-9s %-8s   SRAM %s at %.1f ps" $scene dsp_clk [$inst getName] $time]
        }
    }
    close $report
    puts [read_file $file]
}
