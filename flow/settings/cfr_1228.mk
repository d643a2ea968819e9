# Settings of the speed grade cfr_1228

# Design
# The grade is the cell cfr closed at 1228.8 MHz, so its top and instance names are those of cfr.
export CFR_TOP = cfr
export CFR_UNIT_PREFIX =
export CFR_SDC = constraints/func_1228.sdc
export CFR_SHIFT_SDC = constraints/shift_1228.sdc

# Functional dsp_clk period in ps, as the constraints give it
export CFR_DSP_PERIOD = 813.80

# Timing repair
# Unbounded, placement's repair at 813.80 ps took the grade from 28.0% to 39.4% SLVT cells for -24.5 ps (run 25).
# With a resized cell leaking at most four times the cell it replaces, the same repair stopped at 30.8% and -33.9 ps.
CFR_SIZING_LEAKAGE_LIMIT = 4

# Floorplan
# Sized from the grade's first synthesis, run 24: 10,473.1 um2 of cells and 1,512.3 um2 of macros at 54%
# utilization and 1.4:1 give a core of 175.392 x 125.280 um on the 0.432 x 2.16 um grid, the outline of cfr.
export CFR_CORE_AREA = 21973

# Power feed points
BUMP_VDD_OFFSET = 7.6 -23.0
BUMP_SOURCES = signoff/cfr_1228_power_sources.toml
