# Routing settings

# Signals use M2 to M7 as the floorplan settings give them, and the clock tree stays on M4 to M7, as estimated.
export CFR_CLOCK_LAYERS = M4-M7
export CFR_ROUTE_ADJUSTMENT = 0.25
export CFR_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Detailed routing runs on a fixed thread count, so its result does not depend on the machine.
CFR_ROUTE_THREADS = 8

# Hold margin of the repair on extracted wires
export CFR_ROUTED_HOLD_MARGIN = 5
