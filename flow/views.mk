# HAND-OFF VIEWS
# Abstract LEF and Liberty timing models at SS, TT and FF from the final
# database and its SPEF (scripts/handoff_views.tcl), and the project's own
# check of them (scripts/check_views.py). The netlist, SPEF and GDS are
# copies of the final ones; the constraints are constraints/func.sdc.

VIEWS_BUILD ?= $(BUILD)
VIEWS_SDC ?= constraints/func.sdc
VIEWS_DIR := $(VIEWS_BUILD)/views
# The final stage's folder; set apart from VIEWS_BUILD, the views of a
# finished database can be written elsewhere (VIEWS_FINAL=build/final
# VIEWS_BUILD=<own folder>, with make -o on the final files).
VIEWS_FINAL ?= $(VIEWS_BUILD)/final
# Generated model SDCs and raw models (one per corner)
VIEWS_WORK := $(VIEWS_DIR)/work

# Liberty files of each corner, listed as flow/route.mk lists SS and FF.
# The SRAMs have a typical view only; the PLL's views are the project's.
views_ss_libs = $(route_ss_libs)
views_ff_libs = $(route_ff_libs)
views_tt_libs = $(subst _SS_,_TT_,$(filter-out %/flr_pll_ss.lib,$(route_ss_libs))) views/flr_pll_tt.lib

# Run time and peak memory of each session go to <view>.time.
VIEWS_TIME = /usr/bin/time -v -o
VIEWS_LIB_INPUTS = $(VIEWS_FINAL)/okabena_flr.odb $(VIEWS_FINAL)/okabena_flr.spef \
	scripts/handoff_views.tcl $(VIEWS_SDC)

.PHONY: views views-check

# The Makefile's views target names every view (VIEWS). One OpenROAD
# session at a time, also under make -j: each reads the whole routed design.
.NOTPARALLEL: views views-check

# ABSTRACT LEF
$(VIEWS_DIR)/okabena_flr.lef: $(VIEWS_FINAL)/okabena_flr.odb scripts/handoff_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=lef VIEWS_ODB=$< VIEWS_OUTPUT=$@ TMPDIR=/tmp \
	$(VIEWS_TIME) $(VIEWS_DIR)/okabena_flr_lef.time \
	openroad -no_init -exit scripts/handoff_views.tcl > $(VIEWS_DIR)/okabena_flr_lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/okabena_flr_lef.log; exit 1; }

# LIBERTY TIMING MODELS
# One session per corner, with that corner's Liberty files only.
views_lib_run = mkdir -p $(VIEWS_DIR) && \
	VIEWS_STEP=lib VIEWS_CORNER=$(1) VIEWS_LIBERTY="$(2)" \
	VIEWS_ODB=$(VIEWS_FINAL)/okabena_flr.odb VIEWS_SPEF=$(VIEWS_FINAL)/okabena_flr.spef \
	VIEWS_SDC=$(VIEWS_SDC) VIEWS_WORK=$(VIEWS_WORK) VIEWS_OUTPUT=$(VIEWS_DIR)/okabena_flr_$(1).lib TMPDIR=/tmp \
	$(VIEWS_TIME) $(VIEWS_DIR)/okabena_flr_$(1).time \
	openroad -no_init -exit scripts/handoff_views.tcl > $(VIEWS_DIR)/okabena_flr_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/okabena_flr_$(1).log; exit 1; }

$(VIEWS_DIR)/okabena_flr_ss.lib: $(VIEWS_LIB_INPUTS) $(views_ss_libs)
	$(call views_lib_run,ss,$(views_ss_libs))

$(VIEWS_DIR)/okabena_flr_tt.lib: $(VIEWS_LIB_INPUTS) $(views_tt_libs)
	$(call views_lib_run,tt,$(views_tt_libs))

$(VIEWS_DIR)/okabena_flr_ff.lib: $(VIEWS_LIB_INPUTS) $(views_ff_libs)
	$(call views_lib_run,ff,$(views_ff_libs))

# COPIES
# Layout, netlist and parasitics as the final stage left them; the
# constraints the block was closed against.
$(VIEWS_DIR)/okabena_flr.gds $(VIEWS_DIR)/okabena_flr.v $(VIEWS_DIR)/okabena_flr.spef: $(VIEWS_DIR)/%: $(VIEWS_FINAL)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/okabena_flr.sdc: $(VIEWS_SDC)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# CHECK
# Every signal port of the final netlist is a pin of the LEF macro and of
# each Liberty cell with the same direction, the macro is the die's size,
# each clocked input has a setup and a hold arc, each output other than the
# exports a clock-to-output arc, each export a combinational arc from the
# model clock, and every arc's related pin is an input of the cell (a
# reader drops the others). It reads the database's die in OpenROAD's
# Python.
# Inputs that are not clocked: the clocks; rst_n, bounded by set_max_delay
# only; test_mode, held at 0 by set_case_analysis (constraints/func.sdc).
VIEWS_UNCLOCKED ?= ref_clk ring_clk test_clk rst_n test_mode
# Outputs that carry core_clk, and the pin whose model clock they follow
# (scripts/handoff_views.tcl: core_clk on ref_clk as an ideal PLL)
VIEWS_EXPORTS ?= clk_out_w clk_out_e
VIEWS_MODEL_CLOCK ?= ref_clk
# The pin each interface's arcs must be related to: the core interface to
# the model clock, the ring interface to ring_clk
VIEWS_RELATED ?= pcie_*=ref_clk qe_*=ref_clk iso_*=ref_clk ring_*=ring_clk
VIEWS_CHECK = VIEWS_CHECK_ODB=$(VIEWS_FINAL)/okabena_flr.odb VIEWS_CHECK_NETLIST=$(VIEWS_FINAL)/okabena_flr.v \
	VIEWS_CHECK_UNCLOCKED="$(VIEWS_UNCLOCKED)" VIEWS_CHECK_EXPORTS="$(VIEWS_EXPORTS)" \
	VIEWS_CHECK_MODEL_CLOCK=$(VIEWS_MODEL_CLOCK) VIEWS_CHECK_RELATED="$(VIEWS_RELATED)" \
	openroad -python -no_splash -exit scripts/check_views.py
VIEWS_MODELS = $(addprefix $(VIEWS_DIR)/okabena_flr,_ss.lib _tt.lib _ff.lib)

views-check: $(VIEWS_DIR)/okabena_flr.lef $(VIEWS_MODELS)
	VIEWS_CHECK_LEF=$(VIEWS_DIR)/okabena_flr.lef VIEWS_CHECK_LIBERTY="$(VIEWS_MODELS)" $(VIEWS_CHECK)

# WORST ARCS
# The worst setup, hold and clock-to-output arc of each interface in the
# three models (scripts/view_arcs.py), for doc/handoff.rst; written to
# $(VIEWS_DIR)/arcs.txt. Not an own check: it judges nothing beyond a
# model it can't read or an interface without its arcs.
.PHONY: views-arcs
views-arcs: $(VIEWS_MODELS)
	python3 scripts/view_arcs.py $(VIEWS_MODELS) > $(VIEWS_DIR)/arcs.txt; status=$$?; cat $(VIEWS_DIR)/arcs.txt; exit $$status
