# Clock tree

source [file join [file dirname [info script]] common.tcl]

read_corners place
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

set block [ord::get_db_block]
file mkdir [file join $env(CFR_BUILD_DIR) cts]

# Move each clock gate to the middle of its registers
# The gate's own branch then starts where its registers are, so the tree balances it against the free branches.
# A gate that clocks an SRAM goes beside the macro's clock pin.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
        } else {
            lassign [centre [$iterm getInst]] x y
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [centre $inst] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < [microns 5]} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
}
detailed_placement
puts "Moved $moved clock gates towards their registers"

# Take the SRAM clocks off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so they join
# the register tree afterwards. An SRAM behind its own clock gate leaves with its gate.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set driver [driver_of [$pin getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm CLK]
    }
    dict set macro_clocks [$inst getName] [list [[$pin getNet] getName] $pin]
    $pin disconnect
}

# Build the trees
# Clock wires are estimated on M5, in the middle of the clock layers, because the kit's default value is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $env(CFR_CLOCK_BUFFERS) -root_buf $env(CFR_CLOCK_ROOT_BUFFER) \
    -max_skew $env(CFR_CLOCK_MAX_SKEW)
report_cts -out_file [file join $env(CFR_BUILD_DIR) cts cts.rpt]

# Buffer a clock left without a tree
# The tree builder can leave a clock of ten registers or fewer driven straight from its port.
foreach clock {dsp_clk pclk} {
    set net [[$block findBTerm $clock] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks > 0 && $sinks <= 10} {
        insert_buffer -net $clock -buffer_cell $env(CFR_CLOCK_ROOT_BUFFER) -buffer_name ${clock}_root -net_name ${clock}_root
        puts "Buffered $clock, which drove $sinks registers with no tree"
    }
}

# Collect the leaf nets below a clock net through buffers alone
proc leaf_nets {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                incr registers
            }
        }
        set driver [driver_of $net]
        if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Collect the nets of a clock's tree that buffers drive, behind no clock gate
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_arrival {net scene} {
    return [clock_arrival [get_pins [[[driver_of $net] getInst] getName]/Y] dsp_clk $scene]
}

