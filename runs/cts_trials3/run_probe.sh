#!/bin/bash
# Probe one tree database: run_probe.sh ODB OUTDIR [GRT]
# Libraries as 'make clock_report_SS' gives them; runs from the clone.
set -e
odb=$1; out=$2; grt=${3:-0}
cd /var/cache/okabena/ctsx_src
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
mkdir -p $out
export FLOW_HOME=/opt/orfs/flow PROBE_ODB=$odb PROBE_OUT=$out PROBE_GRT=$grt TMPDIR=/tmp
export PROBE_LIBERTY="$(libs SS)"
start=$(date +%s)
openroad -no_init -exit /var/cache/okabena/ctsx/tools/probe.tcl > $out/probe.log 2>&1
echo "probe $(basename $out): $(( $(date +%s) - start )) s"
tail -2 $out/probe.log
