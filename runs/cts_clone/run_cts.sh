#!/bin/bash
# Build one trial tree: run_cts.sh TRIAL SCRIPT ENV_FILE
# Environment as the make rule 'cts' in flow/clock.mk; openroad runs from
# /work/main (the script sources relative paths); every output goes to
# /var/cache/okabena/cts_clone/TRIAL. THREADS (default 2) sets the thread count.
set -e
trial=$1
script=$(readlink -f $2)
envfile=$(readlink -f $3)
out=/var/cache/okabena/cts_clone/$trial
mkdir -p $out
cd /work/main
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
export FLOW_HOME=/opt/orfs/flow
export CTS_INPUT_ODB=/var/cache/okabena/build/scan/okabena_flr.odb
export CTS_OUTPUT_DIR=$out
export CTS_SDC=constraints/func.sdc
export CTS_FLAVOUR=SL
export CTS_LIBERTY_SS="$(libs SS)"
export CTS_LIBERTY_FF="$(libs FF)"
export CTS_THREADS=${THREADS:-2}
export TMPDIR=/tmp
source $envfile
cp $script $out/cts_used.tcl
cp $envfile $out/env_used.sh
start=$(date +%s)
# 30-minute cap on a single run
timeout 1800 openroad -no_init -exit $script > $out/cts.log 2>&1
echo "cts $trial: $(( $(date +%s) - start )) s, $CTS_THREADS threads" | tee -a $out/times.txt
