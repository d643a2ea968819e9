# Finish settings

export CFR_FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CFR_KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CFR_CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
