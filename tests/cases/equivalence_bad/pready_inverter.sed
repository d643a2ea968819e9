# Turn the cell that drives apb_pready into its opposite
/_ASAP7_75t_[LRS]* .*(\.A(.*),$/{
N
/\.Y(apb_pready));/{
s/INVx[0-9]*_ASAP7_75t_\([LRS]*\)/BUFx2_ASAP7_75t_\1/
t
s/BUFx[0-9a-z]*_ASAP7_75t_\([LRS]*\)/INVx1_ASAP7_75t_\1/
}
}
