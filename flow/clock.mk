# SCAN, CLOCK TREE AND CLOCK MEASUREMENT

CLOCK_BUILD ?= $(BUILD)
CLOCK_SDC ?= constraints/func.sdc
CLOCK_PLACED_ODB ?= $(CLOCK_BUILD)/place/okabena_flr.odb
CLOCK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_VT ?= RVT LVT SLVT
# Flavour of the tree, trunk and export buffers (R, L or SL).
CLOCK_TREE_FLAVOUR ?= SL
# The flow's final netlist; the post-CTS netlist until routing exists.
SCAN_FLUSH_NETLIST ?= $(CLOCK_BUILD)/repair/okabena_flr.v
# Macros in the flush: the project's port lists and the kit's payload SRAM model.
SCAN_FLUSH_MODELS ?= rtl/flr_pll.sv rtl/fakeregfile_64x64.sv rtl/fakeram7_64x28.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
# Routed database and its SPEF for the final measurement; empty before routing.
CLOCK_REPORT_ODB ?= $(CLOCK_BUILD)/cts/okabena_flr.odb
CLOCK_REPORT_SPEF ?=
# 1: time CLOCK_REPORT_ODB on its global-route guides (a database written by
# flow/groute.tcl) in place of the placement estimate; no SPEF then.
CLOCK_REPORT_GRT ?=
# Tree stage switches (flow/cts.tcl); 0 gives the stage as it was in r4.
# Split small spread clock gates into local clones on the register tree
# (off: on r4's global route the latest sink came 43.5 ps later with it,
# runs/clock_r5.rst).
CLOCK_GATE_SPLIT ?= 0
# Give the other core clock gates the tree's flavour (not the default: on
# r4's scan database it made 10 gates 47 to 73 ps early, and each then got 2
# or 3 delay buffers).
CLOCK_GATE_FLAVOUR ?= 0
# Stitch the chains again after the tree (flow/restitch.tcl).
CLOCK_RESTITCH ?= 1
CTS_THREADS ?= 4
# The chain list after the tree: flow/restitch.tcl's order, or flow/scan.tcl's
# list copied with CLOCK_RESTITCH 0. scan_flush reads this one.
SCAN_CHAINS ?= $(CLOCK_BUILD)/cts/chains.tsv

# Standard cells of one corner (SS, TT or FF), every flavour in CLOCK_VT.
# The 2[12] keeps the 2025 copy of the RVT FF SIMPLE view out.
clock_cell_libs = $(foreach vt,$(CLOCK_VT),$(wildcard $(CLOCK_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))
# The SRAMs have a typical view only. The PLL's views are the project's.
clock_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
clock_macro_libs = $(CLOCK_LIB_DIR)/fakeram_256x128.lib $(CLOCK_LIB_DIR)/fakeregfile_64x64.lib $(CLOCK_LIB_DIR)/fakeram7_64x28.lib \
	$(wildcard views/flr_pll_$(call clock_lower,$(1)).lib)
clock_libs = $(call clock_cell_libs,$(1)) $(call clock_macro_libs,$(1))

.PHONY: scan cts repair clock_report scan_flush clock_checks_fail

# SCAN INSERTION
# Kept out of the chains besides the synchronizers that flow/scan.tcl finds:
# the ref_clk flops that drive u_pll/RST and FBDIV and the retimed ref_clk
# reset that they read (rtl/clkrst.sv), since shift data must not reach the
# PLL.
SCAN_EXCLUDE ?= u_clkrst.pll_reset* u_clkrst.pll_divider* u_clkrst.ref_reset_retimed*
scan: $(CLOCK_BUILD)/scan/okabena_flr.odb

$(CLOCK_BUILD)/scan/okabena_flr.odb: $(CLOCK_PLACED_ODB) flow/scan.tcl $(CLOCK_SDC)
	mkdir -p $(CLOCK_BUILD)/scan
	SCAN_INPUT_ODB=$(CLOCK_PLACED_ODB) SCAN_OUTPUT_DIR=$(CLOCK_BUILD)/scan SCAN_SDC=$(CLOCK_SDC) SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	SCAN_LIBERTY="$(call clock_libs,SS)" TMPDIR=/tmp \
	openroad -no_init -exit flow/scan.tcl > $(CLOCK_BUILD)/scan/scan.log 2>&1 || { tail -20 $(CLOCK_BUILD)/scan/scan.log; exit 1; }

# The chain list comes with the scan database.
$(CLOCK_BUILD)/scan/chains.tsv: $(CLOCK_BUILD)/scan/okabena_flr.odb
	test -f $@

# CLOCK TREE
cts: $(CLOCK_BUILD)/cts/okabena_flr.odb

# CLOCK_TREE_SCRIPT: flow/cts_chains.tcl (default), the tree of
# runs/cts_trials3_r6.rst (trial t8: big gates cut by region, gates fed by
# chains of their own, west strip on taps of its own, two-pass balance):
# 350.3 / 63.2 ps at SS on r6's placement estimate, 356.6 / 66.5 ps on its
# global route (flow/cts.tcl, the earlier default: 424.5 / 108.6 and
# 452.7 / 136.1 ps). Default since run r7c took it through repair and both
# global routes (runs/r8_87411f5.rst); flow/cts.tcl stays selectable.
CLOCK_TREE_SCRIPT ?= flow/cts_chains.tcl
$(CLOCK_BUILD)/cts/okabena_flr.odb: $(CLOCK_BUILD)/scan/okabena_flr.odb $(CLOCK_BUILD)/scan/chains.tsv $(CLOCK_TREE_SCRIPT) flow/restitch.tcl $(CLOCK_SDC)
	mkdir -p $(CLOCK_BUILD)/cts
	CTS_INPUT_ODB=$< CTS_OUTPUT_DIR=$(CLOCK_BUILD)/cts CTS_SDC=$(CLOCK_SDC) CTS_FLAVOUR=$(CLOCK_TREE_FLAVOUR) \
	CTS_CHAINS=$(CLOCK_BUILD)/scan/chains.tsv CTS_RESTITCH=$(CLOCK_RESTITCH) CTS_GATE_SPLIT=$(CLOCK_GATE_SPLIT) \
	CTS_GATE_FLAVOUR=$(CLOCK_GATE_FLAVOUR) CTS_THREADS=$(CTS_THREADS) \
	CTS_LIBERTY_SS="$(call clock_libs,SS)" CTS_LIBERTY_FF="$(call clock_libs,FF)" TMPDIR=/tmp \
	openroad -no_init -exit $(CLOCK_TREE_SCRIPT) > $(CLOCK_BUILD)/cts/cts.log 2>&1 || { tail -20 $(CLOCK_BUILD)/cts/cts.log; exit 1; }

# The chain list after the tree comes with the tree's database.
$(CLOCK_BUILD)/cts/chains.tsv: $(CLOCK_BUILD)/cts/okabena_flr.odb
	test -f $@

# The post-repair netlist comes with the database.
$(CLOCK_BUILD)/repair/okabena_flr.v: $(CLOCK_BUILD)/repair/okabena_flr.odb
	test -f $@

# TIMING REPAIR AFTER THE TREE
# slew and load, setup at SS (scan_en 0), hold at FF (scan_en free)
REPAIR_THREADS ?= 8
repair: $(CLOCK_BUILD)/repair/okabena_flr.odb

$(CLOCK_BUILD)/repair/okabena_flr.odb: $(CLOCK_BUILD)/cts/okabena_flr.odb flow/repair.tcl $(CLOCK_SDC)
	mkdir -p $(CLOCK_BUILD)/repair
	REPAIR_INPUT_ODB=$< REPAIR_OUTPUT_DIR=$(CLOCK_BUILD)/repair REPAIR_SDC=$(CLOCK_SDC) REPAIR_THREADS=$(REPAIR_THREADS) \
	REPAIR_LIBERTY_SS="$(call clock_libs,SS)" REPAIR_LIBERTY_FF="$(call clock_libs,FF)" TMPDIR=/tmp \
	openroad -no_init -exit flow/repair.tcl > $(CLOCK_BUILD)/repair/repair.log 2>&1 || { tail -20 $(CLOCK_BUILD)/repair/repair.log; exit 1; }

# CLOCK MEASUREMENT
# One session a corner. Every corner runs; the target fails if any missed.
.PHONY: clock_report_SS clock_report_TT clock_report_FF
clock_report_SS clock_report_TT clock_report_FF: clock_report_%: $(CLOCK_REPORT_ODB)
	mkdir -p $(CLOCK_BUILD)/cts
	-CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_GRT=$(CLOCK_REPORT_GRT) CLOCK_CORNER=$* \
	CLOCK_LIBERTY="$(call clock_libs,$*)" TMPDIR=/tmp \
	openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_BUILD)/cts/clock_report_$*.log 2>&1
	grep -A20 "^clock_report:" $(CLOCK_BUILD)/cts/clock_report_$*.log || tail -5 $(CLOCK_BUILD)/cts/clock_report_$*.log

