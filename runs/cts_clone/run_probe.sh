#!/bin/bash
# run_probe.sh TRIAL: per-net table of the clock network at SS into TRIAL/probe.tsv
out=/var/cache/okabena/cts_clone/$1
cd /work/main
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
export FLOW_HOME=/opt/orfs/flow
export CLOCK_ODB=${ODB:-$out/okabena_flr.odb}
export CLOCK_LIBERTY="$(libs SS)"
export CLOCK_THREADS=${THREADS:-2}
export PROBE_OUT=$out/probe.tsv
export TMPDIR=/tmp
timeout 1800 openroad -no_init -exit /var/cache/okabena/cts_clone/probe.tcl > $out/probe.log 2>&1
tail -2 $out/probe.log
