# ROUTING, FINAL DATABASE AND GDS
# Included stages after the tree: route reads build/repair, final copies the
# routed database (or its ECO) to build/final and streams the GDS there.

ROUTE_BUILD ?= $(BUILD)
ROUTE_SDC ?= constraints/func.sdc
# Pinned: detailed routing repeats exactly only at one thread count (run route1: 14)
ROUTE_THREADS ?= 14
# The ECO route runs beside a sign-off run: 12 threads, pinned
ECO_ROUTE_THREADS ?= 12
# 1: the ECO routes every net again (run eco3: 2 h 49 min); 0: only the
# nets that the repair touched and the nets whose wires land off an access
# point (the cause of DRT-1231 in runs eco1 and eco2, runs/eco4_655d093.rst)
ECO_ROUTE_FULL ?= 0
# Capacity kept back on M2-M7 at global route (the platform's value)
ROUTE_ADJUSTMENT ?= 0.25
# 1 lets detailed routing start on a global route with overflow (a first pass)
ROUTE_ALLOW_OVERFLOW ?= 0
ROUTE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
route_ss_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(ROUTE_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)) \
	$(ROUTE_LIB_DIR)/fakeram_256x128.lib $(ROUTE_LIB_DIR)/fakeregfile_64x64.lib $(ROUTE_LIB_DIR)/fakeram7_64x28.lib \
	views/flr_pll_ss.lib
# The database that becomes final: the routed database after the timing
# ECO (three sessions, incremental ECO route) and the Vt-swap ECO (run r9e).
# FINAL_SOURCE_ODB=$(ROUTE_BUILD)/route/okabena_flr.odb takes the routed
# database without them (runs r8, r9).
# ECO_ROUNDS = 4 (the default) takes the fourth ECO round's database (the
# rst_n patch of the PLL control flops, LATER ECO ROUNDS below), 3 the
# third round's (the PLL divider patch), 2 the second round's, 1 the first
# round's.
ECO_ROUNDS ?= 4
ifeq ($(ECO_ROUNDS),4)
FINAL_SOURCE_ODB ?= $(ROUTE_BUILD)/eco4/okabena_flr_vt.odb
else ifeq ($(ECO_ROUNDS),3)
FINAL_SOURCE_ODB ?= $(ROUTE_BUILD)/eco3/okabena_flr_vt.odb
else ifeq ($(ECO_ROUNDS),2)
FINAL_SOURCE_ODB ?= $(ROUTE_BUILD)/eco2/okabena_flr_vt.odb
else
FINAL_SOURCE_ODB ?= $(ROUTE_BUILD)/eco/okabena_flr_vt.odb
endif
route_ff_libs = $(subst _SS_,_FF_,$(filter-out %/flr_pll_ss.lib,$(route_ss_libs))) views/flr_pll_ff.lib

.PHONY: route extract eco final gds

route: $(ROUTE_BUILD)/route/okabena_flr.odb

# The design can be routed globally twice: the first global route gives the
# parasitics for a timing repair (flow/grt_repair.tcl), and the repaired
# design is routed again globally, then in detail (ROUTE_DR_INPUT below).
# Third argument: 1 runs the incremental repair after the global route
# (flow/groute.tcl, ROUTE_INCR_REPAIR); fourth: the thread count.
groute_run = mkdir -p $(2) && \
	ROUTE_INPUT_ODB=$(1) ROUTE_OUTPUT_DIR=$(2) ROUTE_SDC=$(ROUTE_SDC) ROUTE_THREADS=$(4) \
	ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW) \
	ROUTE_INCR_REPAIR=$(3) ROUTE_INCR_ITERATIONS=$(ROUTE_INCR_ITERATIONS) ROUTE_INCR_ROUNDS=$(ROUTE_INCR_ROUNDS) \
	ROUTE_INCR_SKIP_CLONING=$(ROUTE_INCR_SKIP_CLONING) ROUTE_FINAL_VT_SWAP=$(ROUTE_FINAL_VT_SWAP) \
	ROUTE_CRITICAL_NETS=$(ROUTE_CRITICAL_NETS) \
	ROUTE_LIBERTY_SS="$(route_ss_libs)" ROUTE_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/groute.tcl > $(2)/groute.log 2>&1 || { tail -20 $(2)/groute.log; exit 1; }
GROUTE_INPUTS = flow/groute.tcl flow/grt_rc.tcl flow/supply_patch.tcl flow/supplies.tcl $(ROUTE_SDC)

# First global route, with the supply patch; stops on overflow
# Global-route stages are pinned at their own thread counts: the first at 8
# (run r8), the second with its repair at 6 (probe r7ci); the repair's result
# differs between 6 and 14 threads (r7d's first round against r7ci). The
# first global route of repairs with equal figures read -166.4 ps in r7c and
# -121.1 ps in r8 (runs/r8_87411f5.rst; cause not traced).
GROUTE1_THREADS ?= 8
GROUTE2_THREADS ?= 6
$(ROUTE_BUILD)/groute1/okabena_flr_grt.odb: $(ROUTE_BUILD)/repair/okabena_flr.odb $(GROUTE_INPUTS)
	$(call groute_run,$<,$(ROUTE_BUILD)/groute1,0,$(GROUTE1_THREADS))

