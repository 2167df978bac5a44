#!/usr/bin/env bash
# Random co-simulation of both port_buffer forms (random_tb.sv around
# miter.sv) at DEPTH 2 and 3; any assertion stops the run with an error.
# Usage: tests/formal/port_buffer/random.sh [cycles] [seeds...]
#   REF=<commit> and NEW=<file> as in run.sh.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/formal/port_buffer"
cycles=${1:-1000000}
shift || true
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2 3)
fi
ref=${REF:-292ce72}
new=${NEW:-$root/rtl/port_buffer.sv}
out=${OUT:-$root/build/formal/port_buffer_random}
mkdir -p "$out"

git -C "$root" show "$ref:rtl/port_buffer.sv" \
    | sed 's/^module port_buffer #(/module port_buffer_ref #(/' > "$out/port_buffer_ref.sv"
if ! grep -q '^module port_buffer_ref #(' "$out/port_buffer_ref.sv"; then
    echo "could not rename the reference module" >&2
    exit 1
fi

status=0
for depth in 2 3; do
    obj="$out/obj_d$depth"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
        -GDEPTH=$depth --top-module port_buffer_random_tb -Mdir "$obj" \
        "$root/rtl/flr_pkg.sv" "$out/port_buffer_ref.sv" "$new" \
        "$here/miter.sv" "$here/random_tb.sv" > "$obj.build.log" 2>&1 || {
        grep -E '%Error' "$obj.build.log" | head -20
        echo "build failed, see $obj.build.log" >&2
        exit 1
    }
    for seed in "${seeds[@]}"; do
        log="$out/random_d${depth}_s${seed}.log"
        if "$obj/Vport_buffer_random_tb" +cycles=$cycles +seed=$seed > "$log" 2>&1 \
            && grep -q '^RANDOM PASS' "$log"; then
            grep '^random DEPTH' "$log"
        else
            status=1
            echo "DEPTH $depth seed $seed: FAIL"
            grep -m3 -iE 'assert|error' "$log" || tail -n 3 "$log"
        fi
    done
done
exit $status
