# Release 1.1: a metal-only ECO on the routed database of release 1.0

ECO_DIR = $(BUILD_DIR)/eco1
ECO_SOURCE_DIR = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_FROZEN_DIRS = rtl model tb tests
ECO_HELPERS = scripts tools design.json
ECO_FROZEN_FILES = $(shell find $(ECO_FROZEN_DIRS) $(ECO_HELPERS) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' \
	| LC_ALL=C sort)
ECO_RTL_LIST = $(ECO_SOURCE_DIR)/rtl/files.f

STAGE_INPUTS_eco1/src = $(ECO_PATCHES) $(ECO_FROZEN_FILES)
STAGE_INPUTS_eco1/synth = $(ECO_RTL_LIST) $(SYNTH_SCRIPT) flow/synth_report.tcl flow/settings/synth.mk $(KIT_INPUTS)

.PHONY: eco1-sources eco1-synth
eco1-sources: $(ECO_RTL_LIST)
eco1-synth: $(ECO_DIR)/synth/$(CFR_TOP).v

# Patched copy of the frozen sources
# The patches apply in order to a fresh copy; a hunk that does not apply stops the build. The bench cases are
# generated again by the patched generator from the patched model. The scripts come along unpatched, so that the
# four-state check runs on the patched RTL.
$(ECO_RTL_LIST): $(ECO_SOURCE_DIR)/inputs.sha256
	rm -rf $(addprefix $(ECO_SOURCE_DIR)/,$(ECO_FROZEN_DIRS) $(ECO_HELPERS) build)
	cp -r $(ECO_FROZEN_DIRS) $(ECO_HELPERS) $(ECO_SOURCE_DIR)/
	rm -rf $(ECO_SOURCE_DIR)/tests/cases
	@for patch in $(ECO_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE_DIR) < $$patch || \
			{ echo "Error: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	python3 $(ECO_SOURCE_DIR)/tests/gen_cases.py --out $(ECO_SOURCE_DIR)/tests/cases
	sed -e 's:^rtl/:$(ECO_SOURCE_DIR)/rtl/:' rtl/files.f > $@.new
	mv $@.new $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO_DIR)/synth/inputs.sha256: $(ECO_RTL_LIST)
$(ECO_DIR)/synth/$(CFR_TOP).v: private SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_DIR)/synth/$(CFR_TOP).v: private CFR_RTL_LIST = $(ECO_RTL_LIST)
$(ECO_DIR)/synth/$(CFR_TOP).v: $(ECO_DIR)/synth/inputs.sha256
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PNR_RUN) -log $(SYNTH_DIR)/report.log flow/synth_report.tcl

# ECO plan
# Finds the nets that the change needs by their logic function in the routed netlist of release 1.0, chooses the
# nearest free spares and checks the patched netlist against the synthesized patched RTL by simulation.
STAGE_INPUTS_eco1/plan = $(BUILD_DIR)/finish/$(CFR_TOP).v $(BUILD_DIR)/finish/$(CFR_TOP).def $(ECO_DIR)/synth/$(CFR_TOP).v \
	eco/eco1_plan.py eco/netlist_logic.py $(KIT_INPUTS)
$(ECO_DIR)/plan/inputs.sha256: $(BUILD_DIR)/finish/$(CFR_TOP).gds $(ECO_DIR)/synth/$(CFR_TOP).v
$(ECO_DIR)/plan/plan.tcl: $(ECO_DIR)/plan/inputs.sha256
	python3 eco/eco1_plan.py --netlist $(BUILD_DIR)/finish/$(CFR_TOP).v --def $(BUILD_DIR)/finish/$(CFR_TOP).def \
		--reference $(ECO_DIR)/synth/$(CFR_TOP).v --liberty $(CFR_SLOW_LIBS) $(CFR_MACRO_LIBS) --out $(@D) \
		> $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	tail -3 $(@D)/plan.log

# ECO on the routed database
# Spares are rewired, the changed nets lose their wires and are routed again on a fixed thread count; the base
# layers stay those of release 1.0.
STAGE_INPUTS_eco1/finish = $(BUILD_DIR)/finish/$(CFR_TOP).odb $(ECO_DIR)/plan/plan.tcl eco/eco1.tcl \
	flow/settings/route.mk $(LAYOUT_INPUTS)
$(ECO_DIR)/finish/inputs.sha256: $(ECO_DIR)/plan/plan.tcl
$(ECO_DIR)/finish/$(CFR_TOP).odb: private CFR_THREADS = $(CFR_ROUTE_THREADS)
$(ECO_DIR)/finish/$(CFR_TOP).odb: $(ECO_DIR)/finish/inputs.sha256
	$(PNR_RUN) -log $(ECO_DIR)/finish/eco1.log eco/eco1.tcl

$(ECO_DIR)/finish/$(CFR_TOP).gds: $(ECO_DIR)/finish/$(CFR_TOP).odb
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/finish/$(CFR_TOP).def --tech $(CFR_KLAYOUT_TECH) \
		--lef $(CFR_TECH_LEF) $(CFR_CELL_LEFS) $(CFR_MACRO_LEFS) --gds $(CFR_CELL_GDS) --top $(CFR_TOP) --out $@

