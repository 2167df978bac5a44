# Memories that the early map in flow/synth.tcl turns into flops, and what is
# left of them after it. Reads the canonical RTLIL of a synthesis run.
# Usage: yosys -c runs/synth_names_fix/mems.tcl, env RTLIL (the 1_1 file), OUT (folder)
yosys -import
read_rtlil $::env(RTLIL)
# The same four steps as the hierarchy wrapper of flow/synth.tcl
hierarchy -check -top okabena_flr
yosys proc
memory_collect
tee -o $::env(OUT)/mems_collected.txt select -list t:\$mem_v2
memory_map
tee -o $::env(OUT)/mems_left.txt select -list t:\$mem_v2 t:\$memrd* t:\$memwr* t:\$meminit*
