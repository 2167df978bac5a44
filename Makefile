# okabena_flr: RTL to GDS in ASAP7. Stage outputs go to build/<stage>/.
# A stage reruns when the content of its inputs changes: its stamp holds a hash
# of them and is rewritten only when the hash differs.

DESIGN := okabena_flr
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/$(DESIGN).toml
NUM_CORES := 4
SIGNOFF := signoff

export TMPDIR := /tmp

.DEFAULT_GOAL := synth

.PHONY: synth floorplan place cts route finish views pll-views bench early ci signoff signoff-ci \
	ci-place ci-early ci-floorplan ci-floorplan-selftest FORCE
FORCE:

# STAGES OF OTHER MAKEFILES
# Floorplan and placement, scan, clock tree and repair, routing and GDS,
# hand-off views (after route.mk: they use its Liberty lists), pictures,
# protocol models
-include flow/physical.mk
-include flow/clock.mk
-include flow/route.mk
-include flow/views.mk
-include flow/pictures.mk
-include model/model.mk

# The folder model/ would make a missing model target look up to date.
.PHONY: model
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"
	@false
endif

# SYNTHESIS
# ORFS synthesis in build/synth/orfs; its netlist and database are copied to build/synth.
include flow/rtl_files.mk

SYNTH_DIR := $(BUILD)/synth
SYNTH_WORK := $(abspath $(SYNTH_DIR))/orfs
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/$(DESIGN)/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 has no scan twin; without it flops map to DFFHQN, which scan swaps for SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SYNTH_INPUTS = flow/config.mk flow/rtl_files.mk flow/synth.tcl constraints/func.sdc \
	$(RTL_FILES) views/flr_pll.lef views/flr_pll_ss.lib
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(NUM_CORES) $(RTL_FILES)

ORFS_SYNTH = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(SYNTH_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

synth: $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).odb

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "$(SYNTH_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ORFS judges by dates, so its synthesis results are removed before each run.
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_RESULTS) $(SYNTH_WORK)/logs $(SYNTH_WORK)/reports $(SYNTH_WORK)/objects
	$(ORFS_SYNTH) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@.new
	cp $(SYNTH_RESULTS)/1_synth.odb $(SYNTH_DIR)/$(DESIGN).odb
	cp $(SYNTH_RESULTS)/1_synth.sdc $(SYNTH_DIR)/$(DESIGN).sdc
	cp $(SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	$(OPENROAD_CELLS) scripts/cell_count.tcl > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt
	mv $@.new $@

$(SYNTH_DIR)/$(DESIGN).odb: $(SYNTH_DIR)/$(DESIGN).v

# Cell count of the synthesized netlist against the planned 108,000, and the SLVT share
OPENROAD_CELLS = DESIGN_DB=$(SYNTH_DIR)/$(DESIGN).odb \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The physical stages start from the synthesized netlist.
$(BUILD)/floorplan/inputs.sha: $(SYNTH_DIR)/$(DESIGN).v

# PLL VIEWS
# Rebuilt under build/pll for sign-off's comparison with the committed views.
pll-views: FORCE
	tclsh scripts/flr_pll_views.tcl $(BUILD)/pll

# STAGES
# Each names the database that its stage leaves; the rules are in flow/*.mk.
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
repair: $(BUILD)/repair/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds

# Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
VIEWS := $(addprefix $(BUILD)/views/$(DESIGN),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .sdc)
views: $(VIEWS)

# BENCH
bench:
	test -x tests/run_bench.sh
	tests/run_bench.sh

# SIGN-OFF
# Constraints and taps on the placed database
early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --early $(BUILD)/place/$(DESIGN).odb --out $(BUILD)/early/signoff

# What CI runs on every landing
signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j 12 --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff

# CI: the sign-off groups that need only sources, then the flow through global
# placement with the constraint, tap and floorplan checks on that database.
CI_CHECKS = signoff-ci ci-place ci-early ci-floorplan ci-floorplan-selftest route-gate-selftest four-state

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$check FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state simulation (Icarus) of an FLR with scrub and release under
# traffic: no control output X or Z after reset (tests/four_state/)
.PHONY: four-state
four-state:
	tests/four_state/run.sh

# The detailed-route gate (flow/route_gate.sh) on one good and four bad reports
.PHONY: route-gate-selftest
route-gate-selftest:
	tests/route_gate/selftest.sh

# The layout figures (make layout-figures) on LAYOUT_FIGURES_ODB, which must
# pass, and on three bad inputs made from it, which must fail: SLVT at 40%,
# no core area, a file that is no database. A database without rows (the
# synthesized one) gets the floorplan's outline first:
#   OUTLINE_INPUT=build/synth/okabena_flr.odb OUTLINE_OUTPUT=x.odb \
#   openroad -no_init -exit tests/layout_figures/outline.tcl
.PHONY: layout-figures-selftest
layout-figures-selftest:
	tests/layout_figures/selftest.sh $(LAYOUT_FIGURES_ODB) $(BUILD)/layout_figures_selftest

ci-place:
	$(MAKE) --no-print-directory PLACE_STOP=global place

ci-early:
	$(MAKE) --no-print-directory PLACE_STOP=global early

ci-floorplan:
	$(MAKE) --no-print-directory PLACE_STOP=global check-floorplan

ci-floorplan-selftest:
	$(MAKE) --no-print-directory PLACE_STOP=global check-floorplan-selftest

# Every stage to GDS, then the whole sign-off run and the project's own
# checks on the final database. Each runs even if one before it failed; the
# target fails if any did.
SIGNOFF_JOBS ?= 8
# The whole run writes its figures to runs/signoff.csv (SIGNOFF_RECORD= leaves it)
SIGNOFF_RECORD ?= --record
FINAL_DIR = $(BUILD)/final
OWN_CHECKS = clock_report scan_flush analog-ir layout-figures views-check four-state
OWN_CHECK_SETTINGS = CLOCK_REPORT_ODB=$(FINAL_DIR)/$(DESIGN).odb CLOCK_REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	SCAN_FLUSH_NETLIST=$(FINAL_DIR)/$(DESIGN).v

# GNU make passes no -o to a sub-make: files that a run's own make keeps by
# -o (stages not to be remade, such as the stages before an ECO round) are
# named in OWN_CHECK_KEEP as well, or the own checks' sub-make remakes them
# (run rel5: synthesis to the tree again, beside the sign-off run).
OWN_CHECK_KEEP ?=

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $(addprefix -o ,$(OWN_CHECK_KEEP)) $(OWN_CHECK_SETTINGS) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The own checks run beside the sign-off run (about 22 min of its 75 at
# 141,000 cells); their output is printed once both have ended.
signoff: finish pll-views
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_RECORD) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/own_checks.log; \
	exit $$status
