# Project checks of the layout

# Layout checked
# These targets read what the flow left and never rebuild a stage, so a missing file fails the check.
CHECK_NETLIST = $(BUILD_DIR)/finish/$(CFR_TOP).v
CHECK_LAYOUT_DEF = $(BUILD_DIR)/finish/$(CFR_TOP).def
CLOCK_TREE_DB = $(BUILD_DIR)/detail_route/$(CFR_TOP).odb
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
checks: check-slvt check-clock-tree check-utilization scan-shift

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
power-sources:
	python3 scripts/bump_sources.py $(CHECK_LAYOUT_DEF) --out signoff/power_sources.toml

# Hand-off views of make handoff
check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

# Show that the check fails on a fast view that repeats the slow delays
test-check-handoff:
	@rm -rf $(CHECK_DIR)/handoff_bad && mkdir -p $(CHECK_DIR)/handoff_bad
	@for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(CHECK_DIR)/handoff_bad/; done
	@ln -sf $$(realpath $(HANDOFF_DIR)/cfr_ss.lib) $(CHECK_DIR)/handoff_bad/cfr_ff.lib
	@if python3 scripts/check_handoff.py $(CHECK_DIR)/handoff_bad > $(CHECK_DIR)/handoff_bad.log; then \
		cat $(CHECK_DIR)/handoff_bad.log; echo "The hand-off check passed a fast view with slow delays"; exit 1; fi; \
	grep "Error" $(CHECK_DIR)/handoff_bad.log | head -3; \
	grep -q "Hand-off check FAILED" $(CHECK_DIR)/handoff_bad.log && echo "The hand-off check failed on the fast view with slow delays, as it must"
