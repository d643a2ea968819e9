# Clock arrival at the port registers

set database $env(CFR_PORT_ARRIVALS_DB)
set corner $env(CFR_PORT_ARRIVALS_CORNER)
set report $env(CFR_PORT_ARRIVALS_REPORT)
set top $env(CFR_TOP)

proc fail {message} {
    puts "Error: $message"
    puts "Port arrivals FAILED"
    exit 1
}

# Read one corner
# With both corners loaded, a pin's arrival could come from either library.
switch $corner {
    ss { set libs $env(CFR_SLOW_LIBS) }
    ff { set libs $env(CFR_FAST_LIBS) }
    default { fail "unknown corner $corner, give ss or ff" }
}
if {![file exists $database]} {
    fail "no database at $database"
}
puts "Port arrivals: $database at $corner"
read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libs $env(CFR_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

# Extract the routed wires
# Timing sees an extraction only once it is read back from a SPEF. The file is removed first, so that a failed
# extraction cannot leave an older one to be read.
source $env(CFR_RC_FILE)
set spef [file rootname $report].spef
file delete $spef
puts "Extracting the wires"
if {[catch {extract_parasitics -ext_model_file $env(CFR_RC_RULES)} message]} {
    fail "no extracted parasitics from $database ($message)"
}
if {[catch {write_spef $spef} message] || ![file exists $spef]} {
    fail "no extracted parasitics from $database, the SPEF was not written ($message)"
}
read_spef $spef
file delete $spef

# Collect the drivers left without parasitics
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}
puts "Parasitics: [dict size $unannotated] drivers unannotated"

# Read the constraints and propagate the clocks through the built tree
set ::clock_tree_built 1
read_sdc $env(CFR_SDC)
set_propagated_clock [all_clocks]

# Registers and clock gates
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
puts "Registers: [dict size $registers]"

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# Trace from the ports through buffers and logic to the first registers
# Inputs are followed through the loads of each net and outputs back through its drivers. A trace stops at a
# register and also at an SRAM or a clock gate, which are counted apart.
proc trace_registers {ports direction} {
    if {$direction eq "in"} {
        set toward input
        set onward output
    } else {
        set toward output
        set onward input
    }
    set found {}
    set stopped 0
    set seen {}
    set nets [get_nets -of_objects $ports]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == $toward"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[dict exists $::registers $name]} {
                    lappend found $name
                    continue
                }
                if {[get_property $cell is_macro] || [drives_clock $cell]} {
                    incr stopped
                    continue
                }
                foreach other [get_pins -of_objects $cell -filter "direction == $onward"] {
                    lappend next {*}[get_nets -of_objects $other]
                }
            }
        }
        set nets $next
    }
    return [list $found $stopped]
}

# Port groups
set groups {
    carrier_in  dsp_clk {in {s_axis_tdata[*] s_axis_tvalid}}
    carrier_out dsp_clk {out {m_axis_tdata[*] m_axis_tvalid}}
    slot_strobe dsp_clk {in slot_strobe}
    apb         pclk    {in {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]} out {apb_prdata[*] apb_pready apb_pslverr}}
}
set members {}
foreach {group clock sides} $groups {
    set names {}
    foreach {direction patterns} $sides {
        set ports [get_ports -quiet $patterns]
        if {[llength $ports] == 0} {
            fail "no port of $group matches $patterns"
        }
        lassign [trace_registers $ports $direction] found stopped
        puts [format "Traced %-11s %-3s %3d ports to %3d registers%s" $group $direction [llength $ports] [llength $found] \
            [expr {$stopped > 0 ? ", and $stopped SRAMs or clock gates" : ""}]]
        lappend names {*}$found
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        fail "no register found behind the ports of $group"
    }
    dict set members $group $names
}

# Measure each clock pin's arrival
# A pin's arrival is the middle of its early and late arrival of the rising edge, as the SDC's reference takes it.
proc clock_arrival {pin clock} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set arrivals {}
set reference {}
foreach clock {dsp_clk pclk} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    puts "Measuring $clock at [llength $pins] clock pins"
    set bare {}
    set untimed {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net]]
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                lappend bare [get_full_name $net]
            }
        }
        set time [clock_arrival $pin $clock]
        if {$time eq ""} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        dict set arrivals $clock $name $time
        # Leave out the SRAMs and clock gates, as the SDC's reference does
        if {![get_property $cell is_macro] && ![drives_clock $cell]} {
            dict lappend reference $clock $time
        }
    }
    set bare [lsort -unique $bare]
    if {[llength $bare] > 0} {
        fail "[llength $bare] clock nets of $clock have no extracted parasitics, such as [lindex $bare 0]"
    }
    if {[llength $untimed] > 0} {
        fail "[llength $untimed] clock pins have no rising $clock arrival, such as [lindex $untimed 0]"
    }
    if {![dict exists $reference $clock]} {
        fail "no register has an arrival of $clock"
    }
}

# Check the reference against the SDC's own
foreach clock {dsp_clk pclk} {
    set times [dict get $reference $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sdc_mean [mean_clock_arrival $clock]
    puts [format "Mean %s arrival over %d registers: %.1f ps, %.1f ps in the SDC" $clock [llength $times] $mean $sdc_mean]
    if {abs($mean - $sdc_mean) > 0.1} {
        fail [format "the mean %s arrival of %.1f ps differs from the SDC's %.1f ps" $clock $mean $sdc_mean]
    }
}

# Summarize the groups and the references
proc summary {label clock times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set squares 0.0
    foreach time $times {
        set squares [expr {$squares + ($time - $mean) ** 2}]
    }
    set deviation [expr {sqrt($squares / $count)}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%-16s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $label $clock $count $mean $low $high $deviation]
}

set rows {}
set dsp_ports {}
foreach {group clock sides} $groups {
    set times {}
    foreach name [dict get $members $group] {
        if {![dict exists $arrivals $clock $name]} {
            fail "$name of $group has no $clock arrival"
        }
        lappend times [dict get $arrivals $clock $name]
        if {$clock eq "dsp_clk"} {
            dict set dsp_ports $name [dict get $arrivals $clock $name]
        }
    }
    lappend rows [summary $group $clock $times]
}
lappend rows [summary dsp_clk_ports dsp_clk [dict values $dsp_ports]]
foreach clock {dsp_clk pclk} {
    lappend rows [summary all_registers $clock [dict get $reference $clock]]
}

# Write the table
set handle [open $report w]
puts $handle "# Clock arrival at the port registers of $top, [string toupper $corner] corner"
puts $handle "# $database with extracted wires and propagated clocks. Each arrival is the middle of the early and late"
puts $handle "# rising edge at the register's clock pin, in ps, and the deviation is over the group's registers."
puts $handle "# all_registers is the mean over every register of the clock, which the SDC takes as its port reference."
puts $handle [format "%-16s %-8s %9s %9s %9s %9s %9s" group clock registers mean_ps min_ps max_ps std_ps]
foreach row $rows {
    puts $handle $row
}
close $handle
puts [format "%-16s %-8s %9s %9s %9s %9s %9s" group clock registers mean_ps min_ps max_ps std_ps]
foreach row $rows {
    puts $row
}
puts "Port arrivals at $corner written to $report"
