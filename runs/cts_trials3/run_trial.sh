#!/bin/bash
# Build and judge one trial: run_trial.sh tN
# The tree stage as 'make cts' with CLOCK_BUILD=/var/cache/okabena/ctsx/tN (the
# scan database of run r6 linked in, not remade), then clock_report_SS on the
# placement estimate. Keeps the script and its diff beside the results.
set -e
t=$1
dir=/var/cache/okabena/ctsx/$t
cd /var/cache/okabena/ctsx_src
mkdir -p $dir
ln -sfn ../scan $dir/scan
cp flow/cts.tcl $dir/cts_$t.tcl
git diff flow/cts.tcl > $dir/cts_$t.diff
start=$(date +%s)
make --no-print-directory -o $dir/scan/okabena_flr.odb -o $dir/scan/chains.tsv \
  CLOCK_BUILD=$dir CTS_THREADS=4 $dir/cts/okabena_flr.odb
mid=$(date +%s)
make --no-print-directory -o $dir/scan/okabena_flr.odb -o $dir/scan/chains.tsv -o $dir/cts/okabena_flr.odb \
  CLOCK_BUILD=$dir CLOCK_REPORT_ODB=$dir/cts/okabena_flr.odb clock_report_SS
end=$(date +%s)
echo "$t: tree stage $((mid - start)) s, judge $((end - mid)) s" | tee -a /var/cache/okabena/ctsx/times.txt
