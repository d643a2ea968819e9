# Scan enable cut from one clock gate

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_kit
read_db [file join $env(CFR_SOURCE_DIR) global_place $env(CFR_TOP).odb]

# Tie the test enable of the first clock gate low
set block [ord::get_db_block]
set gate [lindex [instances_of ICGx1_ASAP7_75t_R] 0]
set enable [$gate findITerm SE]
$enable disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_scan_enable_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block bad_scan_enable]
[$tie findITerm L] connect $net
$enable connect $net
puts "Cut scan_en from [$gate getName]"

write_stage global_place