# Timing repair on the first global route's parasitics. Pinned at 8 threads:
# run r4 ran it alone (r3 ran it at 4 beside a 14-thread detailed route).
GRT_REPAIR_THREADS ?= 8
# 1 runs setup repair after repair_design (flow/grt_repair.tcl): sizing, Vt
# and pin swaps only, 600 iterations at most (from run r5; r4 ran
# repair_design and hold repair only, since r3's setup repair with buffering
# did not end its first iteration)
GRT_REPAIR_SETUP ?= 1
# Two sessions: the repair, written before legalization, then the
# legalization in a fresh session (flow/grt_repair.tcl: run rel4's stage,
# legalized in the repair's session, did not repeat).
grt_repair_run = GRT_REPAIR_STEP=$(1) GRT_REPAIR_INPUT_ODB=$(2) GRT_REPAIR_SOURCE=okabena_flr_grt.odb \
	GRT_REPAIR_OUTPUT_DIR=$(ROUTE_BUILD)/grt_repair GRT_REPAIR_LINES=$(ROUTE_BUILD)/grt_repair/grt_repair_lines.txt \
	GRT_REPAIR_SDC=$(ROUTE_SDC) GRT_REPAIR_THREADS=$(GRT_REPAIR_THREADS) GRT_REPAIR_SETUP=$(GRT_REPAIR_SETUP) \
	GRT_REPAIR_LIBERTY_SS="$(route_ss_libs)" GRT_REPAIR_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/grt_repair.tcl > $(ROUTE_BUILD)/grt_repair/grt_repair_$(1).log 2>&1 || { tail -20 $(ROUTE_BUILD)/grt_repair/grt_repair_$(1).log; exit 1; }
$(ROUTE_BUILD)/grt_repair/okabena_flr_prelegal.odb: $(ROUTE_BUILD)/groute1/okabena_flr_grt.odb flow/grt_repair.tcl flow/grt_rc.tcl $(ROUTE_SDC)
	mkdir -p $(ROUTE_BUILD)/grt_repair
	$(call grt_repair_run,repair,$<)
$(ROUTE_BUILD)/grt_repair/okabena_flr.odb: $(ROUTE_BUILD)/grt_repair/okabena_flr_prelegal.odb flow/grt_repair.tcl flow/grt_rc.tcl $(ROUTE_SDC)
	$(call grt_repair_run,legalize,$<)

# Second global route, of the repaired design. ROUTE_INCR_REPAIR = 1 adds
# ROUTE_INCR_ROUNDS rounds of a setup repair with buffering and a hold repair
# on its guides, the touched nets routed again incrementally, then the whole
# design routed globally again (flow/groute.tcl); each setup repair is
# bounded at ROUTE_INCR_ITERATIONS iterations a phase.
ROUTE_INCR_REPAIR ?= 1
ROUTE_INCR_ITERATIONS ?= 400
# One round: run r7d's second round took the second global route from
# -32.6 to -305.3 ps (TNS -2.19 to -41.88 ns) and hold to -52.2 ps.
ROUTE_INCR_ROUNDS ?= 1
# No gate cloning in the incremental setup repair, and a setup repair by Vt
# swaps on the last full global route (flow/groute.tcl). Run r8 without
# them: -75.8 ps, TNS -3.41 ns on its second global route (-25.9 ps on the
# incremental guides before it); trial r8b with them, same input: -26.1 ps
# after the full global route, -13.5 ps, TNS -0.05 ns after the Vt swaps.
ROUTE_INCR_SKIP_CLONING ?= 1
ROUTE_FINAL_VT_SWAP ?= 1
# Percent of nets, worst slack first, with preference in the congestion
# iterations of the full global route after the repair round (0: off).
ROUTE_CRITICAL_NETS ?= 0
$(ROUTE_BUILD)/route/okabena_flr_grt.odb: $(ROUTE_BUILD)/grt_repair/okabena_flr.odb $(GROUTE_INPUTS)
	$(call groute_run,$<,$(ROUTE_BUILD)/route,$(ROUTE_INCR_REPAIR),$(GROUTE2_THREADS))

