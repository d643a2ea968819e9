# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

read_stage global_place
apply_dont_use
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find the clock port of each flop
# Walk back from the clock pin through clock gates and buffers to the port, so that no timing is needed.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$flop getName]"
}

# Sort the flops by clock
set flops {dsp_clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $flops $port]} {
        puts "Error: [$inst getName] is clocked from $port, which no chain takes"
        exit 1
    }
    dict lappend flops $port $inst
}
puts "Scan flops: [llength [dict get $flops dsp_clk]] on dsp_clk, [llength [dict get $flops pclk]] on pclk"

# Synchronizer first stages may not end a chain, because sign-off then sees a second reader of a metastable flop.
proc is_first_stage {inst} {
    return [string match {*_sync.stage1*} [$inst getName]]
}

# Order one chain as a U: up the west half of its stripe and down the east half
proc u_order {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set by_x [lsort -integer -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap item [concat $west $east] {lindex $item 0}]
}

# Order a chain from its input pin by nearest neighbour
proc nearest_order {insts start} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst {*}[centre $inst]]
    }
    lassign $start x y
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $left $best]
        lappend order [lindex $item 0]
        lassign [lrange $item 1 2] x y
        set left [lreplace $left $best $best]
    }
    return $order
}

# Follow each synchronizer's first stage by its own second stage
# The first stage then drives only the flop that resolves it, in shift as in function, wherever the second stage was placed.
proc pair_synchronizers {chains} {
    set block [ord::get_db_block]
    foreach chain $chains {
        foreach flop $chain {
            if {![is_first_stage $flop]} continue
            set name [$flop getName]
            set second [$block findInst [string map {.stage1 .q} $name]]
            if {$second eq "NULL"} {
                error "no second stage found for $name"
            }
            set chains [lmap members $chains {
                set at [lsearch -exact [lmap member $members {$member getName}] [$second getName]]
                expr {$at < 0 ? $members : [lreplace $members $at $at]}
            }]
            set chains [lmap members $chains {
                set at [lsearch -exact [lmap member $members {$member getName}] $name]
                expr {$at < 0 ? $members : [linsert $members [expr {$at + 1}] $second]}
            }]
        }
    }
    return $chains
}

# Move a synchronizer's first stage off the end of a chain
proc fix_chain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index == $last} {
        return $order
    }
    set tail [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $tail]]
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the dsp_clk flops into stripes of equal count, west to east
set dsp_chains 15
set dsp_flops {}
foreach inst [dict get $flops dsp_clk] {
    lappend dsp_flops [list $inst [lindex [centre $inst] 0]]
}
set dsp_flops [lsort -integer -index 1 $dsp_flops]
set count [llength $dsp_flops]
set chains {}
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
    set first [expr {$chain * $count / $dsp_chains}]
    set last [expr {($chain + 1) * $count / $dsp_chains - 1}]
    set members [lmap item [lrange $dsp_flops $first $last] {lindex $item 0}]
    lappend chains [u_order $members]
}
lappend chains [nearest_order [dict get $flops pclk] [port_centre {scan_in[15]}]]
set chains [lmap order [pair_synchronizers $chains] {fix_chain_end $order}]

# Take the tie off each scan output
# The RTL ties scan_out low through one tie cell and one buffer for each port, and each buffer is moved onto its chain.
set ties {}
set output_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        puts "Error: scan_out\[$chain\] is not driven by a buffer"
        exit 1
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_driver [driver_of [$input getNet]]
    if {$tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
        dict set ties [[$tie_driver getInst] getName] [$tie_driver getInst]
    }
    $input disconnect
    lappend output_buffers $buffer
}

# Stitch the chains
file mkdir [file join $env(CFR_BUILD_DIR) scan_stitch]
set chain_file [open [file join $env(CFR_BUILD_DIR) scan_stitch chains.txt] w]
puts $chain_file "# Every scan flop is an SDFH, whose only output is QN, so each stage loads the complement of the stage before it."
puts $chain_file "# Flops are listed from scan_in to scan_out. A chain of N flops shifts out each bit inverted N times."
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain < $dsp_chains ? "dsp_clk" : "pclk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    puts $chain_file "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $chain_file [$flop getName]
    }
    [[lindex $output_buffers $chain] findITerm A] connect $previous
    puts [format "Chain %2d: %4d flops on %s, from %s to %s" $chain [llength $order] $clock \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file

# Remove the ties left without loads
dict for {name tie} $ties {
    set net [[$tie findITerm L] getNet]
    set loads 0
    if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        puts "Removed tie $name"
    }
}

# Gather every scan enable load
# Every scan flop and every clock gate must already take scan_en, directly or through the buffers and inverter
# pairs that repair put on the net at placement.
set enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set enable_loads {}
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend nets [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {$inverted} {
            puts "Error: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            exit 1
        } else {
            lappend enable_loads $iterm
        }
    }
}
set enabled {}
foreach iterm $enable_loads {
    dict set enabled [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {![dict exists $enabled [$inst getName]/SE]} {
        puts "Error: [$inst getName]/SE does not take scan_en"
        incr missing
    }
}
if {$missing > 0} {
    exit 1
}
foreach iterm $enable_loads {
    if {[[$iterm getMTerm] getName] ne "SE"} {
        puts "Error: scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no scan enable"
        exit 1
    }
}
puts "Scan enable loads: [llength $enable_loads], [llength $old_buffers] buffers before the tree"

# Split a set of {item x y} into groups of at most size by halving the longer side
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

# Take the loads off the old nets
foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}

# Build the scan enable tree
# Leaves drive 24 pins each and every level above drives 8, with each buffer at the middle of its loads.
set items {}
foreach iterm $enable_loads {
    lappend items [list $iterm {*}[centre [$iterm getInst]]]
}
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set group_size 24
set level 0
set created 0
while {1} {
    set groups [split_groups $items $group_size]
    set next {}
    set index 0
    foreach group $groups {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $branch_master}] $name]
        # Give the net its own name, because a netlist cannot hold a cell and a wire of one name
        set net [odb::dbNet_create $block "${name}_net"]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        $buffer setOrient R0
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr created
    }
    puts "Scan enable level $level: [llength $groups] buffers"
    set items $next
    set group_size 8
    incr level
    if {[llength $items] == 1} break
}
[lindex $items 0 0] connect $enable_net
global_connect
puts "Scan enable tree: $created buffers in $level levels"

# Check the chains
# Each chain must hold flops of one clock, and no chain may end on a synchronizer's first stage.
set faults 0
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set clocks [lsort -unique [lmap flop $order {clock_port $flop}]]
    if {[llength $clocks] != 1} {
        puts "Error: chain $chain mixes the clocks $clocks"
        incr faults
    }
    if {[is_first_stage [lindex $order end]]} {
        puts "Error: chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
        incr faults
    }
}
if {$faults > 0} {
    exit 1
}

# Repair the new long nets
estimate_parasitics -placement
repair_design

write_stage scan_stitch
write_def [stage_file scan_stitch def]
write_verilog [stage_file scan_stitch v]
report_stage scan_stitch
