#!/bin/bash
# Judge one trial: run_report.sh TRIAL CORNER
# Environment as the make target clock_report_CORNER: no SPEF, so placement
# parasitics with clock wires as M5. THREADS (default 2) sets the thread count.
trial=$1
corner=$2
out=/var/cache/okabena/cts_clone/$trial
cd /work/main
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
export FLOW_HOME=/opt/orfs/flow
export CLOCK_ODB=${ODB:-$out/okabena_flr.odb}
export CLOCK_SPEF=
export CLOCK_CORNER=$corner
export CLOCK_LIBERTY="$(libs $corner)"
export CLOCK_THREADS=${THREADS:-2}
export TMPDIR=/tmp
timeout 1800 openroad -no_init -exit /var/cache/okabena/cts_clone/clock_report.tcl > $out/clock_report_$corner.log 2>&1
grep -A20 "^clock_report:" $out/clock_report_$corner.log || tail -5 $out/clock_report_$corner.log
