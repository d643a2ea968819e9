# Project checks of the layout

# Layout checked
# These targets read what the flow left and never rebuild a stage, so a missing file fails the check.
CHECK_NETLIST = $(BUILD_DIR)/finish/$(CFR_TOP).v
CHECK_LAYOUT_DEF = $(BUILD_DIR)/finish/$(CFR_TOP).def
CLOCK_TREE_DB = $(BUILD_DIR)/eco/$(CFR_TOP).odb
CHECK_LEFS = $(CFR_TECH_LEF) $(CFR_CELL_LEFS) $(CFR_MACRO_LEFS)
CHECK_DIR = $(BUILD_DIR)/checks

# Targets
CLOCK_INSERTION_MAX_PS = 350
CLOCK_SKEW_MAX_PS = 80

# Utilization bound
# The floorplan check allows the 54% starting utilization 16 points of growth for taps, repair and the tree.
UTILIZATION_MAX_PCT = 70

.PHONY: checks check-slvt test-check-slvt check-clock-tree test-check-clock-tree check-utilization \
	test-check-utilization scan-shift test-scan-shift power-sources check-handoff test-check-handoff
checks: check-slvt check-clock-tree check-utilization scan-shift hold-cells

# SLVT share
check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST) --max-pct $(CFR_SLVT_MAX_PCT)

test-check-slvt:
	@mkdir -p $(CHECK_DIR)
	sed -f tests/cases/slvt_bad/lvt_to_slvt.sed $(CHECK_NETLIST) > $(CHECK_DIR)/slvt_bad.v
	@python3 scripts/check_slvt.py $(CHECK_DIR)/slvt_bad.v --max-pct $(CFR_SLVT_MAX_PCT) > $(CHECK_DIR)/slvt_bad.log; status=$$?; \
	cat $(CHECK_DIR)/slvt_bad.log; \
	if [ $$status -eq 0 ]; then echo "The SLVT check passed a netlist with every LVT cell made SLVT"; exit 1; fi; \
	grep -q "SLVT check FAILED" $(CHECK_DIR)/slvt_bad.log && echo "The SLVT check failed on the bad netlist, as it must"

# Clock tree insertion and skew, one session a corner
CLOCK_TREE_CHECK = CFR_CLOCK_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) CFR_CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) $(PNR_RUN)
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	CFR_CLOCK_TREE_DB=$(CLOCK_TREE_DB) CFR_CLOCK_TREE_CORNER=ss $(CLOCK_TREE_CHECK) -log $(CHECK_DIR)/clock_tree_ss.log scripts/check_clock_tree.tcl
	CFR_CLOCK_TREE_DB=$(CLOCK_TREE_DB) CFR_CLOCK_TREE_CORNER=ff $(CLOCK_TREE_CHECK) -log $(CHECK_DIR)/clock_tree_ff.log scripts/check_clock_tree.tcl

# Show that the check fails when the farthest register is clocked straight from the port
CLOCK_TREE_BAD_DB = $(BUILD_DIR)/clock_tree_bad/$(CFR_TOP).odb
test-check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	CFR_CLOCK_TREE_SOURCE_DB=$(BUILD_DIR)/cts/$(CFR_TOP).odb CFR_CLOCK_TREE_BAD_DB=$(CLOCK_TREE_BAD_DB) \
		$(PNR_RUN) -log $(CHECK_DIR)/clock_tree_bad_input.log tests/cases/clock_tree_bad/unbuffered_sink.tcl
	@if CFR_CLOCK_TREE_DB=$(CLOCK_TREE_BAD_DB) CFR_CLOCK_TREE_CORNER=ss $(CLOCK_TREE_CHECK) -log $(CHECK_DIR)/clock_tree_bad.log \
		scripts/check_clock_tree.tcl > /dev/null; then echo "The clock tree check passed an unbuffered sink"; exit 1; fi; \
	grep "^Error\|FAILED" $(CHECK_DIR)/clock_tree_bad.log; \
	grep -q "Clock tree check FAILED" $(CHECK_DIR)/clock_tree_bad.log && echo "The clock tree check failed on the unbuffered sink, as it must"

# Clock arrival at the port registers, one session a corner
PORT_ARRIVALS_DB = $(BUILD_DIR)/finish/$(CFR_TOP).odb
.PHONY: port-arrivals test-port-arrivals
port-arrivals:
	@mkdir -p $(CHECK_DIR)
	CFR_PORT_ARRIVALS_DB=$(PORT_ARRIVALS_DB) CFR_PORT_ARRIVALS_CORNER=ss CFR_PORT_ARRIVALS_REPORT=$(CHECK_DIR)/port_arrivals_ss.rpt \
		$(PNR_RUN) -log $(CHECK_DIR)/port_arrivals_ss.log scripts/port_arrivals.tcl
	CFR_PORT_ARRIVALS_DB=$(PORT_ARRIVALS_DB) CFR_PORT_ARRIVALS_CORNER=ff CFR_PORT_ARRIVALS_REPORT=$(CHECK_DIR)/port_arrivals_ff.rpt \
		$(PNR_RUN) -log $(CHECK_DIR)/port_arrivals_ff.log scripts/port_arrivals.tcl

