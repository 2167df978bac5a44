#!/bin/bash
# Global-route judge of one trial: run_grt.sh tN
# tN/cts/okabena_flr.odb legalized (detailed_placement, as the repair stage
# does, no timing repair), routed globally by flow/groute.tcl as the flow's
# first global route does (adjustment 0.25, 4 threads), then clock_report_SS
# on the guides (CLOCK_REPORT_GRT=1).
set -e
t=$1
dir=/var/cache/okabena/ctsx/$t
cd /var/cache/okabena/ctsx_src
libs() { make --no-print-directory -s --eval "pv: ; @echo \$(call clock_libs,$1)" pv; }
rlibs() { make --no-print-directory -s --eval "pv: ; @echo \$(route_ss_libs)" pv; }
mkdir -p $dir/leg $dir/groute
start=$(date +%s)
LEG_INPUT_ODB=$dir/cts/okabena_flr.odb LEG_OUTPUT_ODB=$dir/leg/okabena_flr.odb LEG_LIBERTY="$(libs SS)" \
  FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp openroad -no_init -exit /var/cache/okabena/ctsx/tools/legalize.tcl > $dir/leg/legalize.log 2>&1
leg=$(date +%s)
ROUTE_INPUT_ODB=$dir/leg/okabena_flr.odb ROUTE_OUTPUT_DIR=$dir/groute ROUTE_SDC=constraints/func.sdc ROUTE_THREADS=4 \
  ROUTE_ADJUSTMENT=0.25 ROUTE_ALLOW_OVERFLOW=0 ROUTE_LIBERTY_SS="$(rlibs)" FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp \
  openroad -no_init -exit flow/groute.tcl > $dir/groute/groute.log 2>&1 || { tail -20 $dir/groute/groute.log; exit 1; }
grt=$(date +%s)
mkdir -p $dir/grt_report
make --no-print-directory -o $dir/scan/okabena_flr.odb -o $dir/scan/chains.tsv -o $dir/cts/okabena_flr.odb \
  -o $dir/groute/okabena_flr_grt.odb CLOCK_BUILD=$dir/grt_report CLOCK_REPORT_GRT=1 \
  CLOCK_REPORT_ODB=$dir/groute/okabena_flr_grt.odb clock_report_SS
end=$(date +%s)
echo "$t: legalize $((leg - start)) s, global route $((grt - leg)) s, judge $((end - grt)) s" | tee -a /var/cache/okabena/ctsx/times.txt