# Hang each SRAM on the nearest leaf of the register tree
# Only leaves behind no clock gate qualify, because the SRAMs were clocked straight from the port.
set sram_leaves {}
dict for {name clock} $macro_clocks {
    lassign $clock net_name pin
    lassign [pin_centre $pin] x y
    set best NULL
    set best_distance inf
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        lassign [centre [[driver_of $leaf] getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts "Error: no leaf of $net_name found for $name"
        exit 1
    }
    $pin connect $best
    dict set sram_leaves $name $best
    puts [format "SRAM %s clocked from %s, %.1f um from its driver" $name [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Set port budgets against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Move each SRAM clock gate up the tree
# A gate adds its own delay to the macro's clock, so its clock input is tried on every tree net within reach, and
# stays on the one that brings the macro pin nearest to the arrival at the leaf's registers at SS and FF alike. The
# SRAM pin then stays inside the register spread, and the paths into the macro need no more hold delay than in
# release 1.x. An early pin costs setup on the macro's read paths, a late one hold on its inputs, so lateness
# counts double.
proc sram_pin_error {macro_pin targets} {
    set error 0
    foreach scene {func_ss func_ff} {
        set arrival [clock_arrival $macro_pin dsp_clk $scene]
        if {$arrival eq ""} {
            return inf
        }
        set miss [expr {$arrival - [dict get $targets $scene]}]
        set error [expr {max($error, $miss > 0 ? 2 * $miss : -$miss)}]
    }
    return $error
}

set reach [microns $env(CFR_SRAM_GATE_REACH)]
dict for {name clock} $macro_clocks {
    lassign $clock net_name pin
    if {[[$pin getInst] getName] eq $name} continue
    set leaf [dict get $sram_leaves $name]
    set macro_pin [get_pins $name/clk]
    set targets {}
    foreach scene {func_ss func_ff} {
        dict set targets $scene [net_arrival $leaf $scene]
    }
    lassign [pin_centre $pin] x y
    set best $leaf
    set best_error [sram_pin_error $macro_pin $targets]
    set tried 1
    set early {}
    foreach net [tree_nets [$block findNet $net_name]] {
        if {$net eq $leaf} continue
        lassign [centre [[driver_of $net] getInst]] net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        set error [sram_pin_error $macro_pin $targets]
        incr tried
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
        set arrival [clock_arrival $macro_pin dsp_clk func_ss]
        if {$arrival ne "" && $arrival < [dict get $targets func_ss]} {
            lappend early [list $arrival $net]
        }
    }
    $pin disconnect
    $pin connect $best

    # Delay the gate's clock where no tree net lands it on time
    # The tree's levels lie about 55 ps apart at SS, and the gate adds 40 ps of its own, so the net one level above
    # the leaves can leave the macro pin 30 ps early. A short chain of buffers between that net and the gate takes up
    # the difference, tried on the two nets that bring the macro pin nearest without being late.
    set chain_best {}
    foreach candidate [lrange [lsort -real -decreasing -index 0 $early] 0 1] {
        set net [lindex $candidate 1]
        foreach master_name $env(CFR_SRAM_DELAY_BUFFERS) {
            set master [[ord::get_db] findMaster $master_name]
            for {set length 1} {$length <= 3} {incr length} {
                $pin disconnect
                set chain {}
                set feed $net
                for {set index 0} {$index < $length} {incr index} {
                    set buffer [odb::dbInst_create $block $master "[[$pin getInst] getName]_delay$index"]
                    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                    $buffer setPlacementStatus PLACED
                    [$buffer findITerm A] connect $feed
                    set feed [odb::dbNet_create $block "[[$pin getInst] getName]_delayed$index"]
                    $feed setSigType CLOCK
                    [$buffer findITerm Y] connect $feed
                    lappend chain $buffer $feed
                }
                $pin connect $feed
                estimate_parasitics -placement
                set error [sram_pin_error $macro_pin $targets]
                incr tried
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                    set chain_best [list $master_name $length]
                }
                $pin disconnect
                foreach {buffer feed} $chain {
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $feed
                }
            }
        }
    }

    # Build the chosen connection
    $pin connect $best
    set delay_cells 0
    set delay_buffers {}
    if {[llength $chain_best] > 0} {
        lassign $chain_best master_name length
        set master [[ord::get_db] findMaster $master_name]
        $pin disconnect
        set feed $best
        for {set index 0} {$index < $length} {incr index} {
            set buffer [odb::dbInst_create $block $master "[[$pin getInst] getName]_delay$index"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            set feed [odb::dbNet_create $block "[[$pin getInst] getName]_delayed$index"]
            $feed setSigType CLOCK
            [$buffer findITerm Y] connect $feed
            lappend delay_buffers $buffer
        }
        $pin connect $feed
        set delay_cells $length
    }

    # Keep timing repair off the chain
    foreach buffer $delay_buffers {
        $buffer setDoNotTouch 1
    }
    estimate_parasitics -placement
    puts [format "SRAM %s: gate clocked from %s through %d delay buffers, %d connections tried; macro pin at %.1f ps (SS) and %.1f ps (FF), leaf at %.1f and %.1f ps" \
        $name [$best getName] $delay_cells $tried [clock_arrival $macro_pin dsp_clk func_ss] [clock_arrival $macro_pin dsp_clk func_ff] \
        [dict get $targets func_ss] [dict get $targets func_ff]]
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains

# Measure insertion delay and skew at the registers
report_clock_tree [file join $env(CFR_BUILD_DIR) cts clocks_before_repair.rpt]

# Give each clock crossing a path of its own
# Where a crossing signal also feeds logic of its own domain, hold repair for that logic puts its delay cells ahead
# of the fork, on the wire that the crossing's maximum delay bounds (in release 2.0 the request kept 140 ps of its
# 1,017 ps). Every gate on any path from the other clock to the capturing register is copied, the copies feed each
# other and take the remaining inputs from the original nets, and they drive only the crossing. Copying only the
# worst path left a second launching register behind a side input, and its hold buffers there took 951 ps of a
# held address bit's 1,017 ps in shift. Hold repair buffers only the loads that need it, so it leaves the copies alone.
proc crossing_gates {pin} {
    set gates {}
    foreach clock {pclk dsp_clk} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max -group_path_count 200 \
                              -endpoint_path_count 200 -unique_paths_to_endpoint] {
            if {[get_name [get_property $path_end endpoint_clock]] eq $clock} continue
            foreach point [get_property $path_end points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                set gate [$iterm getInst]
                if {[[$gate getMaster] isSequential] || [lsearch -exact $gates $gate] >= 0} continue
                lappend gates $gate
            }
        }
    }
    return $gates
}

proc remove_if_unread {net} {
    set block [ord::get_db_block]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || [$net isSpecial]} return
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set gate [$driver getInst]
    if {[[$gate getMaster] isSequential]} return
    # Inputs by name, once each: two pins of the gate may share a net, and removing the cone of one input may
    # remove the net of another
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        set input_net [$block findNet $input]
        if {$input_net ne "NULL"} {
            remove_if_unread $input_net
        }
    }
}

proc unused_name {name} {
    set block [ord::get_db_block]
    set candidate $name
    set index 1
    while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
        set candidate ${name}_$index
        incr index
    }
    return $candidate
}

