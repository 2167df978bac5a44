#!/bin/bash
# Gating check of one trial against the scan database: run_check.sh TRIAL [ODB]
out=/var/cache/okabena/cts_clone/$1
export BEFORE_ODB=/var/cache/okabena/build/scan/okabena_flr.odb
export AFTER_ODB=${2:-$out/okabena_flr.odb}
log=$out/check_gating_$(basename $AFTER_ODB .odb).log
timeout 1800 openroad -no_init -threads 1 -exit /var/cache/okabena/cts_clone/check_gating.tcl > $log 2>&1
rc=$?
grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $log | tail -25
exit $rc
