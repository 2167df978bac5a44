#!/usr/bin/env bash
# Flop names of a synthesized netlist against the RTL register names that the
# sign-off rtl check's written read gives, with the scripts of
# runs/rtl_probe/rtl_names. Run from /work/main.
# Usage: runs/synth_names_fix/names.sh OUT LABEL=NETLIST [LABEL=NETLIST ...]
# OUT/rtl_regs.txt is made once (about 75 s); each netlist gets OUT/LABEL/ with
# synth_regs.tsv, compare.py's summary (compare.txt) and its two name lists.
set -eu -o pipefail
out=$1
shift
probe=$PWD/runs/rtl_probe/rtl_names
mkdir -p "$out"

if [ ! -s "$out/rtl_regs.txt" ]; then
    # cells.v: the blackbox of the SRAM macro that has no RTL model
    echo '(* blackbox *) module fakeram_256x128(input wire [0:0] clk, output wire [127:0] rd_out, input wire [0:0] we_in, input wire [0:0] ce_in, input wire [7:0] addr_in, input wire [127:0] wd_in); endmodule' \
        > "$out/cells.v"
    # read_rtl_gates.ys reads and writes in the rtl_probe scratch folder: point it at OUT.
    # It still reads the sign-off run's maps.v under build/signoff (read only).
    sed "s#/var/cache/okabena/rtl_probe/rtl_names/#$out/#g" \
        "$probe/read_rtl_gates.ys" > "$out/read_rtl_gates.ys"
    yosys -q -l "$out/read_gates.log" "$out/read_rtl_gates.ys"
    python3 "$probe/rtl_regs.py" "$out/rtl_gates.json" "$out/rtl_regs.txt"
    # The JSON is about 250 MB and is not needed once the names are listed
    rm "$out/rtl_gates.json"
fi

for pair in "$@"; do
    label=${pair%%=*}
    netlist=${pair#*=}
    mkdir -p "$out/$label"
    echo "$netlist" > "$out/$label/netlist.txt"
    python3 "$probe/synth_regs.py" "$netlist" "$out/$label/synth_regs.tsv"
    # compare.py reads synth_regs.tsv from the current folder
    (cd "$out/$label" && python3 "$probe/compare.py" ../rtl_regs.txt names) > "$out/$label/compare.txt"
    echo "=== $label: $netlist"
    cat "$out/$label/compare.txt"
done
