#!/bin/bash
# Smoke run of the func session of flow/eco_vt.tcl on the probe folder
# (rel4's second global route database, SPEF of its placement estimate).
# Usage: run_func.sh <threads> [target]
P=${PROBE:-/var/cache/okabena/probe_ins}
export ECO_VT_MODE=func ECO_VT_CORNERS=ss ECO_VT_INPUT_ODB=$P/eco/okabena_flr.odb ECO_VT_OUTPUT_ODB=$P/eco/okabena_flr_vt_setup.odb \
  ECO_VT_SDC=constraints/func.sdc ECO_VT_KEEP=$P/eco/vt_keep.txt ECO_VT_SWAPS=$P/eco/vt_func_swaps.txt ECO_VT_SPEF=$P/eco/okabena_flr.spef \
  ECO_VT_REPORT=$P/eco/eco_vt_func_ss.rpt ECO_VT_THREADS=$1 ECO_VT_LIBERTY_SS="$(cat $P/libs_ss.txt)" ECO_VT_LIBERTY_FF="$(cat $P/libs_ff.txt)" TMPDIR=/tmp
if [ -n "$2" ]; then export ECO_VT_INSERTION_TARGET=$2; fi
/usr/bin/time -v openroad -no_init -exit flow/eco_vt.tcl > $P/eco/eco_vt_func_ss.log 2>&1
