# Release 1.1 ECO

source [file join [file dirname [info script]] .. flow common.tcl]

read_corners finish 1
set_routing_layers -signal $env(CFR_SIGNAL_LAYERS) -clock $env(CFR_CLOCK_LAYERS)
set stage [file join eco1 finish]
set dir [file join $env(CFR_BUILD_DIR) $stage]
file mkdir $dir
lassign [split $env(CFR_SIGNAL_LAYERS) -] bottom top
set block [ord::get_db_block]
source [file join $env(CFR_BUILD_DIR) eco1 plan plan.tcl]

# Open an incremental global route
global_route -start_incremental

# Create the new nets
set touched {}
foreach gate $eco_gates {
    lassign $gate spare net_name inputs
    if {[$block findNet $net_name] ne "NULL"} {
        puts "Error: net $net_name exists already"
        exit 1
    }
    odb::dbNet_create $block $net_name
}

# Find a net of the plan, or stop
proc plan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        puts "Error: net $name of the plan is not in the database"
        exit 1
    }
    return $net
}

# Connect the spares
# A spare and its tie net keep dont_touch except while its pins are moved from the tie net to the logic.
foreach gate $eco_gates {
    lassign $gate spare net_name inputs
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        puts "Error: spare $spare is not in the database"
        exit 1
    }
    set tie [[$inst findITerm [lindex $inputs 0 0]] getNet]
    if {$tie eq "NULL" || ![string match "spare_g*_tie" [$tie getName]]} {
        puts "Error: spare $spare is in use already"
        exit 1
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    set output [plan_net $net_name]
    [$inst findITerm Y] connect $output
    lappend touched $output
    foreach input $inputs {
        lassign $input pin source
        set iterm [$inst findITerm $pin]
        lappend touched [$iterm getNet]
        $iterm disconnect
        set net [plan_net $source]
        $iterm connect $net
        lappend touched $net
    }
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    puts "ECO: $spare ([[$inst getMaster] getName]) drives $net_name"
}

# Move each changed register to its new data net
foreach register $eco_registers {
    lassign $register name net_name old_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: register $name is not in the database"
        exit 1
    }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {[$old getName] ne $old_name} {
        puts "Error: $name/D is on [$old getName], the plan expects $old_name"
        exit 1
    }
    $iterm disconnect
    $iterm connect [plan_net $net_name]
    lappend touched $old
}

# Remove the wires of every net whose pins changed
set rerouted [lsort -unique -command compare_names $touched]
set report [open [file join $dir rerouted_nets.rpt] w]
foreach net $rerouted {
    puts $report "[$net getName] [llength [$net getITerms]]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $report
puts "ECO: [llength $rerouted] nets to reroute"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Check antennas
check_antennas -report_file $dir/antenna.rpt

# Save before extraction, which drops the router's patches
write_stage $stage
write_def [stage_file $stage def]
write_verilog [stage_file $stage v]

extract_parasitics -ext_model_file $env(CFR_RC_RULES)
write_spef [stage_file $stage spef]
read_spef [stage_file $stage spef]
report_stage $stage
report_corners $stage
