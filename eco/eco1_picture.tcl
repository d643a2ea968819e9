# Release 1.1 ECO picture

read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CFR_PICTURE_DEF)
source $env(CFR_PICTURE_PLAN)

# White text on a black outline stays readable on every colour
proc outlined_label {x y text size} {
    foreach {dx dy} {-0.25 0 0.25 0 0 -0.25 0 0.25} {
        add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor center -color black -size $size $text
    }
    add_label -position [list $x $y] -anchor center -color white -size $size $text
}

# Find a cell by its netlist name, which the DEF keeps with escaped brackets
proc find_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO picture: cell $name is not in the layout"
    }
    return $inst
}

# Place of a cell's centre in microns
proc cell_centre {inst} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Highlights and labels need the viewer, so the drawing runs in an offscreen one
proc draw_eco {} {
    global env eco_gates eco_registers
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Mark the changed registers and the spares that now drive logic
    foreach register $eco_registers {
        set inst [find_cell [lindex $register 0]]
        gui::highlight_inst [$inst getName] 7
        lassign [cell_centre $inst] x y
        add_label -position [list $x $y] -anchor center -color #0000ff -size 10 "\u25cf"
    }
    foreach gate $eco_gates {
        set inst [find_cell [lindex $gate 0]]
        gui::highlight_inst [$inst getName] 0
        lassign [cell_centre $inst] x y
        add_label -position [list $x $y] -anchor center -color #00ff00 -size 9 "\u25a0"
        gui::highlight_net [lindex $gate 1] 1
    }
    puts "ECO picture: [llength $eco_registers] registers, [llength $eco_gates] spares"

    # Name the SRAM macros after their wrappers
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [cell_centre $inst] x y
        outlined_label $x $y [lindex [split [$inst getName] .] 0] 11
    }

    # Draw the legend below the die
    set die [$block getDieArea]
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    set index 0
    foreach {colour label} {#0000ff "changed registers" #00ff00 "spares used" #ffff00 "new nets"} {
        set x [expr {$index * $width / 3.0}]
        add_label -position [list $x -6.0] -anchor "left center" -color $colour -size 14 "\u25a0"
        add_label -position [list [expr {$x + 4.0}] -6.0] -anchor "left center" -color white -size 12 $label
        incr index
    }

    # Hide the cell layers and the supply mesh
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false

    save_image -area [list -2.0 -10.0 [expr {$width + 2.0}] [expr {$height + 2.0}]] -width 1000 $env(CFR_PICTURE)
    puts "ECO picture: wrote $env(CFR_PICTURE)"
}

gui::show draw_eco false