set crossing_sinks [get_pins -hierarchical {*stage1*/D *bus_addr*/D *bus_write*/D *bus_wdata*/D *apb_prdata*/D *apb_pslverr*/D}]
set crossing_nets {}
set copied 0
foreach sink $crossing_sinks {
    set gates [crossing_gates $sink]
    if {[llength $gates] == 0} continue

    # Copy the gates, each with new output nets
    set copies {}
    set copy_nets {}
    foreach gate $gates {
        set copy [odb::dbInst_create $block [$gate getMaster] [unused_name "[$gate getName]_crossing"]]
        set box [$gate getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        dict set copies $gate $copy
        foreach iterm [$gate getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set net [odb::dbNet_create $block [unused_name "[[$iterm getNet] getName]_crossing"]]
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            dict set copy_nets [[$iterm getNet] getName] $net
            lappend crossing_nets $net
        }
        incr copied
    }

    # Feed each copy from the copies before it, or else from the original net
    foreach gate $gates {
        set copy [dict get $copies $gate]
        foreach iterm [$gate getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[dict exists $copy_nets [$net getName]]} {
                set net [dict get $copy_nets [$net getName]]
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }

    # Move the capturing register onto the copies
    set sink_iterm [sta::sta_to_db_pin $sink]
    set old_net [$sink_iterm getNet]
    if {![dict exists $copy_nets [$old_net getName]]} {
        puts "Error: the crossing into [get_full_name $sink] is not driven by a copied gate"
        exit 1
    }
    $sink_iterm disconnect
    $sink_iterm connect [dict get $copy_nets [$old_net getName]]
    remove_if_unread $old_net
}
foreach net $crossing_nets {
    $net setDoNotTouch 1
}
puts "Crossings: $copied gates copied for [llength $crossing_sinks] crossing sinks"
global_connect
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Hold repair alone may use the kit's hold buffer, which gives about 35 ps at FF in the area of a BUFx4, against
# about 14 ps from the BUFx2 that it would take otherwise.
repair_timing -setup -setup_margin $env(CFR_SETUP_MARGIN)
unset_dont_use $env(CFR_HOLD_BUFFER)
repair_timing -hold -hold_margin $env(CFR_HOLD_MARGIN)
set_dont_use $env(CFR_HOLD_BUFFER)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
write_def [stage_file cts def]
write_verilog [stage_file cts v]
report_clock_tree [file join $env(CFR_BUILD_DIR) cts clocks.rpt]
report_clock_skew -clock dsp_clk > [file join $env(CFR_BUILD_DIR) cts skew.rpt]
report_stage cts
report_corners cts