# Detailed route and fill. By default the repaired design's second global
# route is routed (run r3), so that the detailed route starts with timing
# repaired on global-route parasitics; run route1 (final3's route) routed the
# first global route: ROUTE_DR_INPUT=$(ROUTE_BUILD)/groute1/okabena_flr_grt.odb.
ROUTE_DR_INPUT ?= $(ROUTE_BUILD)/route/okabena_flr_grt.odb
# Detailed routing starts only on a global route with overflow 0 and setup at
# SS on its parasitics within ROUTE_GATE_PS of met (flow/route_gate.sh);
# ROUTE_GATE=0 lets it start anyway (a trial, written down in its record).
ROUTE_GATE ?= 1
ROUTE_GATE_PS ?= 30
$(ROUTE_BUILD)/route/okabena_flr.odb: $(ROUTE_DR_INPUT) flow/droute.tcl flow/route_gate.sh
	mkdir -p $(ROUTE_BUILD)/route
	if [ "$(ROUTE_GATE)" = 1 ]; then flow/route_gate.sh $(dir $(ROUTE_DR_INPUT))route.rpt $(ROUTE_GATE_PS); fi
	ROUTE_GRT_ODB=$< ROUTE_OUTPUT_DIR=$(ROUTE_BUILD)/route ROUTE_THREADS=$(ROUTE_THREADS) TMPDIR=/tmp \
	openroad -no_init -exit flow/droute.tcl > $(ROUTE_BUILD)/route/droute.log 2>&1 || { tail -20 $(ROUTE_BUILD)/route/droute.log; exit 1; }

# PARASITICS OF THE ROUTED DATABASE
extract: $(ROUTE_BUILD)/route/okabena_flr.spef

$(ROUTE_BUILD)/route/okabena_flr.spef: $(ROUTE_BUILD)/route/okabena_flr.odb flow/extract.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ TMPDIR=/tmp \
	openroad -no_init -exit flow/extract.tcl > $(ROUTE_BUILD)/route/extract.log 2>&1 || { tail -20 $(ROUTE_BUILD)/route/extract.log; exit 1; }

# TIMING ECO
# Tie cells, slew and load, setup at SS, hold at FF on the routed database
# and its SPEF (flow/eco.tcl, writes okabena_flr_repaired.odb), then the
# touched nets routed again (flow/eco_route.tcl, writes okabena_flr.odb).
eco: $(ROUTE_BUILD)/eco/okabena_flr.odb

# Three sessions of flow/eco.tcl: hold in shift mode first (ECO_MODE=shift,
# constraints/shift.sdc), the func repairs on its database, then hold in
# shift mode once more.
ECO_SHIFT_SDC ?= constraints/shift.sdc
# Pinned: the repair's result depends on the thread count
ECO_THREADS ?= 8
# Arguments: mode, step, input database, constraints, output database
eco_run = mkdir -p $(ROUTE_BUILD)/eco && \
	ECO_MODE=$(1) ECO_STEP=$(2) ECO_INPUT_ODB=$(3) ECO_SDC=$(4) ECO_OUTPUT_ODB=$(5) ECO_SPEF=$(ROUTE_BUILD)/route/okabena_flr.spef \
	ECO_THREADS=$(ECO_THREADS) ECO_ADJUSTMENT=$(ROUTE_ADJUSTMENT) \
	ECO_LIBERTY_SS="$(route_ss_libs)" ECO_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/eco.tcl > $(ROUTE_BUILD)/eco/eco_$(2).log 2>&1 || { tail -20 $(ROUTE_BUILD)/eco/eco_$(2).log; exit 1; }
ECO_INPUTS = $(ROUTE_BUILD)/route/okabena_flr.spef flow/eco.tcl flow/rename_brackets.tcl flow/supplies.tcl

$(ROUTE_BUILD)/eco/okabena_flr_shift.odb: $(ROUTE_BUILD)/route/okabena_flr.odb $(ECO_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_run,shift,shift,$<,$(ECO_SHIFT_SDC),$@)

$(ROUTE_BUILD)/eco/okabena_flr_func.odb: $(ROUTE_BUILD)/eco/okabena_flr_shift.odb $(ECO_INPUTS) $(ROUTE_SDC)
	$(call eco_run,func,func,$<,$(ROUTE_SDC),$@)

$(ROUTE_BUILD)/eco/okabena_flr_repaired.odb: $(ROUTE_BUILD)/eco/okabena_flr_func.odb $(ECO_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_run,shift,shift2,$<,$(ECO_SHIFT_SDC),$@)

# The route stage reads its own log to find a pin that stopped the router.
$(ROUTE_BUILD)/eco/okabena_flr.odb: $(ROUTE_BUILD)/eco/okabena_flr_repaired.odb flow/eco_route.tcl flow/fill.tcl flow/supplies.tcl
	ECO_ROUTE_INPUT_ODB=$< ECO_ROUTE_OUTPUT_DIR=$(ROUTE_BUILD)/eco ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	ECO_ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_ROUTE_FULL=$(ECO_ROUTE_FULL) ECO_ROUTE_LOG=$(ROUTE_BUILD)/eco/eco_route.log TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_route.tcl > $(ROUTE_BUILD)/eco/eco_route.log 2>&1 || { tail -20 $(ROUTE_BUILD)/eco/eco_route.log; exit 1; }

