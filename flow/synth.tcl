# ORFS's synth.tcl, with memories mapped to flops before synth and Yosys clock
# gating just before flop mapping.

# synth_preamble's 'yosys -import' keeps a command that already exists, so the
# hierarchy and dfflibmap below stay in force for ORFS's script.
proc dfflibmap {args} {
    # Enables of fewer than 8 flops keep their mux: an ICG and its clock branch cost more.
    yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
    yosys dfflibmap {*}$args
}

# Memories become flops before synth (runs/rtl_check_a59baa2.rst). synth's memory
# passes reshape unpacked arrays before memory_map names their flops: opt_mem_widen
# packs words (u_iso.owed 36 x 8 to 9 x 32), opt_mem drops constant lanes and
# renumbers the rest (u_rx.u_queue.slot), memory_dff folds FIFO read-pointer flops
# into the read port and memory_map rebuilds them unnamed. The sign-off rtl check
# pairs registers by name and reads the RTL with memory_collect and memory_map only,
# so mapping here gives every array flop the RTL's name. ORFS's synth.tcl calls
# hierarchy once, just before synth; the hierarchy passes that synth runs itself do
# not go through Tcl and are not wrapped.
#
# Registers declared (* keep *) are copies kept on purpose (the read-mux selects
# of rtl/cplbuf.sv): proc gives one multi-bit $dff for each, and opt_merge would
# merge its equal bits into one flop. Their flops are split to one cell a bit
# and marked keep, which opt_merge honours.
proc hierarchy {args} {
    yosys hierarchy {*}$args
    yosys proc
    yosys memory_collect
    yosys memory_map
    # multi-bit flops after proc ($dff, $sdff, ...), one-bit flops after simplemap ($_DFF_P_, ...)
    yosys simplemap w:* a:keep %i %ci1 t:*dff* %i
    yosys setattr -set keep 1 w:* a:keep %i %ci1 t:\$_*DFF* %i
    yosys select -list w:* a:keep %i %ci1 t:\$_*DFF* %i
}

source $::env(SCRIPTS_DIR)/synth.tcl
