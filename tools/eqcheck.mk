# Equivalence of the flow's last netlist with the RTL

# The checker refuses links and inputs in its own folder, so it runs in the real build folder with its inputs one below.
EQ_DIR = $(shell realpath -m $(BUILD_DIR))/eqcheck
EQ_NETLIST = $(BUILD_DIR)/global_place/$(CFR_TOP).v
EQ_WALL_SECONDS = 1200
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	$(SYNTH) ref --top $(CFR_TOP) $(foreach lib,$(CFR_SLOW_LIBS) $(CFR_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	python3 tools/remove_port.py $(EQ_NETLIST) $(EQ_DIR)/inputs/net.v $(CFR_TOP) scan_out
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
		"  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
		"verilog_design1_top: '$(CFR_TOP)'" \
		"verilog_design2_top: '$(CFR_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CFR_SLOW_LIBS) $(CFR_MACRO_LIBS),'$(lib)')))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [dsp_clk, pclk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"budget_wall_s: $(EQ_WALL_SECONDS)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
