# Greenstone-CFR build

# Cell
# cfr is the released cell with four pulse generators, cfr_pool8 the derivative with eight, and cfr_1228 the speed
# grade of cfr at 1228.8 MHz, all from the same RTL. Each builds in a folder of its own, as in make CELL=cfr_pool8 place.
CELL = cfr
CELLS = cfr cfr_pool8 cfr_1228
BUILD_DIR = build/$(CELL)
export CFR_BUILD_DIR = $(BUILD_DIR)

include flow/settings/kit.mk
include flow/settings/$(CELL).mk
include flow/settings/synth.mk
include flow/settings/floorplan.mk
include flow/settings/power_grid.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/route.mk
include flow/settings/finish.mk
include tools/tools.mk
include tools/equivalence.mk
include scripts/checks.mk

SYNTH_DIR = $(BUILD_DIR)/synth
export CFR_SYNTH_DIR = $(SYNTH_DIR)
RTL_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^ *+/d' $(CFR_RTL_LIST) 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc)
KIT_INPUTS = flow/settings/kit.mk tools/tools.mk $(SDC_FILES)
LAYOUT_INPUTS = $(KIT_INPUTS) flow/settings/$(CELL).mk flow/common.tcl

.PHONY: all synth floorplan power_grid scan global_place scan_stitch spares place cts global_route detail_route eco finish clean FORCE
all: place

