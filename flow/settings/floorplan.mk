# Floorplan settings

# Size the core from the synthesis of run 2, the first at the chosen POOL_SIZE: 10,424 um2 of cells and 1,512 um2
# of macros at 54% utilization, 1.4 times as wide as high. An empty area sizes it from the current netlist.
export CFR_UTILIZATION = 54
export CFR_ASPECT = 1.4
export CFR_CORE_AREA = 21973
export CFR_CORE_MARGIN = 2.16
export CFR_MACRO_HALO = 2.16
export CFR_MACRO_PIN_HALO = 6.48
export CFR_KERNEL_GAP = 21.6
export CFR_TAP_DISTANCE = 25
export CFR_SIGNAL_LAYERS = M2-M7
export CFR_PIN_PITCH = 0.864
