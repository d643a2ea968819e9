# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [stage_file power_grid odb]

# Swap every flop for its scan twin
# The chains are stitched after a first placement, so until then each scan input reads its own flop's output and the scan enable comes from scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${inst_name}_scan_loop"]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Fail on any flop left without a scan twin
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        puts "Error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr left
    }
}
if {$left > 0} {
    exit 1
}

write_stage scan