# THRESHOLD-VOLTAGE ECO
# The routed ECO's SPEF, then hold in shift and setup at SS repaired by Vt
# swaps alone (no routing; flow/eco_vt.tcl). The final stage takes its
# database by default
# (FINAL_SOURCE_ODB).
$(ROUTE_BUILD)/eco/okabena_flr.spef: $(ROUTE_BUILD)/eco/okabena_flr.odb flow/extract.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ TMPDIR=/tmp \
	openroad -no_init -exit flow/extract.tcl > $(ROUTE_BUILD)/eco/extract.log 2>&1 || { tail -20 $(ROUTE_BUILD)/eco/extract.log; exit 1; }

# Four sessions, one corner each (the port budgets' reference register
# depends on the corners loaded; run rel3): setup and slew in func at SS by
# swaps to SL (the swaps listed in vt_func_swaps.txt), then hold in func at
# FF, where those swaps on a hold miss are set back, then hold in shift at
# FF and at SS by swaps to a slower Vt (its cells added to vt_keep.txt).
# Shift after func since the swaps to SL made the shift misses (run r9f:
# shift hold +9.4 ps at SS and FF before any swap; signoff_r9e: -15.5 ps at
# FF after 162).
# $(1) mode, $(2) corner, $(3) input, $(4) output, $(5) SDC
eco_vt_run = ECO_VT_MODE=$(1) ECO_VT_CORNERS=$(2) ECO_VT_INPUT_ODB=$(3) ECO_VT_OUTPUT_ODB=$(4) ECO_VT_SDC=$(5) \
	ECO_VT_KEEP=$(ROUTE_BUILD)/eco/vt_keep.txt ECO_VT_SWAPS=$(ROUTE_BUILD)/eco/vt_func_swaps.txt \
	ECO_VT_SPEF=$(ROUTE_BUILD)/eco/okabena_flr.spef \
	ECO_VT_REPORT=$(ROUTE_BUILD)/eco/eco_vt_$(1)_$(2).rpt ECO_VT_THREADS=$(ECO_THREADS) \
	ECO_VT_LIBERTY_SS="$(route_ss_libs)" ECO_VT_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_vt.tcl > $(ROUTE_BUILD)/eco/eco_vt_$(1)_$(2).log 2>&1 || { tail -20 $(ROUTE_BUILD)/eco/eco_vt_$(1)_$(2).log; exit 1; }

# The list of a former shift session is removed: the func session spares
# the cells listed there.
$(ROUTE_BUILD)/eco/okabena_flr_vt_setup.odb: $(ROUTE_BUILD)/eco/okabena_flr.odb $(ROUTE_BUILD)/eco/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	rm -f $(ROUTE_BUILD)/eco/vt_keep.txt $(ROUTE_BUILD)/eco/vt_func_swaps.txt
	$(call eco_vt_run,func,ss,$<,$@,$(ROUTE_SDC))

$(ROUTE_BUILD)/eco/okabena_flr_vt_func.odb: $(ROUTE_BUILD)/eco/okabena_flr_vt_setup.odb $(ROUTE_BUILD)/eco/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	$(call eco_vt_run,func_hold,ff,$<,$@,$(ROUTE_SDC))

# The shift session at FF starts the keep list; the one at SS adds to it.
$(ROUTE_BUILD)/eco/okabena_flr_vt_shift_ff.odb: $(ROUTE_BUILD)/eco/okabena_flr_vt_func.odb $(ROUTE_BUILD)/eco/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	rm -f $(ROUTE_BUILD)/eco/vt_keep.txt
	$(call eco_vt_run,shift,ff,$<,$@,$(ECO_SHIFT_SDC))

$(ROUTE_BUILD)/eco/okabena_flr_vt.odb: $(ROUTE_BUILD)/eco/okabena_flr_vt_shift_ff.odb $(ROUTE_BUILD)/eco/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	$(call eco_vt_run,shift,ss,$<,$@,$(ECO_SHIFT_SDC))

# LATER ECO ROUNDS
# A round runs the three flow/eco.tcl sessions, the ECO route and the four
# Vt-swap sessions on the last round's final database and SPEF (the Vt
# swaps change no wire), in a folder of its own. Arguments of the sessions:
# $(1) mode, $(2) step, $(3) input, $(4) SDC, $(5) output, $(6) folder,
# $(7) SPEF, $(8) hold margin in shift mode (ps)
eco_round_run = mkdir -p $(6) && \
	ECO_MODE=$(1) ECO_STEP=$(2) ECO_INPUT_ODB=$(3) ECO_SDC=$(4) ECO_OUTPUT_ODB=$(5) ECO_SPEF=$(7) \
	ECO_THREADS=$(ECO_THREADS) ECO_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_SHIFT_HOLD_MARGIN=$(8) \
	ECO_LIBERTY_SS="$(route_ss_libs)" ECO_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/eco.tcl > $(6)/eco_$(2).log 2>&1 || { tail -20 $(6)/eco_$(2).log; exit 1; }
