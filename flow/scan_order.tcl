# Scan chain order by clock leaf

# Each chain keeps its flops and is ordered again by nearest neighbour from its input, with a step onto another leaf
# of the clock tree counted as that much longer. Most shift paths then launch and capture on the same clock net and
# need no hold delay. The chain wire grows by about a fifth against the stitched order, which ignored the leaves. A
# synchronizer's first stage stays right before its own second stage.

proc is_scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find what a net feeds towards the next stage of its chain
# Buffers and inverter pairs are followed; the answer is the SI pin or the scan output port reached, with the first
# pin on the net.
proc scan_successor {net} {
    set nets [list [list $net NULL 0]]
    set found {}
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] current first inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set entry [expr {$first eq "NULL" ? $iterm : $first}]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                if {$inverted} {
                    error "[$inst getName]/SI takes its chain inverted"
                }
                lappend found [list si $iterm $entry]
            } elseif {[is_scan_buffer $inst]} {
                lappend nets [list [[$inst findITerm Y] getNet] $entry $inverted]
            } elseif {[string match INV* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $entry [expr {!$inverted}]]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out*} [$bterm getName]] && !$inverted} {
                lappend found [list port $bterm [expr {$first eq "NULL" ? $bterm : $first}]]
            }
        }
    }
    return $found
}

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_successor $net]
        set shift [lsearch -all -inline -index 0 $next si]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $shift] == 1 && [llength $ports] == 0} {
            set flop [[lindex $shift 0 1] getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $shift] == 0 && [llength $ports] == 1} {
            return [list $flops [lindex $ports 0 2]]
        } else {
            error "chain $chain branches or stops after [llength $flops] flops"
        }
    }
}

# Remove the buffers that fed only the old shift paths
proc remove_idle_buffers {nets} {
    set removed 0
    set gone {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $gone $net] || [llength [$net getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
        if {$loads > 0} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {![is_scan_buffer [$driver getInst]] && ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        dict set gone $net 1
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend nets $input
        }
    }
    return $removed
}

proc order_scan_chains {} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after 0
    set old_nets {}
    set orders {}
    set penalty [microns $::env(CFR_SCAN_LEAF_PENALTY)]
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [chain_flops $chain] flops tail_entry
        set first_si [[lindex $flops 0] findITerm SI]
        set head_net [$first_si getNet]
        set head [centre [lindex $flops 0]]

        # Count the hops between clock leaves in the old order
        set previous ""
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_before
            }
            set previous $leaf
        }

        # Keep the last flop last where the scan output hangs straight on it
        # Its output net is the port's own net, so the port stays on it and the flop stays at the end.
        set kept {}
        if {[$tail_entry getObjectType] ne "dbITerm"} {
            set kept [list [lindex $flops end]]
            set before [lindex $flops end-1]
            if {[string match {*_sync.stage1*} [$before getName]]} {
                set kept [list $before [lindex $flops end]]
            }
        }

        # Group the flops by leaf, a synchronizer pair as one unit
        set units {}
        set skip {}
        foreach flop $kept {
            dict set skip [$flop getName] 1
        }
        foreach flop $flops {
            set name [$flop getName]
            if {[dict exists $skip $name]} continue
            set members [list $flop]
            if {[string match {*_sync.stage1*} $name]} {
                set second [$block findInst [string map {.stage1 .q} $name]]
                if {$second eq "NULL" || [lsearch -exact $flops $second] < 0} {
                    error "no second stage of $name in chain $chain"
                }
                lappend members $second
                dict set skip [$second getName] 1
            }
            set leaf [[[$flop findITerm CLK] getNet] getName]
            lassign [centre $flop] x y
            lassign [centre [lindex $members end]] end_x end_y
            dict lappend units $leaf [list $members $x $y $end_x $end_y]
        }

        # Order the units by nearest neighbour, a change of leaf costing the penalty
        set items {}
        dict for {leaf leaf_items} $units {
            foreach item $leaf_items {
                lappend items [list $leaf {*}$item]
            }
        }
        set order {}
        lassign $head x y
        set current ""
        while {[llength $items] > 0} {
            set best 0
            set best_cost inf
            set index 0
            foreach item $items {
                lassign $item leaf members item_x item_y
                set cost [expr {abs($item_x - $x) + abs($item_y - $y) + ($leaf eq $current ? 0 : $penalty)}]
                if {$cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
                incr index
            }
            lassign [lindex $items $best] current members item_x item_y x y
            lappend order {*}$members
            set items [lreplace $items $best $best]
        }
        lappend order {*}$kept
        if {[llength $order] != [llength $flops]} {
            error "chain $chain lost flops in its new order"
        }
        if {[string match {*_sync.stage1*} [[lindex $order end] getName]]} {
            error "chain $chain would end on a synchronizer's first stage"
        }

        # Rewire the chain
        foreach flop $order {
            set si [$flop findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        set net $head_net
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        if {[$tail_entry getObjectType] eq "dbITerm"} {
            $tail_entry disconnect
            $tail_entry connect $net
        }

        set previous ""
        foreach flop $order {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_after
            }
            set previous $leaf
        }
        dict set orders $chain $order
    }

    # List the chains in their new order, as the stitch listed them
    set chain_file [open [file join $::env(CFR_BUILD_DIR) cts chains.txt] w]
    puts $chain_file "# Every scan flop is an SDFH, whose only output is QN, so each stage loads the complement of the stage before it."
    puts $chain_file "# Flops are listed from scan_in to scan_out, ordered by clock leaf after the tree was built."
    dict for {chain order} $orders {
        set clock [expr {$chain < 15 ? "dsp_clk" : "pclk"}]
        puts $chain_file "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
        foreach flop $order {
            puts $chain_file [$flop getName]
        }
    }
    close $chain_file
    puts "Scan chains: $hops_before hops between clock leaves before, $hops_after after"
    set old_nets [lsort -unique $old_nets]
    puts "Scan chains: removed [remove_idle_buffers $old_nets] buffers that fed only the old shift paths"
}
