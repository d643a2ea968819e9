# Settings of the cell cfr

# Design
export CFR_TOP = cfr
export CFR_UNIT_PREFIX =

# Functional dsp_clk period in ps, as the constraints give it
export CFR_DSP_PERIOD = 1017.25

# Floorplan
# The core of release 1.0, sized from the synthesis of run 2 at 54% utilization and 1.4:1. An empty area sizes it
# from the current netlist.
export CFR_CORE_AREA = 21973

# Power feed points
# The alignment of the SoC's bumps that gives the most drop on VDD, as a VDD bump's offset from the die centre in um
BUMP_VDD_OFFSET = 7.6 -23.0
BUMP_SOURCES = signoff/cfr_power_sources.toml
