# Settings of the cell cfr_pool8

# Design
# The cell's top holds cfr as u_cfr, so every instance name starts with that level.
export CFR_TOP = cfr_pool8
export CFR_UNIT_PREFIX = u_cfr.

# Functional dsp_clk period in ps, as the constraints give it
export CFR_DSP_PERIOD = 1017.25

# Floorplan
# Sized from the derivative's first synthesis, run 16: 11,004 um2 of cells and 1,512 um2 of macros at 54%
# utilization and 1.4:1 give a core of 181.440 x 129.600 um.
export CFR_CORE_AREA = 23515

# Power feed points
# The alignment of the SoC's bumps that leaves u_dl2 farthest from a VDD bump on this die, with 6 VDD bumps on it.
# Its mirror, which leaves u_dl1 farthest, reads within 0.01 points of it, and which of the two reads more changes
# with the layout; on the head's layout this one does.
BUMP_VDD_OFFSET = -5.0 -25.0
BUMP_SOURCES = signoff/cfr_pool8_power_sources.toml
