# Register on an unbuffered clock branch

read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
read_db $env(CFR_CLOCK_TREE_SOURCE_DB)
set block [ord::get_db_block]

# Find the scan flop farthest from the clock pin
set port [$block findBTerm dsp_clk]
set root [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set farthest NULL
set longest -1
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $longest} {
        set farthest $inst
        set longest $distance
    }
}

# Hang its clock pin straight on the port net
set clock_pin [$farthest findITerm CLK]
puts "Moving [$farthest getName]/CLK from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root

file mkdir [file dirname $env(CFR_CLOCK_TREE_BAD_DB)]
write_db $env(CFR_CLOCK_TREE_BAD_DB)
