# ORFS's synth.tcl, with memories mapped to flops before synth, every flop kept
# under its RTL name through synth, and Yosys clock gating just before flop mapping.

# synth_preamble's 'yosys -import' keeps a command that already exists, so the
# hierarchy and dfflibmap below stay in force for ORFS's script.

# REGISTER NAMES
# The sign-off rtl check pairs the netlist's flops with the RTL's registers by
# name; a register without a partner leaves every register that reads it unproved
# (runs/rtl_names_655d093.rst). Three synthesis steps lost names:
# - memory passes reshape unpacked arrays before memory_map names their flops
#   (opt_mem_widen packs words, opt_mem drops constant lanes and renumbers the
#   rest, memory_dff folds read-pointer flops into the read port): memories are
#   mapped to flops before synth (runs/rtl_check_a59baa2.rst);
# - opt_merge merges equal flops (u_rx.s2_index into s2_header, completion_index
#   into u_rx.s3_header, 72 in r4): every flop is split to one cell a bit and
#   marked keep, which opt_merge honours; opt_dff still folds enables and resets;
# - opt_dff replaces a flop without reset whose D is a constant 1 by that constant
#   (u_hrt.queue_entry bits 45, 27, 25), while the check starts such a register at
#   0: every flop gets init 0 for the length of synth, so opt_dff keeps a flop
#   whose D differs from 0 and still removes one that holds 0.
# FSM recoding is off by SYNTH_ARGS -nofsm (flow/config.mk); single-bit flops would
# stop fsm_detect too.
# Registers declared (* keep *) in the RTL (the read-mux selects of rtl/cplbuf.sv)
# are covered by the same keep.
# ORFS's synth.tcl calls hierarchy once, just before synth; the hierarchy passes
# that synth runs itself do not go through Tcl and are not wrapped.
proc hierarchy {args} {
    yosys hierarchy {*}$args
    yosys proc
    yosys memory_collect
    yosys memory_map
    # multi-bit flops after proc and memory_map ($dff, $adff, ...) to one-bit cells ($_DFF_P_, ...)
    yosys simplemap t:\$*dff*
    yosys setattr -set keep 1 t:\$_*DFF*
    yosys setundef -zero -init t:\$_*DFF*
}

# Undo the marks of hierarchy above once synth and ORFS's opt are done; opt_clean
# then drops the flops that nothing reads, which keep held. Mapped flops are
# Liberty cells, which no later opt_merge or opt_dff touches.
proc release_kept_flops {} {
    yosys setattr -unset init w:*
    yosys setattr -unset keep t:\$_*DFF*
    yosys opt_clean
}

proc dfflibmap {args} {
    release_kept_flops
    # Enables of fewer than 8 flops keep their mux: an ICG and its clock branch cost more.
    yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
