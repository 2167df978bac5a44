#!/bin/bash
# Equivalence of one RTL module against the same module at a reference
# commit, for restructures that keep every register: Yosys equiv_make pairs
# the registers and outputs by name, equiv_simple proves each pair from the
# paired registers, equiv_induct the pairs left over the whole module,
# equiv_status -assert fails on any pair left unproven.
# Submodules are read from the working tree on both sides.
# Usage: scripts/equiv_module.sh MODULE REF_COMMIT [NEW_FILE]
# Prints EQUIV PASS or EQUIV FAIL; exit 1 on a failure, a timeout (20 min)
# or an unproven pair.
set -euo pipefail
module=$1
ref=$2
new=${3:-rtl/$module.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
[ -n "${EQUIV_KEEP:-}" ] && trap - EXIT && echo "work folder $work"
git show "$ref:rtl/$module.sv" > "$work/${module}_ref.sv"
# every other RTL file of design.json, packages first, so that submodules
# resolve; a macro stub is replaced by its behavioural model in models/ where
# there is one, as the bench does (a black box stops equiv_induct)
others=$(python3 -c '
import json, os, sys
design = json.load(open("design.json"))
macros = design.get("macros") or []
files = []
for path in design["files"]:
    name = os.path.splitext(os.path.basename(path))[0]
    if name == sys.argv[1]:
        continue
    if name in macros and os.path.exists("models/%s.v" % name):
        path = "models/%s.v" % name
    files.append(path)
print(" ".join(files))' "$module")
cat > "$work/equiv.ys" <<YS
read_slang $others $work/${module}_ref.sv --top $module
proc; opt_clean; memory -nomap; flatten
rename $module gold
design -stash gold
read_slang $others $new --top $module
proc; opt_clean; memory -nomap; flatten
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory_map
# gate-level cells: equiv_simple hit an ezSAT width assertion on word-level cells of hrt
techmap
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -undef
# pairs that the cone-by-cone proof leaves: one SAT proof over the whole module
equiv_induct -undef
equiv_status -assert
YS
set +e
timeout 1200 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > "$work/yosys.out" 2>&1
status=$?
set -e
if [ $status -eq 0 ]; then
  grep "Found .* \$equiv cells in equiv" "$work/equiv.log" | tail -1 || true
  echo "EQUIV PASS: $new ($module) against $ref"
else
  if [ $status -eq 124 ]; then
    echo "timeout after 1200 s"
  fi
  grep "unproven\|ERROR" "$work/equiv.log" | tail -2 || true
  tail -2 "$work/yosys.out"
  echo "EQUIV FAIL: $new ($module) against $ref"
  exit 1
fi