.PHONY: eco1
eco1: $(ECO_DIR)/finish/$(CFR_TOP).gds

# Equivalence of the ECO's netlist with the patched RTL
.PHONY: eco1-equivalence
eco1-equivalence: private CFR_RTL_LIST = $(ECO_RTL_LIST)
eco1-equivalence: private SYNTH_DIR = $(ECO_DIR)/synth
eco1-equivalence: $(ECO_DIR)/finish/$(CFR_TOP).odb
	$(EQ_RUN) $(ECO_DIR)/eqcheck $(ECO_DIR)/finish/$(CFR_TOP).v

# Project checks of release 1.1
# The same checks as release 1.0's, on the ECO's layout and the patched RTL, and the layers that the ECO changed.
# The floorplan check reads the layout without its fillers, as it reads release 1.0's placed layout.
ECO_CHECKS = CHECK_NETLIST=$(ECO_DIR)/finish/$(CFR_TOP).v CHECK_LAYOUT_DEF=$(ECO_DIR)/finish/$(CFR_TOP).def \
	CLOCK_TREE_DB=$(ECO_DIR)/finish/$(CFR_TOP).odb CHECK_DIR=$(ECO_DIR)/checks
.PHONY: eco1-checks eco1-handoff eco1-signoff eco1-signoff-record eco1-release
eco1-checks: $(ECO_RTL_LIST)
	CFR_BUILD_DIR=$(ECO_DIR) CFR_LOOP_STAGE=finish $(PNR_RUN) -log $(ECO_DIR)/finish/loop_slack.log scripts/loop_slack.tcl
	@mkdir -p $(ECO_DIR)/checks
	awk '!/^ *- [^ ]+ FILLER/' $(ECO_DIR)/finish/$(CFR_TOP).def > $(ECO_DIR)/checks/$(CFR_TOP)_unfilled.def
	$(MAKE) check-floorplan CHECKED_DEF=$(ECO_DIR)/checks/$(CFR_TOP)_unfilled.def
	$(MAKE) checks $(ECO_CHECKS)
	cd $(ECO_SOURCE_DIR) && python3 scripts/xcheck
	python3 eco/compare_layers.py $(BUILD_DIR)/finish/$(CFR_TOP).def $(ECO_DIR)/finish/$(CFR_TOP).def \
		--report $(ECO_DIR)/finish/layers.rpt

# Hand-off views of release 1.1, written and checked as release 1.0's from the ECO's layout
eco1-handoff:
	$(MAKE) handoff BUILD_DIR=$(ECO_DIR)

# Sign-off of release 1.1, held to its own rows of runs/signoff.csv
eco1-signoff: $(ECO_DIR)/finish/$(CFR_TOP).gds
	$(MAKE) eco1-equivalence
	signoff run signoff/cfr_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-checks
	$(MAKE) eco1-handoff

eco1-signoff-record: $(ECO_DIR)/finish/$(CFR_TOP).gds
	signoff run signoff/cfr_eco1.toml -j $(SIGNOFF_JOBS) --record

eco1-release:
	signoff run signoff/cfr_eco1.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD_DIR)/signoff/release_eco1
	$(MAKE) eco1-handoff

# Show that the plan's own check fails against the synthesized RTL of release 1.0
ECO_PLAN_BAD_DIR = $(ECO_DIR)/plan_bad
.PHONY: test-eco1-plan
test-eco1-plan: $(ECO_DIR)/plan/plan.tcl
	@mkdir -p $(ECO_PLAN_BAD_DIR)
	@if python3 eco/eco1_plan.py --netlist $(BUILD_DIR)/finish/$(CFR_TOP).v --def $(BUILD_DIR)/finish/$(CFR_TOP).def \
		--reference $(SYNTH_DIR)/$(CFR_TOP).v --liberty $(CFR_SLOW_LIBS) $(CFR_MACRO_LIBS) --out $(ECO_PLAN_BAD_DIR) \
		> $(ECO_PLAN_BAD_DIR)/plan.log 2>&1; then \
		echo "The plan's check passed against release 1.0's RTL"; exit 1; fi
	@grep "differ" $(ECO_PLAN_BAD_DIR)/plan.log | head -4
	@grep -q "registers differ from the synthesized patched RTL" $(ECO_PLAN_BAD_DIR)/plan.log && \
		echo "The plan's check failed against release 1.0's RTL, as it must"

# Picture of the changed registers, the spares used and their nets on the routed layout of release 1.1
.PHONY: eco1-picture
eco1-picture: doc/images/cfr_eco1.png
doc/images/cfr_eco1.png: $(ECO_DIR)/finish/$(CFR_TOP).def $(ECO_DIR)/plan/plan.tcl eco/eco1_picture.tcl
	@mkdir -p $(@D)
	CFR_PICTURE_DEF=$(ECO_DIR)/finish/$(CFR_TOP).def CFR_PICTURE_PLAN=$(ECO_DIR)/plan/plan.tcl CFR_PICTURE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/eco1_picture.tcl
	convert $@ -colors 64 $@