clock_report: clock_report_SS clock_report_TT clock_report_FF
	grep -q "^CLOCK PASS" $(CLOCK_BUILD)/cts/clock_report_SS.log
	grep -q "^CLOCK PASS" $(CLOCK_BUILD)/cts/clock_report_TT.log
	grep -q "^CLOCK PASS" $(CLOCK_BUILD)/cts/clock_report_FF.log

# CHAIN FLUSH
scan_flush: $(SCAN_FLUSH_NETLIST) $(SCAN_CHAINS)
	scripts/scan_flush $(SCAN_FLUSH_NETLIST) $(SCAN_CHAINS) $(CLOCK_BUILD)/scan/flush $(SCAN_FLUSH_MODELS)

# BAD INPUTS
# Both checks must fail here: a netlist with the first scan link cut, and a
# database with one SRAM clock pin behind four extra delay cells.
clock_checks_fail: $(SCAN_FLUSH_NETLIST) $(SCAN_CHAINS) $(CLOCK_BUILD)/cts/okabena_flr.odb
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_FLUSH_NETLIST) > $(CLOCK_BUILD)/scan/cut_link.v
	if scripts/scan_flush $(CLOCK_BUILD)/scan/cut_link.v $(SCAN_CHAINS) $(CLOCK_BUILD)/scan/flush_cut $(SCAN_FLUSH_MODELS); then \
	  echo "scan_flush passed a cut chain"; exit 1; fi
	CLOCK_ODB=$(CLOCK_BUILD)/cts/okabena_flr.odb CLOCK_OUTPUT=$(CLOCK_BUILD)/cts/sram_delay.odb \
	openroad -no_init -exit tests/cases/clock_sram_delay.tcl > $(CLOCK_BUILD)/cts/sram_delay.log 2>&1
	if CLOCK_ODB=$(CLOCK_BUILD)/cts/sram_delay.odb CLOCK_CORNER=SS CLOCK_LIBERTY="$(call clock_libs,SS)" TMPDIR=/tmp \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_BUILD)/cts/clock_report_delay.log 2>&1; then \
	  echo "clock_report passed a delayed SRAM clock pin"; exit 1; fi
	grep -A20 "^clock_report:" $(CLOCK_BUILD)/cts/clock_report_delay.log
	@echo "clock_checks_fail: both checks failed on their bad inputs, as they must"
