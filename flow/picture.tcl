# Placed layout picture

read_lef $env(CFR_TECH_LEF)
foreach lef [concat $env(CFR_CELL_LEFS) $env(CFR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CFR_PICTURE_DEF)
# Hide the supply mesh, which would cover the cells
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(CFR_PICTURE)
