#!/bin/bash
# Probe generator: writes <folder>/grt_repair_prelegal.tcl, a copy of
# flow/grt_repair.tcl that stops before its legalization ('# LEGALIZE') and
# writes the repaired database as pre_legal.odb in GRT_REPAIR_OUTPUT_DIR.
# Run it with the environment of flow/route.mk's grt_repair rule (as make
# prints it), from the project root. Usage: runs/probes/grt_repair_prelegal.sh <folder>
set -euo pipefail
out="$1/grt_repair_prelegal.tcl"
line=$(grep -n '^# LEGALIZE' flow/grt_repair.tcl | cut -d: -f1 || true)
if [ -z "$line" ]; then
    echo "grt_repair_prelegal: no '# LEGALIZE' line in flow/grt_repair.tcl"
    exit 1
fi
head -n $((line - 1)) flow/grt_repair.tcl > "$out"
cat >> "$out" <<'TCL'
# PROBE: the repaired database before legalization, then stop
write_db $output_dir/pre_legal.odb
exit
TCL
echo "wrote $out"