# Show that the report fails on the placed database, which has neither routed wires nor a clock tree
PORT_ARRIVALS_BAD = $(CHECK_DIR)/port_arrivals_bad
test-port-arrivals:
	@mkdir -p $(CHECK_DIR)
	@if CFR_PORT_ARRIVALS_DB=$(BUILD_DIR)/place/$(CFR_TOP).odb CFR_PORT_ARRIVALS_CORNER=ss CFR_PORT_ARRIVALS_REPORT=$(PORT_ARRIVALS_BAD).rpt \
		$(PNR_RUN) -log $(PORT_ARRIVALS_BAD).log scripts/port_arrivals.tcl > /dev/null; then \
		echo "The port arrivals passed the placed database"; exit 1; fi; \
	grep "^Error\|FAILED" $(PORT_ARRIVALS_BAD).log; \
	if grep -q "^Error: no extracted parasitics" $(PORT_ARRIVALS_BAD).log && grep -q "Port arrivals FAILED" $(PORT_ARRIVALS_BAD).log; then \
		echo "The port arrivals failed on the placed database, as it must"; \
	else echo "The port arrivals failed without the expected error"; exit 1; fi

# Utilization of the core by cells, taps and macros
check-utilization:
	python3 scripts/check_utilization.py $(CHECK_LAYOUT_DEF) --lef $(CHECK_LEFS) --max-pct $(UTILIZATION_MAX_PCT)

test-check-utilization:
	@mkdir -p $(CHECK_DIR)
	awk -f tests/cases/utilization_bad/narrow_rows.awk $(CHECK_LAYOUT_DEF) > $(CHECK_DIR)/utilization_bad.def
	@python3 scripts/check_utilization.py $(CHECK_DIR)/utilization_bad.def --lef $(CHECK_LEFS) --max-pct $(UTILIZATION_MAX_PCT) \
		> $(CHECK_DIR)/utilization_bad.log; status=$$?; \
	cat $(CHECK_DIR)/utilization_bad.log; \
	if [ $$status -eq 0 ]; then echo "The utilization check passed a core too small for its cells"; exit 1; fi; \
	grep -q "Utilization check FAILED" $(CHECK_DIR)/utilization_bad.log && echo "The utilization check failed on the narrowed core, as it must"

# Scan shift simulation through every chain
scan-shift:
	scripts/scan_shift --netlist $(CHECK_NETLIST)

test-scan-shift:
	scripts/scan_shift --netlist $(CHECK_NETLIST) --bad

# Power feed points for the IR check
# The block is signed off with the SoC's bumps at the alignment that gives the most drop: the VDD bumps that fall
# on the die are then farthest from the SRAM in the south-west corner. The cell's settings give the offset and the
# file. Other alignments go to a file of their own, named to the sign-off run with -D bumps=FILE.
power-sources:
	python3 scripts/bump_sources.py $(CHECK_LAYOUT_DEF) --vdd-offset $(BUMP_VDD_OFFSET) --out $(BUMP_SOURCES)

# Hand-off views of make handoff
check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --dsp-period $(CFR_DSP_PERIOD)

# Show that the check fails on a fast view that repeats the slow delays and on an SDC that needs the helper
HANDOFF_BAD_DIR = $(CHECK_DIR)/handoff_bad
test-check-handoff:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_BAD_DIR)/; done
	@ln -sf $$(realpath $(HANDOFF_DIR)/$(CFR_TOP)_func_ss.lib) $(HANDOFF_BAD_DIR)/$(CFR_TOP)_func_ff.lib
	@rm $(HANDOFF_BAD_DIR)/$(CFR_TOP)_shift.sdc
	@{ echo "source $(CFR_SDC_HELPER_DIR)/sdc.tcl"; cat $(HANDOFF_DIR)/$(CFR_TOP)_shift.sdc; } > $(HANDOFF_BAD_DIR)/$(CFR_TOP)_shift.sdc
	@if python3 scripts/check_handoff.py $(HANDOFF_BAD_DIR) --dsp-period $(CFR_DSP_PERIOD) > $(HANDOFF_BAD_DIR).log; then \
		cat $(HANDOFF_BAD_DIR).log; echo "The hand-off check passed a fast view with slow delays and an SDC that needs the helper"; exit 1; fi; \
	grep "Error" $(HANDOFF_BAD_DIR).log | head -3; \
	if grep -q "ratio .* below" $(HANDOFF_BAD_DIR).log && grep -q "$(CFR_TOP)_shift.sdc line 1 sources" $(HANDOFF_BAD_DIR).log \
		&& grep -q "Hand-off check FAILED" $(HANDOFF_BAD_DIR).log; then \
		echo "The hand-off check failed on the fast view with slow delays and on the SDC that needs the helper, as it must"; \
	else echo "The hand-off check failed without the expected errors"; exit 1; fi

