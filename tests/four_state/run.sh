#!/usr/bin/env bash
# Four-state simulation (Icarus) of an isolation case: no control output may
# be X or Z after reset (tests/four_state/four_state_tb.sv). Builds into
# build/four_state; the last line is FOUR STATE PASS or FOUR STATE FAIL.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/four_state
mkdir -p "$out"

fail() {
    echo "FOUR STATE FAIL: $1"
    exit 1
}

# FILES FROM design.json
# Macro stubs in the RTL are replaced by the behavioural models, as in
# tests/run_bench.sh.
python3 - design.json "$out/files.txt" <<'PY' || fail "cannot read design.json"
import json, os, sys
design = json.load(open(sys.argv[1]))
macros = design.get("macros") or []
files = []
for path in design.get("files") or []:
    if os.path.splitext(os.path.basename(path))[0] not in macros:
        files.append(path)
for name in macros:
    if name == "fakeram_256x128":
        files.append("build/four_state/fakeram_256x128.v")
    elif os.path.exists("models/%s.v" % name):
        files.append("models/%s.v" % name)
    else:
        sys.exit("no model for macro %s" % name)
open(sys.argv[2], "w").write("\n".join(files) + "\n")
PY

# KIT SRAM MODEL
# As in tests/run_bench.sh, the copy writes the word (the kit's ORs it into
# the old one); its specify block goes, because Icarus cannot parse it.
kit_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v"
python3 - "$kit_model" "$out/fakeram_256x128.v" <<'PY' || fail "cannot copy $kit_model"
import re, sys
source = open(sys.argv[1]).read()
fixed = source.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
if fixed == source:
    sys.exit("the write of the kit model was not found")
fixed = re.sub(r"specify.*?endspecify", "", fixed, flags=re.S)
open(sys.argv[2], "w").write(fixed)
PY

mapfile -t files < "$out/files.txt"

# BUILD
# Icarus notes each constant select in an always_* process ("sorry"); they
# only widen the sensitivity and stay in the log.
if ! iverilog -g2012 -o "$out/sim" -s four_state_tb "${files[@]}" tests/four_state/four_state_tb.sv \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/build.log" | head -20
    fail "Icarus build failed, see $out/build.log"
fi

# RUN
start=$(date +%s)
timeout 120 vvp -n "$out/sim" > "$out/run.log" 2>&1
status=$?
end=$(date +%s)
grep -E "^(unknown|configured|FOUR STATE)" "$out/run.log"
last=$(grep "^FOUR STATE" "$out/run.log" | tail -n 1)
echo "four_state: $((end - start)) s"
if [ $status -ne 0 ] || [ "${last%%:*}" != "FOUR STATE PASS" ]; then
    [ -z "$last" ] && fail "no verdict (exit $status), see $out/run.log"
    exit 1
fi