# Stage digests
# A stage runs again only when the digest of its inputs changes, so a rebuilt stage with the same
# result does not restart the stages after it.
$(BUILD_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

STAGE_INPUTS_synth = $(CFR_RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) flow/synth_report.tcl flow/settings/synth.mk $(KIT_INPUTS)
STAGE_INPUTS_floorplan = $(SYNTH_DIR)/$(CFR_TOP).v flow/floorplan.tcl flow/settings/floorplan.mk flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_power_grid = $(BUILD_DIR)/floorplan/$(CFR_TOP).odb flow/power_grid.tcl flow/settings/power_grid.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_scan = $(BUILD_DIR)/power_grid/$(CFR_TOP).odb flow/scan_swap.tcl $(LAYOUT_INPUTS)
STAGE_INPUTS_global_place = $(BUILD_DIR)/scan/$(CFR_TOP).odb flow/global_place.tcl flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_scan_stitch = $(BUILD_DIR)/global_place/$(CFR_TOP).odb flow/scan_stitch.tcl $(LAYOUT_INPUTS)
STAGE_INPUTS_spares = $(BUILD_DIR)/scan_stitch/$(CFR_TOP).odb flow/spare_cells.tcl flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_place = $(BUILD_DIR)/spares/$(CFR_TOP).odb flow/detail_place.tcl flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_cts = $(BUILD_DIR)/place/$(CFR_TOP).odb flow/cts.tcl flow/scan_order.tcl flow/settings/cts.mk flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_global_route = $(BUILD_DIR)/cts/$(CFR_TOP).odb flow/global_route.tcl flow/settings/route.mk flow/settings/cts.mk flow/settings/place.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_detail_route = $(BUILD_DIR)/global_route/$(CFR_TOP).odb flow/detail_route.tcl flow/settings/route.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_eco = $(BUILD_DIR)/detail_route/$(CFR_TOP).odb flow/eco.tcl flow/settings/route.mk flow/settings/cts.mk $(LAYOUT_INPUTS)
STAGE_INPUTS_finish = $(BUILD_DIR)/eco/$(CFR_TOP).odb flow/finish.tcl flow/merge_gds.py flow/settings/finish.mk $(LAYOUT_INPUTS)

# Each digest needs the stage before it built
$(BUILD_DIR)/floorplan/inputs.sha256: $(SYNTH_DIR)/$(CFR_TOP).v
$(BUILD_DIR)/power_grid/inputs.sha256: $(BUILD_DIR)/floorplan/$(CFR_TOP).odb
$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/power_grid/$(CFR_TOP).odb
$(BUILD_DIR)/global_place/inputs.sha256: $(BUILD_DIR)/scan/$(CFR_TOP).odb
$(BUILD_DIR)/scan_stitch/inputs.sha256: $(BUILD_DIR)/global_place/$(CFR_TOP).odb
$(BUILD_DIR)/spares/inputs.sha256: $(BUILD_DIR)/scan_stitch/$(CFR_TOP).odb
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/spares/$(CFR_TOP).odb
$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(CFR_TOP).odb
$(BUILD_DIR)/global_route/inputs.sha256: $(BUILD_DIR)/cts/$(CFR_TOP).odb
$(BUILD_DIR)/detail_route/inputs.sha256: $(BUILD_DIR)/global_route/$(CFR_TOP).odb
$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/detail_route/$(CFR_TOP).odb
$(BUILD_DIR)/finish/inputs.sha256: $(BUILD_DIR)/eco/$(CFR_TOP).odb

# Synthesis
synth: $(SYNTH_DIR)/$(CFR_TOP).v
$(SYNTH_DIR)/$(CFR_TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PNR_RUN) -log $(SYNTH_DIR)/report.log flow/synth_report.tcl

# Floorplan, power grid and scan flops
floorplan: $(BUILD_DIR)/floorplan/$(CFR_TOP).odb
$(BUILD_DIR)/floorplan/$(CFR_TOP).odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/floorplan/floorplan.log flow/floorplan.tcl

power_grid: $(BUILD_DIR)/power_grid/$(CFR_TOP).odb
$(BUILD_DIR)/power_grid/$(CFR_TOP).odb: $(BUILD_DIR)/power_grid/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/power_grid/power_grid.log flow/power_grid.tcl

scan: $(BUILD_DIR)/scan/$(CFR_TOP).odb
$(BUILD_DIR)/scan/$(CFR_TOP).odb: $(BUILD_DIR)/scan/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/scan/scan.log flow/scan_swap.tcl

# Placement
global_place: $(BUILD_DIR)/global_place/$(CFR_TOP).odb
$(BUILD_DIR)/global_place/$(CFR_TOP).odb: $(BUILD_DIR)/global_place/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/global_place/global_place.log flow/global_place.tcl

# Scan chains, stitched by location after the first placement
scan_stitch: $(BUILD_DIR)/scan_stitch/$(CFR_TOP).odb
$(BUILD_DIR)/scan_stitch/$(CFR_TOP).odb: $(BUILD_DIR)/scan_stitch/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/scan_stitch/scan_stitch.log flow/scan_stitch.tcl

# Spare cells, placed where the logic is densest
spares: $(BUILD_DIR)/spares/$(CFR_TOP).odb
$(BUILD_DIR)/spares/$(CFR_TOP).odb: $(BUILD_DIR)/spares/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/spares/spares.log flow/spare_cells.tcl

place: $(BUILD_DIR)/place/$(CFR_TOP).odb
$(BUILD_DIR)/place/$(CFR_TOP).odb: $(BUILD_DIR)/place/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/place/place.log flow/detail_place.tcl

# Clock tree
cts: $(BUILD_DIR)/cts/$(CFR_TOP).odb
$(BUILD_DIR)/cts/$(CFR_TOP).odb: $(BUILD_DIR)/cts/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl

# Routing
global_route: $(BUILD_DIR)/global_route/$(CFR_TOP).odb
$(BUILD_DIR)/global_route/$(CFR_TOP).odb: $(BUILD_DIR)/global_route/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/global_route/global_route.log flow/global_route.tcl

detail_route: $(BUILD_DIR)/detail_route/$(CFR_TOP).odb
$(BUILD_DIR)/detail_route/$(CFR_TOP).odb: $(BUILD_DIR)/detail_route/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/detail_route/detail_route.log flow/detail_route.tcl

# Repair on the routed database
eco: $(BUILD_DIR)/eco/$(CFR_TOP).odb
$(BUILD_DIR)/eco/$(CFR_TOP).odb: $(BUILD_DIR)/eco/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/eco/eco.log flow/eco.tcl

# Fill, final database and GDS
finish: $(BUILD_DIR)/finish/$(CFR_TOP).gds
$(BUILD_DIR)/finish/$(CFR_TOP).odb: $(BUILD_DIR)/finish/inputs.sha256
	$(PNR_RUN) -log $(BUILD_DIR)/finish/finish.log flow/finish.tcl

$(BUILD_DIR)/finish/$(CFR_TOP).gds: $(BUILD_DIR)/finish/$(CFR_TOP).odb
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD_DIR)/finish/$(CFR_TOP).def --tech $(CFR_KLAYOUT_TECH) \
		--lef $(CFR_TECH_LEF) $(CFR_CELL_LEFS) $(CFR_MACRO_LEFS) --gds $(CFR_CELL_GDS) --top $(CFR_TOP) --out $@

