#!/bin/bash
# Build the tree with flow/cts.tcl as in the working tree.
# Same environment as the make rule 'cts' in flow/clock.mk; openroad runs
# from /work/main (the script sources relative paths); every output goes to
# /var/cache/okabena/cts_fold.
set -e
out=/var/cache/okabena/cts_fold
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
export TMPDIR=/tmp
cp flow/cts.tcl $out/cts_used.tcl
start=$(date +%s)
# 30-minute cap on a single run
timeout 1800 /usr/bin/time -v openroad -no_init -exit flow/cts.tcl > $out/cts.log 2> $out/cts.time
echo "cts: $(( $(date +%s) - start )) s" | tee -a $out/times.txt
