#!/usr/bin/env bash
# Equivalence of rtl/port_buffer.sv with its form before the slot and
# pointer structure: the miter (miter.sv) checked with SymbiYosys at DEPTH 2
# (pcie_tx) and 3 (qe_rx), full data width, in two ways each:
#   prove: unbounded proof by ABC's PDR (IC3);
#   bmc:   bounded check by ABC's bmc3 over the given number of cycles.
# The jobs (four by default) run at once, one thread each. On this machine
# at NUM_FUNC 4: DEPTH 2 proof 966 s, DEPTH 2 bmc of 12 cycles 1,361 s; at
# DEPTH 3 neither ends within 5,400 s (bmc3 had cleared 10 frames).
# Usage: tests/formal/port_buffer/run.sh [bmc_cycles] [num_func]
#   REF=<commit> selects the reference RTL (default: the last commit before
#   the restructure); NEW=<file> checks another port_buffer source against it
#   (a mutant, to see the check fail); OUT=<dir> puts the runs elsewhere;
#   TIMEOUT=<s> limits each job (default 5400 s; a job stopped by it is
#   undecided, not a pass); DEPTHS and MODES choose the jobs (default "2 3"
#   and "prove bmc").
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/formal/port_buffer"
cycles=${1:-12}
num_func=${2:-4}
ref=${REF:-292ce72}
new=${NEW:-$root/rtl/port_buffer.sv}
out=${OUT:-$root/build/formal/port_buffer}
timeout=${TIMEOUT:-5400}
depths=${DEPTHS:-2 3}
modes=${MODES:-prove bmc}
mkdir -p "$out"

# REFERENCE
# The reference is read from git and renamed, so both modules elaborate together.
git -C "$root" show "$ref:rtl/port_buffer.sv" \
    | sed 's/^module port_buffer #(/module port_buffer_ref #(/' > "$out/port_buffer_ref.sv"
if ! grep -q '^module port_buffer_ref #(' "$out/port_buffer_ref.sv"; then
    echo "could not rename the reference module" >&2
    exit 1
fi

# JOBS
names=()
for depth in $depths; do
    for mode in $modes; do
        if [ "$mode" = prove ]; then
            name="prove_d${depth}_f${num_func}"
            options="mode prove"
            engine="abc pdr"
        else
            name="bmc_d${depth}_f${num_func}_k${cycles}"
            options="mode bmc
depth $cycles"
            engine="abc bmc3"
        fi
        cat > "$out/$name.sby" <<SBY
[options]
$options
timeout $timeout

[engines]
$engine

[script]
read_slang --top port_buffer_miter -G NUM_FUNC=$num_func -G DEPTH=$depth flr_pkg.sv port_buffer_ref.sv port_buffer.sv miter.sv
prep -top port_buffer_miter

[files]
$root/rtl/flr_pkg.sv
$new
$out/port_buffer_ref.sv
$here/miter.sv
SBY
        sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1 &
        names+=("$name")
    done
done
wait

# RESULTS
# sby's last line reads DONE (PASS | FAIL | TIMEOUT | UNKNOWN | ERROR, rc=N)
status=0
for name in "${names[@]}"; do
    last=$(tail -n 1 "$out/$name.log")
    result=$(echo "$last" | sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p')
    elapsed=$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' "$out/$name.log" | tail -n 1 | sed 's/.*(\([0-9]*\))/\1/')
    printf '%-22s %-8s %6s s\n' "$name" "${result:-ERROR}" "${elapsed:-?}"
    if [ "$result" != PASS ]; then
        status=1
    fi
done
exit $status
