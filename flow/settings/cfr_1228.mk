# Settings of the speed grade cfr_1228

# Design
# The grade is the cell cfr closed at 1228.8 MHz, so its top and instance names are those of cfr.
export CFR_TOP = cfr
export CFR_UNIT_PREFIX =
export CFR_SDC = constraints/func_1228.sdc

# Floorplan
# An empty area sizes the core from the current netlist at 54% utilization and 1.4:1.
export CFR_CORE_AREA =

# Power feed points
BUMP_VDD_OFFSET = 7.6 -23.0
BUMP_SOURCES = signoff/cfr_1228_power_sources.toml
