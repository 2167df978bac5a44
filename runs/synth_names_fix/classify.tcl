# Why RTL registers have no same-name flop in the synthesized netlist: the
# sign-off style gate read of the RTL (runs/rtl_probe/rtl_names/read_rtl_gates.ys,
# as rewritten by names.sh), then the flop optimisations that synthesis also runs:
# constant flops (opt_dff -sat), equal flops (opt_merge), unused flops (opt_clean).
# Writes OUT/rtl_opt.json for classify.py. Env: OUT (the folder of names.sh).
yosys -import
set out $::env(OUT)
# The read itself, without its stat, JSON and rename lines (names.sh's copy of it)
set fh [open $out/read_rtl_gates.ys]
foreach line [split [read $fh] "\n"] {
    if {[regexp {^(#|tee|write_json|rename)} $line] || [string trim $line] eq ""} {
        continue
    }
    yosys $line
}
close $fh
# -sat proves constant flops that hold their reset value; opt -full iterates
# opt_merge, so flops that become equal once their inputs merge are merged too.
opt -full
opt_dff -sat
opt -full
write_json $out/rtl_opt.json
