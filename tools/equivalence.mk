# Equivalence of the placed netlist with the RTL

EQ_NETLIST = $(BUILD_DIR)/place/$(CFR_TOP).v
EQ_RUN = EQ_WALL_SECONDS=$(EQ_WALL_SECONDS) tools/eqcheck.sh
EQ_WALL_SECONDS = 600
EQ_BAD_RECIPE = tests/cases/equivalence_bad/pready_inverter.sed

.PHONY: equivalence equivalence-bad
equivalence: $(BUILD_DIR)/place/$(CFR_TOP).odb
	$(EQ_RUN) $(BUILD_DIR)/eqcheck $(EQ_NETLIST)

# Show that the check fails on a copy of the netlist with one gate changed
# Only the checker's own answer of not equivalent counts, because a failing script also exits 1.
equivalence-bad: $(BUILD_DIR)/place/$(CFR_TOP).odb
	@status=0; $(EQ_RUN) $(BUILD_DIR)/eqcheck_bad $(EQ_NETLIST) $(EQ_BAD_RECIPE) || status=$$?; \
	if [ $$status -eq 1 ] && grep -Eq '"verdict": ?"NOT-EQUIVALENT"' $(BUILD_DIR)/eqcheck_bad/report.json; then \
		echo "equivalence-bad: the broken netlist was found not equivalent, as it must"; \
	else echo "equivalence-bad: expected the answer not equivalent (exit 1), got exit $$status"; exit 1; fi

# Equivalence of the routed netlist, which make signoff proves for each cell
# The routed netlist carries the clock tree, the repair and hold cells and the spares, so it gets twice the time.
.PHONY: equivalence-routed
equivalence-routed: $(BUILD_DIR)/finish/$(CFR_TOP).odb
	EQ_WALL_SECONDS=1200 tools/eqcheck.sh $(BUILD_DIR)/eqcheck_routed $(BUILD_DIR)/finish/$(CFR_TOP).v