# $(1) input, $(2) folder
eco_round_route = ECO_ROUTE_INPUT_ODB=$(1) ECO_ROUTE_OUTPUT_DIR=$(2) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	ECO_ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_ROUTE_FULL=$(ECO_ROUTE_FULL) ECO_ROUTE_LOG=$(2)/eco_route.log TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_route.tcl > $(2)/eco_route.log 2>&1 || { tail -20 $(2)/eco_route.log; exit 1; }
# $(1) input, $(2) output SPEF, $(3) folder
eco_round_extract = EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2) TMPDIR=/tmp \
	openroad -no_init -exit flow/extract.tcl > $(3)/extract.log 2>&1 || { tail -20 $(3)/extract.log; exit 1; }
# $(1) mode, $(2) corner, $(3) input, $(4) output, $(5) SDC, $(6) folder
eco_round_vt = ECO_VT_MODE=$(1) ECO_VT_CORNERS=$(2) ECO_VT_INPUT_ODB=$(3) ECO_VT_OUTPUT_ODB=$(4) ECO_VT_SDC=$(5) \
	ECO_VT_KEEP=$(6)/vt_keep.txt ECO_VT_SWAPS=$(6)/vt_func_swaps.txt \
	ECO_VT_SPEF=$(6)/okabena_flr.spef \
	ECO_VT_REPORT=$(6)/eco_vt_$(1)_$(2).rpt ECO_VT_THREADS=$(ECO_THREADS) \
	ECO_VT_LIBERTY_SS="$(route_ss_libs)" ECO_VT_LIBERTY_FF="$(route_ff_libs)" TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_vt.tcl > $(6)/eco_vt_$(1)_$(2).log 2>&1 || { tail -20 $(6)/eco_vt_$(1)_$(2).log; exit 1; }
ECO_ROUND_INPUTS = flow/eco.tcl flow/rename_brackets.tcl flow/supplies.tcl

# SECOND ECO ROUND
# Run rel5 (c6a5830): the first round's ECO route moved parasitics, and
# after its Vt swaps hold in shift read -20.6 ps at FF and 9 pins stood over
# the 320 ps slew limit at SS (up to 386 ps: scan links from
# u_rx.completion_data flops, an SDFHx1 QN into a load 89 um away). Vt
# swaps alone can't mend either. The second round works on the first
# round's last database and its SPEF, in $(ROUTE_BUILD)/eco2.
ECO2 = $(ROUTE_BUILD)/eco2
ECO2_SPEF = $(ROUTE_BUILD)/eco/okabena_flr.spef
ECO2_SHIFT_HOLD_MARGIN ?= 10

$(ECO2)/okabena_flr_shift.odb: $(ROUTE_BUILD)/eco/okabena_flr_vt.odb $(ECO2_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift,$<,$(ECO_SHIFT_SDC),$@,$(ECO2),$(ECO2_SPEF),$(ECO2_SHIFT_HOLD_MARGIN))

$(ECO2)/okabena_flr_func.odb: $(ECO2)/okabena_flr_shift.odb $(ECO2_SPEF) $(ECO_ROUND_INPUTS) $(ROUTE_SDC)
	$(call eco_round_run,func,func,$<,$(ROUTE_SDC),$@,$(ECO2),$(ECO2_SPEF),$(ECO2_SHIFT_HOLD_MARGIN))

$(ECO2)/okabena_flr_repaired.odb: $(ECO2)/okabena_flr_func.odb $(ECO2_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift2,$<,$(ECO_SHIFT_SDC),$@,$(ECO2),$(ECO2_SPEF),$(ECO2_SHIFT_HOLD_MARGIN))

$(ECO2)/okabena_flr.odb: $(ECO2)/okabena_flr_repaired.odb flow/eco_route.tcl flow/fill.tcl flow/supplies.tcl
	$(call eco_round_route,$<,$(ECO2))

$(ECO2)/okabena_flr.spef: $(ECO2)/okabena_flr.odb flow/extract.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	$(call eco_round_extract,$<,$@,$(ECO2))

$(ECO2)/okabena_flr_vt_setup.odb: $(ECO2)/okabena_flr.odb $(ECO2)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	rm -f $(ECO2)/vt_keep.txt $(ECO2)/vt_func_swaps.txt
	$(call eco_round_vt,func,ss,$<,$@,$(ROUTE_SDC),$(ECO2))

$(ECO2)/okabena_flr_vt_func.odb: $(ECO2)/okabena_flr_vt_setup.odb $(ECO2)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	$(call eco_round_vt,func_hold,ff,$<,$@,$(ROUTE_SDC),$(ECO2))

$(ECO2)/okabena_flr_vt_shift_ff.odb: $(ECO2)/okabena_flr_vt_func.odb $(ECO2)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	rm -f $(ECO2)/vt_keep.txt
	$(call eco_round_vt,shift,ff,$<,$@,$(ECO_SHIFT_SDC),$(ECO2))

$(ECO2)/okabena_flr_vt.odb: $(ECO2)/okabena_flr_vt_shift_ff.odb $(ECO2)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	$(call eco_round_vt,shift,ss,$<,$@,$(ECO_SHIFT_SDC),$(ECO2))