# Liberty models against the block's own timing
# Each mode and corner is timed twice, as the routed netlist with its SPEF and SDC and as its Liberty model under the
# same constraints, and every port's worst setup and hold slack of the two are compared.
MODEL_CHECK_DIR = $(CHECK_DIR)/models
MODEL_VIEWS = func_ss func_ff shift_ss shift_ff
MODEL_CHECK = CFR_MODEL_VIEWS=$(HANDOFF_DIR) $(PNR_RUN)
.PHONY: check-models test-check-models
check-models:
	@mkdir -p $(MODEL_CHECK_DIR)
	@for view in $(MODEL_VIEWS); do \
		for side in block model; do \
			CFR_MODEL_SIDE=$$side CFR_MODEL_MODE=$${view%_*} CFR_MODEL_CORNER=$${view#*_} CFR_MODEL_WORK=$(MODEL_CHECK_DIR) \
				$(MODEL_CHECK) -log $(MODEL_CHECK_DIR)/$${view}_$$side.log scripts/check_models.tcl > /dev/null \
				|| { tail -5 $(MODEL_CHECK_DIR)/$${view}_$$side.log; echo "Model check FAILED: the $$side session of $$view stopped"; exit 1; }; \
			grep -h "^Figures" $(MODEL_CHECK_DIR)/$${view}_$$side.log; \
		done; \
	done
	python3 scripts/check_models.py $(MODEL_CHECK_DIR) --views $(MODEL_VIEWS)

# Show that the check fails on a model with one output's arcs dropped and 25 ps added to one input's setup
MODEL_BAD_DIR = $(CHECK_DIR)/models_bad
MODEL_BAD_LOG = $(MODEL_BAD_DIR)/check.log
test-check-models:
	@rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)
	awk -f tests/cases/models_bad/damage.awk $(HANDOFF_DIR)/$(CFR_TOP)_func_ss.lib > $(MODEL_BAD_DIR)/$(CFR_TOP)_func_ss.lib
	CFR_MODEL_SIDE=block CFR_MODEL_MODE=func CFR_MODEL_CORNER=ss CFR_MODEL_WORK=$(MODEL_BAD_DIR) \
		$(MODEL_CHECK) -log $(MODEL_BAD_DIR)/func_ss_block.log scripts/check_models.tcl > /dev/null
	CFR_MODEL_SIDE=model CFR_MODEL_MODE=func CFR_MODEL_CORNER=ss CFR_MODEL_WORK=$(MODEL_BAD_DIR) \
		CFR_MODEL_LIB=$(MODEL_BAD_DIR)/$(CFR_TOP)_func_ss.lib $(MODEL_CHECK) -log $(MODEL_BAD_DIR)/func_ss_model.log scripts/check_models.tcl > /dev/null
	@if python3 scripts/check_models.py $(MODEL_BAD_DIR) --views func_ss > $(MODEL_BAD_LOG); then \
		cat $(MODEL_BAD_LOG); echo "The model check passed a damaged model"; exit 1; fi; \
	grep "^Error\|FAILED" $(MODEL_BAD_LOG); \
	if grep -q "m_axis_tdata\[0\]: setup slack .* no setup arc in the model" $(MODEL_BAD_LOG) \
		&& grep -q "s_axis_tdata\[5\]: setup slack .* beyond" $(MODEL_BAD_LOG) && grep -q "Model check FAILED" $(MODEL_BAD_LOG); then \
		echo "The model check failed on the damaged model, as it must"; \
	else echo "The model check failed without the expected errors"; exit 1; fi

# Hold repair cells by endpoint
# Each hold cell is credited to the first stage netlist that has it, and a cell in none of them to the checked
# netlist's stage. A stage that left no netlist (global routing before release 2.0 kept only its database) is
# skipped, so its cells go to the next stage that has one.
HOLD_CELLS_MAX = 2600
HOLD_CELLS_LEFS = $(CFR_CELL_LEFS) $(CFR_MACRO_LEFS)
HOLD_CELLS_STAGES = cts=$(BUILD_DIR)/cts/$(CFR_TOP).v global_route=$(BUILD_DIR)/global_route/$(CFR_TOP).v \
	detail_route=$(BUILD_DIR)/detail_route/$(CFR_TOP).v eco=$(BUILD_DIR)/eco/$(CFR_TOP).v
