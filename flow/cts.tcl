# Clock tree

source [file join [file dirname [info script]] common.tcl]

read_corners place
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

set block [ord::get_db_block]
file mkdir [file join $env(CFR_BUILD_DIR) cts]

# Move each clock gate to the middle of its registers
# The gate's own branch then starts where its registers are, so the tree balances it against the free branches.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [centre [$iterm getInst]] x y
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

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so they join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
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

# Hang each SRAM on the nearest leaf of the register tree
# Only leaves behind no clock gate qualify, because the SRAMs were clocked straight from the port.
dict for {name net_name} $macro_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    puts [format "SRAM %s clocked from %s, %.1f um from its driver" $name [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Set port budgets against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Measure insertion delay and skew at the registers
report_clock_tree [file join $env(CFR_BUILD_DIR) cts clocks_before_repair.rpt]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $env(CFR_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(CFR_HOLD_MARGIN)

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