# THIRD ECO ROUND: THE PLL DIVIDER PATCH
# The functional patch of flow/eco_patch.tcl (the divider register loads
# only while the synchronized reset and RST read 1, rtl/clkrst.sv) on the
# second round's last database, then a round as above on its SPEF, in
# $(ROUTE_BUILD)/eco3. On a database synthesized from the mended RTL the
# patch writes the database unchanged.
# Hold margin in shift: 10 ps, as in the rounds before. Run rel5's second
# round repaired hold in shift to +10 ps, then its func session moved the
# ring leaf drivers clkbuf_leaf_37/38_ring_clock_regs about 61 um to their
# sinks; their input nets, without wires, were timed on placement
# estimates, and once routed they made the ring leaves later: -7.4 ps at FF
# on u_ring.u_status scan links (-4.2 ps after the Vt swaps, sign-off
# -4.2 ps; probe of eco2's database: 37.6 ps of wire into the leaf, 115 ps
# of slew at its input). The third round starts on eco2's extracted SPEF,
# which has those wires. A 20 ps margin (first start of the round) found
# 15,851 endpoints under it in shift, against 63 at 10 ps in eco2, and was
# stopped in its first iteration.
ECO3 = $(ROUTE_BUILD)/eco3
ECO3_SPEF = $(ECO2)/okabena_flr.spef
ECO3_SHIFT_HOLD_MARGIN ?= 10

$(ECO3)/okabena_flr_patched.odb: $(ECO2)/okabena_flr_vt.odb flow/eco_patch.tcl flow/supplies.tcl
	mkdir -p $(ECO3)
	ECO_PATCH_INPUT_ODB=$< ECO_PATCH_OUTPUT_ODB=$@ ECO_PATCH_REPORT=$(ECO3)/eco_patch.rpt TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_patch.tcl > $(ECO3)/eco_patch.log 2>&1 || { tail -20 $(ECO3)/eco_patch.log; exit 1; }
	cat $(ECO3)/eco_patch.rpt

$(ECO3)/okabena_flr_shift.odb: $(ECO3)/okabena_flr_patched.odb $(ECO3_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift,$<,$(ECO_SHIFT_SDC),$@,$(ECO3),$(ECO3_SPEF),$(ECO3_SHIFT_HOLD_MARGIN))

$(ECO3)/okabena_flr_func.odb: $(ECO3)/okabena_flr_shift.odb $(ECO3_SPEF) $(ECO_ROUND_INPUTS) $(ROUTE_SDC)
	$(call eco_round_run,func,func,$<,$(ROUTE_SDC),$@,$(ECO3),$(ECO3_SPEF),$(ECO3_SHIFT_HOLD_MARGIN))

$(ECO3)/okabena_flr_repaired.odb: $(ECO3)/okabena_flr_func.odb $(ECO3_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift2,$<,$(ECO_SHIFT_SDC),$@,$(ECO3),$(ECO3_SPEF),$(ECO3_SHIFT_HOLD_MARGIN))

$(ECO3)/okabena_flr.odb: $(ECO3)/okabena_flr_repaired.odb flow/eco_route.tcl flow/fill.tcl flow/supplies.tcl
	$(call eco_round_route,$<,$(ECO3))

$(ECO3)/okabena_flr.spef: $(ECO3)/okabena_flr.odb flow/extract.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	$(call eco_round_extract,$<,$@,$(ECO3))

$(ECO3)/okabena_flr_vt_setup.odb: $(ECO3)/okabena_flr.odb $(ECO3)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	rm -f $(ECO3)/vt_keep.txt $(ECO3)/vt_func_swaps.txt
	$(call eco_round_vt,func,ss,$<,$@,$(ROUTE_SDC),$(ECO3))

$(ECO3)/okabena_flr_vt_func.odb: $(ECO3)/okabena_flr_vt_setup.odb $(ECO3)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	$(call eco_round_vt,func_hold,ff,$<,$@,$(ROUTE_SDC),$(ECO3))

$(ECO3)/okabena_flr_vt_shift_ff.odb: $(ECO3)/okabena_flr_vt_func.odb $(ECO3)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	rm -f $(ECO3)/vt_keep.txt
	$(call eco_round_vt,shift,ff,$<,$@,$(ECO_SHIFT_SDC),$(ECO3))

$(ECO3)/okabena_flr_vt.odb: $(ECO3)/okabena_flr_vt_shift_ff.odb $(ECO3)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	$(call eco_round_vt,shift,ss,$<,$@,$(ECO_SHIFT_SDC),$(ECO3))

# FOURTH ECO ROUND: rst_n AT THE PLL CONTROL FLOPS
# The functional patch of flow/eco_patch_reset.tcl (rst_n reaches u_pll/RST
# and FBDIV only at ref_clk edges, rtl/clkrst.sv of 4a15474) on the third
# round's last database, then a round as above on its SPEF, in
# $(ROUTE_BUILD)/eco4. On a database synthesized from the mended RTL the
# patch writes the database unchanged.
ECO4 = $(ROUTE_BUILD)/eco4
ECO4_SPEF = $(ECO3)/okabena_flr.spef
ECO4_SHIFT_HOLD_MARGIN ?= 10

