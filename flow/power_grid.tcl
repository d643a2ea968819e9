# Power grid

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [stage_file floorplan odb]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows, M5 to M7 cover the core, and M8 and M9 carry the SoC's mesh across the block with the block's pins on M9.
set strap_pitch $env(CFR_STRAP_PITCH)
set mesh_pitch $env(CFR_MESH_PITCH)
set mesh_width $env(CFR_MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 2}] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0

# Mesh on M8 and M9
# The two rails alternate evenly, half a pitch apart, which keeps the 1 um spacing that straps this wide need.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary

# Join the layers
# Space the cuts between M6 and M7, and between M8 and M9, wider than the generator's default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs bring their supplies on M4 straps. Each draws its current from the middle of those straps, so the
# straps over a macro run four times as dense as the core's on M5 and M6 and twice on M7, to carry it up to the mesh.
set macro_pitch $env(CFR_MACRO_STRAP_PITCH)
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing [expr {$macro_pitch / 2 - 0.12}] -pitch $macro_pitch -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing [expr {$macro_pitch / 2 - 0.288}] -pitch $macro_pitch -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing [expr {$macro_pitch - 0.544}] -pitch [expr {2 * $macro_pitch}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage power_grid