# Stages after placement run on a fixed thread count
# The setting is private, so the stages that make builds first for them keep their own thread count.
$(BUILD_DIR)/cts/$(CFR_TOP).odb $(BUILD_DIR)/global_route/$(CFR_TOP).odb $(BUILD_DIR)/detail_route/$(CFR_TOP).odb \
	$(BUILD_DIR)/eco/$(CFR_TOP).odb $(BUILD_DIR)/finish/$(CFR_TOP).odb: private CFR_THREADS = $(CFR_ROUTE_THREADS)

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/power_grid $(BUILD_DIR)/scan $(BUILD_DIR)/global_place $(BUILD_DIR)/scan_stitch $(BUILD_DIR)/spares $(BUILD_DIR)/place $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/detail_route $(BUILD_DIR)/eco $(BUILD_DIR)/finish

# Checks of the placed design
PLACED_DEF = $(BUILD_DIR)/place/$(CFR_TOP).def
CHECKED_DEF = $(PLACED_DEF)
SETTINGS_FILES = $(filter-out $(CELLS:%=flow/settings/%.mk),$(wildcard flow/settings/*.mk)) flow/settings/$(CELL).mk
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(CHECKED_DEF) --settings $(SETTINGS_FILES) \
	--lef $(CFR_MACRO_LEFS) $(CFR_CELL_LEFS) --synth-area $$(awk '/^cell_area_um2/ {print $$2}' $(SYNTH_DIR)/cells_by_unit.rpt)

.PHONY: check-floorplan test-check-floorplan loop-slack test-loop-slack picture routed-picture
check-floorplan: $(CHECKED_DEF)
	$(FLOORPLAN_CHECK)

# Show that the floorplan check fails on a floorplan that breaks every rule
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/checks
	@sed -e 's/^DESIGN cfr ;/DESIGN $(CFR_TOP) ;/' -e 's/^\(    - \)u_/\1$(CFR_UNIT_PREFIX)u_/' tests/cases/bad_floorplan.def \
		> $(BUILD_DIR)/checks/bad_floorplan.def
	@if python3 scripts/check_floorplan.py $(BUILD_DIR)/checks/bad_floorplan.def --settings $(SETTINGS_FILES) \
		--lef $(CFR_MACRO_LEFS) $(CFR_CELL_LEFS); then echo "The floorplan check passed a bad floorplan"; exit 1; \
	else echo "The floorplan check failed on the bad floorplan, as it must"; fi

loop-slack: $(BUILD_DIR)/place/$(CFR_TOP).odb
	$(PNR_RUN) -log $(BUILD_DIR)/place/loop_slack.log scripts/loop_slack.tcl

# Loop slack on the routed layout, with extracted wires and the built tree
.PHONY: loop-slack-routed
loop-slack-routed: $(BUILD_DIR)/finish/$(CFR_TOP).odb
	CFR_LOOP_STAGE=finish $(PNR_RUN) -log $(BUILD_DIR)/finish/loop_slack.log scripts/loop_slack.tcl

# Show that the loop check fails on a multicycle path into the table
test-loop-slack: $(BUILD_DIR)/place/$(CFR_TOP).odb
	@if CFR_LOOP_SDC="$(CFR_SDC) tests/cases/loop_exception.sdc" \
		$(PNR_RUN) -log $(BUILD_DIR)/place/loop_slack_test.log scripts/loop_slack.tcl; then echo "The loop check passed an exception on the loop"; exit 1; \
	else echo "The loop check failed on the exception, as it must"; fi

# Show that the scan stitch stops on a clock gate whose test enable is cut from scan_en
.PHONY: test-scan-stitch
SCAN_TEST_DIR = $(BUILD_DIR)/scan_test
test-scan-stitch: $(BUILD_DIR)/global_place/$(CFR_TOP).odb
	@mkdir -p $(SCAN_TEST_DIR)
	CFR_SOURCE_DIR=$(BUILD_DIR) CFR_BUILD_DIR=$(SCAN_TEST_DIR) $(PNR_RUN) -log $(SCAN_TEST_DIR)/bad_input.log tests/cases/bad_scan_enable.tcl
	@if CFR_BUILD_DIR=$(SCAN_TEST_DIR) $(PNR_RUN) -log $(SCAN_TEST_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null; then \
		echo "The scan stitch passed a clock gate cut from scan_en"; exit 1; \
	else grep "^Error" $(SCAN_TEST_DIR)/scan_stitch.log; echo "The scan stitch failed on the cut scan enable, as it must"; fi

# Placed picture
picture: doc/images/$(CELL)_placed.png
doc/images/$(CELL)_placed.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	CFR_PICTURE_DEF=$(PLACED_DEF) CFR_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Placed picture by unit
.PHONY: unit-picture
unit-picture: doc/images/$(CELL)_units.png
doc/images/$(CELL)_units.png: $(PLACED_DEF) flow/unit_picture.tcl
	@mkdir -p $(@D)
	CFR_PICTURE_DEF=$(PLACED_DEF) CFR_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/unit_picture.tcl
	convert $@ -colors 64 $@

# Placed picture of the spare cells
.PHONY: spare-picture
spare-picture: doc/images/$(CELL)_spares.png
doc/images/$(CELL)_spares.png: $(PLACED_DEF) flow/unit_picture.tcl
	@mkdir -p $(@D)
	CFR_PICTURE_SPARES=1 CFR_PICTURE_DEF=$(PLACED_DEF) CFR_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/unit_picture.tcl
	convert $@ -colors 64 $@

# Routed picture
ROUTED_DEF = $(BUILD_DIR)/finish/$(CFR_TOP).def
routed-picture: doc/images/$(CELL)_routed.png
doc/images/$(CELL)_routed.png: $(ROUTED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	CFR_PICTURE_DEF=$(ROUTED_DEF) CFR_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Small copy for the README
doc/images/$(CELL)_routed_small.png: doc/images/$(CELL)_routed.png
	convert $< -resize 420x -colors 64 $@

# Continuous integration
# Synthesis through detailed placement stops on an unconstrained endpoint, a constraint that matches nothing, a
# misplaced macro, an open supply pin or a scan enable that misses a flop or a clock gate. The floorplan check,
# sign-off's early checks and equivalence follow on the placed design, whose chains are stitched, because func's cuts
# on the scan ports match paths only once the chains exist and global placement still leaves cells in macro halos.
.PHONY: ci-flow early
ci-flow: place
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) test-scan-stitch
	$(MAKE) early
	$(MAKE) equivalence

early: $(PLACED_DEF)
	signoff run signoff/$(CELL).toml --early $(PLACED_DEF)

# Four-state check, and its failure on a broken copy of the RTL
.PHONY: xcheck xcheck-bad
xcheck:
	scripts/xcheck

xcheck-bad:
	scripts/xcheck --bad

# Test command
# Runs the model's and the case generator's tests, the sign-off checks that need only the sources, and the flow
# through placement with its checks, for every cell side by side. Any failure stops it.
.PHONY: ci ci-cell $(addprefix ci-,$(CELLS))
ci:
	python3 -m pytest model/tests -q
	python3 -m pytest tests/test_gen_cases.py -q
	$(MAKE) -j 3 --output-sync=line $(addprefix ci-,$(CELLS))

$(addprefix ci-,$(CELLS)): ci-%:
	$(MAKE) CELL=$* ci-cell

# The grade's coverage and mutant draw cannot count while the clock-gating bench fails at its clock (signoff/pending),
# so CI leaves them to make signoff and keeps within its time with three cells side by side.
# The three cells share the machine's cores, so that no simulation runs on an oversubscribed machine: the longest
# bench run takes about 5 minutes alone, within the time-out that the cells' sign-off configurations set.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_CHECKS_cfr_1228 = lock,design,bench
CI_SIGNOFF_JOBS = $(shell n=$$(nproc); j=$$((n / 3)); [ $$j -ge 1 ] || j=1; echo $$j)
ci-cell:
	signoff run signoff/$(CELL).toml --only $(or $(CI_CHECKS_$(CELL)),$(CI_CHECKS)) -j $(CI_SIGNOFF_JOBS) --out $(BUILD_DIR)/ci_signoff
	$(MAKE) ci-flow
	$(MAKE) xcheck
	$(MAKE) xcheck-bad

# Whole sign-off
# Builds the layout from the sources, runs the sign-off command on it, then the project's own checks of the targets
# that the command does not measure. The command holds the run's figures to runs/signoff.csv.
SIGNOFF_JOBS = 6
# The cells are built and judged in turn, and each runs every step even after one fails, so that a failing run
# still gives all its figures.
.PHONY: signoff signoff-cell signoff-run signoff-record
signoff:
	@failed=; for cell in $(CELLS); do $(MAKE) CELL=$$cell signoff-cell || failed="$$failed $$cell"; done; \
	if [ -n "$$failed" ]; then echo "Sign-off failed for:$$failed"; exit 1; fi

signoff-cell: finish
	$(MAKE) -k signoff-run loop-slack loop-slack-routed check-floorplan checks port-arrivals xcheck handoff equivalence-routed

# SIGNOFF_FLAGS=--record renews the recorded figures of every cell in the same run.
SIGNOFF_FLAGS =
signoff-run:
	signoff run signoff/$(CELL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Recorded figures
# Renews runs/signoff.csv after a change that moves the figures; the run record of that change says why they moved.
signoff-record: finish
	signoff run signoff/$(CELL).toml -j $(SIGNOFF_JOBS) --record

# Release
# The release bars on the layout that make signoff left, in a report folder of their own, then the hand-off views
# and their checks again, for every cell in turn.
RELEASE_DIR = $(BUILD_DIR)/signoff/release
.PHONY: release release-cell
release:
	@failed=; for cell in $(CELLS); do $(MAKE) CELL=$$cell release-cell || failed="$$failed $$cell"; done; \
	if [ -n "$$failed" ]; then echo "Release bars failed for:$$failed"; exit 1; fi

release-cell:
	signoff run signoff/$(CELL).toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)
	$(MAKE) handoff

# Hand-off views
# Liberty of each mode at SS and FF, each in a session of its own, with the SPEF of each corner, the SDC of each mode,
# the LEF, netlist and GDS. The views are written from what the flow left in finish, and a missing file stops the
# target rather than rebuild a stage.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_SOURCES = $(BUILD_DIR)/finish/$(CFR_TOP).odb $(BUILD_DIR)/finish/$(CFR_TOP).gds
.PHONY: handoff
handoff:
	@for file in $(HANDOFF_SOURCES); do \
		if [ ! -s $$file ]; then echo "Error: $$file is missing, so the layout has not been finished"; exit 1; fi; \
	done
	@mkdir -p $(HANDOFF_DIR)
	CFR_HANDOFF_MODE=func CFR_HANDOFF_CORNER=ss $(PNR_RUN) -log $(HANDOFF_DIR)/func_ss.log flow/handoff.tcl
	CFR_HANDOFF_MODE=func CFR_HANDOFF_CORNER=ff $(PNR_RUN) -log $(HANDOFF_DIR)/func_ff.log flow/handoff.tcl
	CFR_HANDOFF_MODE=shift CFR_HANDOFF_CORNER=ss $(PNR_RUN) -log $(HANDOFF_DIR)/shift_ss.log flow/handoff.tcl
	CFR_HANDOFF_MODE=shift CFR_HANDOFF_CORNER=ff $(PNR_RUN) -log $(HANDOFF_DIR)/shift_ff.log flow/handoff.tcl
	cp $(BUILD_DIR)/finish/$(CFR_TOP).gds $(HANDOFF_DIR)/
	$(MAKE) check-handoff
	$(MAKE) check-models