$(ECO4)/okabena_flr_patched.odb: $(ECO3)/okabena_flr_vt.odb flow/eco_patch_reset.tcl flow/supplies.tcl
	mkdir -p $(ECO4)
	ECO_PATCH_INPUT_ODB=$< ECO_PATCH_OUTPUT_ODB=$@ ECO_PATCH_REPORT=$(ECO4)/eco_patch.rpt TMPDIR=/tmp \
	openroad -no_init -exit flow/eco_patch_reset.tcl > $(ECO4)/eco_patch.log 2>&1 || { tail -20 $(ECO4)/eco_patch.log; exit 1; }
	cat $(ECO4)/eco_patch.rpt

$(ECO4)/okabena_flr_shift.odb: $(ECO4)/okabena_flr_patched.odb $(ECO4_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift,$<,$(ECO_SHIFT_SDC),$@,$(ECO4),$(ECO4_SPEF),$(ECO4_SHIFT_HOLD_MARGIN))

$(ECO4)/okabena_flr_func.odb: $(ECO4)/okabena_flr_shift.odb $(ECO4_SPEF) $(ECO_ROUND_INPUTS) $(ROUTE_SDC)
	$(call eco_round_run,func,func,$<,$(ROUTE_SDC),$@,$(ECO4),$(ECO4_SPEF),$(ECO4_SHIFT_HOLD_MARGIN))

$(ECO4)/okabena_flr_repaired.odb: $(ECO4)/okabena_flr_func.odb $(ECO4_SPEF) $(ECO_ROUND_INPUTS) $(ECO_SHIFT_SDC)
	$(call eco_round_run,shift,shift2,$<,$(ECO_SHIFT_SDC),$@,$(ECO4),$(ECO4_SPEF),$(ECO4_SHIFT_HOLD_MARGIN))

$(ECO4)/okabena_flr.odb: $(ECO4)/okabena_flr_repaired.odb flow/eco_route.tcl flow/fill.tcl flow/supplies.tcl
	$(call eco_round_route,$<,$(ECO4))

$(ECO4)/okabena_flr.spef: $(ECO4)/okabena_flr.odb flow/extract.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	$(call eco_round_extract,$<,$@,$(ECO4))

$(ECO4)/okabena_flr_vt_setup.odb: $(ECO4)/okabena_flr.odb $(ECO4)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	rm -f $(ECO4)/vt_keep.txt $(ECO4)/vt_func_swaps.txt
	$(call eco_round_vt,func,ss,$<,$@,$(ROUTE_SDC),$(ECO4))

$(ECO4)/okabena_flr_vt_func.odb: $(ECO4)/okabena_flr_vt_setup.odb $(ECO4)/okabena_flr.spef flow/eco_vt.tcl $(ROUTE_SDC)
	$(call eco_round_vt,func_hold,ff,$<,$@,$(ROUTE_SDC),$(ECO4))

$(ECO4)/okabena_flr_vt_shift_ff.odb: $(ECO4)/okabena_flr_vt_func.odb $(ECO4)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	rm -f $(ECO4)/vt_keep.txt
	$(call eco_round_vt,shift,ff,$<,$@,$(ECO_SHIFT_SDC),$(ECO4))

$(ECO4)/okabena_flr_vt.odb: $(ECO4)/okabena_flr_vt_shift_ff.odb $(ECO4)/okabena_flr.spef flow/eco_vt.tcl $(ECO_SHIFT_SDC)
	$(call eco_round_vt,shift,ss,$<,$@,$(ECO_SHIFT_SDC),$(ECO4))

# FINAL DATABASE
final: $(ROUTE_BUILD)/final/okabena_flr.gds

$(ROUTE_BUILD)/final/okabena_flr.odb: $(FINAL_SOURCE_ODB) flow/final.tcl flow/rename_brackets.tcl flow/cut_resistance.tcl
	mkdir -p $(ROUTE_BUILD)/final
	FINAL_INPUT_ODB=$< FINAL_OUTPUT_DIR=$(ROUTE_BUILD)/final TMPDIR=/tmp \
	openroad -no_init -exit flow/final.tcl > $(ROUTE_BUILD)/final/final.log 2>&1 || { tail -20 $(ROUTE_BUILD)/final/final.log; exit 1; }

# The final stage writes its DEF, netlist and SPEF beside the database.
$(ROUTE_BUILD)/final/okabena_flr.def $(ROUTE_BUILD)/final/okabena_flr.v $(ROUTE_BUILD)/final/okabena_flr.spef: $(ROUTE_BUILD)/final/okabena_flr.odb
	test -f $@

