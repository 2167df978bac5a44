# ORFS synthesis of okabena_flr. The root Makefile runs it with WORK_HOME under
# build/synth and passes DONT_USE_CELLS and NUM_CORES on the command line.
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = okabena_flr
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/rtl_files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
# Three SRAM kinds from the kit (typical view only) and the PLL's own views at SS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
	$(PROJECT_ROOT)/views/flr_pll.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
	$(PROJECT_ROOT)/views/flr_pll_ss.lib

# The SRAMs' kit GDS is empty and the PLL has none
export GDS_ALLOW_EMPTY = fake.*|flr_pll

# SYNTHESIS
# Map at the slow corner; the platform's default is the fast one.
export CORNER = WC

# LVT first gives the flops and clock buffers; ABC picks RVT or SLVT by path.
export ASAP7_USE_VT = LVT RVT SLVT

# No full-adder map and no ABC pass inside synth: ORFS's own ABC run maps for delay.
# No FSM recoding: the sign-off rtl check pairs state registers by their RTL names
# (u_rx.s2_kind was recoded to 5 bits in r4; flow/synth.tcl).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# Flat: the design is one level, sign-off reads it flat, and ABC optimises across the small
# wrappers. clock_mux keeps its own module by its keep_hierarchy attribute.
export SYNTH_HIERARCHICAL = 0

# SystemVerilog through the slang frontend built into Yosys
export SYNTH_HDL_FRONTEND = slang

# Clock gates ahead of flop mapping (ORFS's synth.tcl has no hook there)
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
