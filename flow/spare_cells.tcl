# Spare cells

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Group contents
# The kit has no multiplexer, so the AO22 with one of the inverters serves as one.
set flavour $env(CFR_SPARE_FLAVOUR)
set group_cells {
    inv    INVx2    2
    nand2  NAND2x1  2
    nor2   NOR2x1   2
    aoi21  AOI21x1  1
    oai21  OAI21x1  1
    aoi22  AOI22x1  1
    oai22  OAI22x1  1
    ao22   AO22x1   1
    buf    BUFx2    1
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
set group_count $env(CFR_SPARE_GROUPS)
set flop_every $env(CFR_SPARE_FLOP_EVERY)

# Count the placed logic in each tile of the core
# Groups go to the tiles in proportion to their logic, so the predictors, the solver and the pool get the most.
set core [$block getCoreArea]
set columns $env(CFR_SPARE_COLUMNS)
set rows $env(CFR_SPARE_ROWS)
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set tile_area [dict create]
set tile_cells [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [centre $inst] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $tile_area "$column $row"]} {
        dict set tile_area "$column $row" 0.0
    }
    dict set tile_area "$column $row" [expr {[dict get $tile_area "$column $row"] + $area}]
    dict lappend tile_cells "$column $row" [list $x $y]
    set total_area [expr {$total_area + $area}]
}

# Share the groups out by largest remainder
set shares {}
set remainders {}
set given 0
foreach tile [lsort -dictionary [dict keys $tile_area]] {
    set exact [expr {$group_count * [dict get $tile_area $tile] / $total_area}]
    set whole [expr {int($exact)}]
    dict set shares $tile $whole
    lappend remainders [list $tile [expr {$exact - $whole}]]
    incr given $whole
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $group_count} break
    dict incr shares [lindex $item 0]
    incr given
}

# Find the ungated clock and the rows
set clock_net [[$block findBTerm dsp_clk] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_bottom [$core yMin]

# Place each tile's groups at quantiles of its logic, each group in one row
proc connect_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
        $iterm connect $net
    }
}

set group 0
set cells 0
set flops 0
set microns [$block getDbUnitsPerMicron]
file mkdir [file join $env(CFR_BUILD_DIR) spares]
set report [open [file join $env(CFR_BUILD_DIR) spares spares.txt] w]
puts $report [format "%-6s %-8s %10s %10s %6s" group tile x_um y_um cells]
foreach tile [lsort -dictionary [dict keys $shares]] {
    set count [dict get $shares $tile]
    if {$count == 0} continue
    set points [lsort -integer -index 0 [dict get $tile_cells $tile]]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]] x y
        set y [expr {$core_bottom + $row_height * round(double($y - $core_bottom) / $row_height)}]
        set name [format "spare_g%02d" $group]

        # Tie cell and its net
        set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]

        # Gates, inputs tied low and outputs open
        foreach {kind cell number} $group_cells {
            for {set copy 0} {$copy < $number} {incr copy} {
                set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$flavour] ${name}_${kind}_$copy]
                connect_inputs $inst $tie_net
                lappend members $inst
            }
        }

        # Scan flop on dsp_clk in every few groups
        # The flop is left free of dont_touch, which would stop the clock tree builder from reaching its clock pin.
        if {$group % $flop_every == 0} {
            set flop [odb::dbInst_create $block $flop_master ${name}_sdff_0]
            connect_inputs $flop $tie_net
            [$flop findITerm CLK] connect $clock_net
            lappend members $flop
            incr flops
        }

        # Place the group side by side from the chosen point
        set left $x
        foreach inst $members {
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            set left [expr {$left + [[$inst getMaster] getWidth]}]
            if {[$inst getMaster] ne $flop_master} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        puts $report [format "%-6s %-8s %10.3f %10.3f %6d" $name [join $tile ,] [expr {double($x) / $microns}] [expr {double($y) / $microns}] [llength $members]]
        incr cells [llength $members]
        incr group
    }
}
close $report
global_connect
check_supplies
puts "Spare cells: $cells in $group groups, $flops scan flops on dsp_clk"

write_stage spares