# GDS
# The platform's layer map; LEF paths in the .lyt are absolute, since KLayout
# reads them from the DEF's folder otherwise. The SRAMs and the PLL are
# abstracts without GDS: their cells stay empty (GDS_ALLOW_EMPTY).
KIT_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeregfile_64x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
	$(abspath views/flr_pll.lef)
GDS_EMPTY = fakeram.*|fakeregfile.*|flr_pll

gds: $(ROUTE_BUILD)/final/okabena_flr.gds

$(ROUTE_BUILD)/final/okabena_flr.gds: $(ROUTE_BUILD)/final/okabena_flr.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(ROUTE_BUILD)/final/klayout.lyt \
		--lef-files $(KIT_LEFS) \
		--reference-dir $(abspath $(ROUTE_BUILD)/final)
	cd $(ROUTE_BUILD)/final && GDS_ALLOW_EMPTY="$(GDS_EMPTY)" klayout -zz \
		-rd design_name=okabena_flr \
		-rd in_def=okabena_flr.def \
		-rd in_files="$(KIT_GDS)" \
		-rd seal_file="" \
		-rd out_file=okabena_flr.gds \
		-rd tech_file=klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	grep -i "error" $(ROUTE_BUILD)/final/gds.log && exit 1 || true
	# KLayout's DEF reader only warns where it cannot parse a wire, and the
	# GDS then lacks wires: run r4's DEF had bare "+ ROUTED" special wires,
	# read as via names, and sign-off's drc and lvs found 2,708,446 wires,
	# vias and pins of the database missing from the GDS (run signoff5).
	# Such a log fails the stage and the GDS is removed.
	if grep -n "Invalid via name" $(ROUTE_BUILD)/final/gds.log; then rm -f $@; exit 1; fi

POWER_TOML ?= signoff/okabena_flr.power.toml

# VDDA AND VSSA DROP
# The project's own check against 2% (scripts/analog_ir.tcl) on the final
# database, and its self-test: the PLL drawing 50 mW in place of 2 must fail.
ANALOG_IR_ODB ?= $(ROUTE_BUILD)/final/okabena_flr.odb
.PHONY: analog-ir analog-ir-selftest

analog-ir: $(ANALOG_IR_ODB)
	mkdir -p $(ROUTE_BUILD)/final/analog_ir
	IR_ODB=$(ANALOG_IR_ODB) IR_POWER_TOML=$(POWER_TOML) IR_PLL_LIB=views/flr_pll_tt.lib \
	IR_OUTPUT_DIR=$(ROUTE_BUILD)/final/analog_ir TMPDIR=/tmp \
	openroad -no_init -exit scripts/analog_ir.tcl > $(ROUTE_BUILD)/final/analog_ir.log 2>&1; \
	status=$$?; grep -E "^(VDDA|VSSA):|^ANALOG IR" $(ROUTE_BUILD)/final/analog_ir.log; exit $$status

analog-ir-selftest: $(ANALOG_IR_ODB)
	mkdir -p $(ROUTE_BUILD)/final/analog_ir_bad
	if IR_ODB=$(ANALOG_IR_ODB) IR_POWER_TOML=$(POWER_TOML) IR_PLL_LIB=views/flr_pll_tt.lib \
	  IR_OUTPUT_DIR=$(ROUTE_BUILD)/final/analog_ir_bad IR_PLL_POWER_W=0.05 TMPDIR=/tmp \
	  openroad -no_init -exit scripts/analog_ir.tcl > $(ROUTE_BUILD)/final/analog_ir_bad.log 2>&1; then \
	  echo "analog_ir passed a PLL drawing 50 mW"; exit 1; fi
	grep -E "^(VDDA|VSSA):" $(ROUTE_BUILD)/final/analog_ir_bad.log
	@echo "analog_ir failed on 50 mW, as it must"

# FIGURES OF THE FINAL DATABASE
# utilization, cell count, SLVT share (scripts/layout_figures.tcl). The target
# fails when the script does (an SLVT share over 28%, a figure it cannot read)
# or when its log lacks LAYOUT FIGURES PASS.
LAYOUT_FIGURES_ODB ?= $(ROUTE_BUILD)/final/okabena_flr.odb
LAYOUT_FIGURES_LOG ?= $(ROUTE_BUILD)/final/layout_figures.log
.PHONY: layout-figures
layout-figures: $(LAYOUT_FIGURES_ODB)
	mkdir -p $(dir $(LAYOUT_FIGURES_LOG))
	FIGURES_ODB=$< openroad -no_init -exit scripts/layout_figures.tcl > $(LAYOUT_FIGURES_LOG) 2>&1; \
	status=$$?; \
	sed -n '/^layout_figures:/,/^LAYOUT FIGURES/p' $(LAYOUT_FIGURES_LOG); \
	grep -q "^LAYOUT FIGURES" $(LAYOUT_FIGURES_LOG) || tail -5 $(LAYOUT_FIGURES_LOG); \
	test $$status -eq 0 && grep -q "^LAYOUT FIGURES PASS" $(LAYOUT_FIGURES_LOG)