HOLD_CELLS = python3 scripts/hold_cells.py --netlist $(CHECK_NETLIST) --lef $(HOLD_CELLS_LEFS)
.PHONY: hold-cells test-hold-cells power-classes test-power-classes
hold-cells:
	@stages=""; \
	for stage in $(HOLD_CELLS_STAGES); do \
		if [ -f $${stage#*=} ]; then stages="$$stages --stage $$stage"; \
		else echo "Hold cells: stage $${stage%%=*} has no netlist ($${stage#*=}), so its cells go to a later stage"; fi; \
	done; \
	$(HOLD_CELLS)$$stages --max $(HOLD_CELLS_MAX)

# Show that the check fails on a low limit, on a netlist cut inside a hold cell and on hold cells under another name
HOLD_CELLS_BAD = $(CHECK_DIR)/hold_cells_bad
test-hold-cells:
	@mkdir -p $(CHECK_DIR)
	@if $(HOLD_CELLS) --max 10 > $(HOLD_CELLS_BAD)_limit.log; then \
		cat $(HOLD_CELLS_BAD)_limit.log; echo "The hold cell check passed a limit of 10"; exit 1; fi; \
	tail -2 $(HOLD_CELLS_BAD)_limit.log; \
	grep -q "Hold cell check FAILED: .* above 10" $(HOLD_CELLS_BAD)_limit.log \
		&& echo "The hold cell check failed on a limit of 10, as it must"
	awk -f tests/cases/hold_cells_bad/cut_in_hold_cell.awk $(CHECK_NETLIST) > $(HOLD_CELLS_BAD)_cut.v
	@if python3 scripts/hold_cells.py --netlist $(HOLD_CELLS_BAD)_cut.v --lef $(HOLD_CELLS_LEFS) \
		> $(HOLD_CELLS_BAD)_cut.log; then \
		cat $(HOLD_CELLS_BAD)_cut.log; echo "The hold cell check passed a netlist cut inside a hold cell"; exit 1; fi; \
	grep "^Error\|FAILED" $(HOLD_CELLS_BAD)_cut.log; \
	grep -q "hold[0-9]* is cut off" $(HOLD_CELLS_BAD)_cut.log \
		&& echo "The hold cell check failed on the netlist cut inside a hold cell, as it must"
	sed -f tests/cases/hold_cells_bad/rename_hold_cells.sed $(CHECK_NETLIST) > $(HOLD_CELLS_BAD)_renamed.v
	@if python3 scripts/hold_cells.py --netlist $(HOLD_CELLS_BAD)_renamed.v --lef $(HOLD_CELLS_LEFS) \
		--stage cts=$(BUILD_DIR)/cts/$(CFR_TOP).v > $(HOLD_CELLS_BAD)_renamed.log; then \
		cat $(HOLD_CELLS_BAD)_renamed.log; echo "The hold cell check passed a netlist whose hold cells it did not find"; exit 1; fi; \
	grep "^Error\|FAILED" $(HOLD_CELLS_BAD)_renamed.log; \
	grep -q "has no hold repair cell, while stage cts has" $(HOLD_CELLS_BAD)_renamed.log \
		&& echo "The hold cell check failed on hold cells under another name, as it must"

# Power of the sign-off workload by class
POWER_INSTANCES = build/signoff/$(CELL)/power/instances.tsv
power-classes:
	python3 scripts/power_classes.py $(POWER_INSTANCES) --netlist $(CHECK_NETLIST) --limits signoff/$(CELL).limits.toml

# Show that the sum fails on a short row and on an instance that the netlist lacks
# The damaged reports are piped in, so nothing is written to the build.
test-power-classes:
	@test -f $(POWER_INSTANCES) || { echo "No power report at $(POWER_INSTANCES)"; exit 1; }
	@for fault in short stranger; do \
		case $$fault in short) expected="fields, expected 6";; stranger) expected="is not in";; esac; \
		if output=$$(awk -v fault=$$fault -f tests/cases/power_classes_bad/damage.awk $(POWER_INSTANCES) \
			| python3 scripts/power_classes.py - --netlist $(CHECK_NETLIST)); then \
			echo "$$output"; echo "The power classes passed a report with a $$fault row"; exit 1; fi; \
		echo "$$output" | grep "^Error\|FAILED"; \
		echo "$$output" | grep -q "$$expected" && echo "$$output" | grep -q "Power classes FAILED" \
			&& echo "The power classes failed on the report with a $$fault row, as it must" || exit 1; \
	done

# Failing setup endpoints by unit and register, placed or, with CFR_SLACK_STAGE=finish, routed
.PHONY: slack-by-unit
slack-by-unit:
	$(PNR_RUN) -log $(BUILD_DIR)/$(or $(CFR_SLACK_STAGE),place)/slack_by_unit.log scripts/slack_by_unit.tcl
