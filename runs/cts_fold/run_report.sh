#!/bin/bash
# Judge the tree: run_report.sh CORNER
# Environment as make target clock_report_CORNER, placement parasitics (no SPEF).
corner=$1
out=/var/cache/okabena/cts_fold
cd /work/main
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
export FLOW_HOME=/opt/orfs/flow
export CLOCK_ODB=$out/okabena_flr.odb
export CLOCK_SPEF=
export CLOCK_CORNER=$corner
export CLOCK_LIBERTY="$(libs $corner)"
export TMPDIR=/tmp
timeout 1800 openroad -no_init -exit scripts/clock_report.tcl > $out/clock_report_$corner.log 2>&1
grep -A20 "^clock_report:" $out/clock_report_$corner.log || tail -5 $out/clock_report_$corner.log
