#!/bin/bash
# Legalize session of flow/grt_repair.tcl on a copy of probe_leg's pre-legal database.
# Usage: run.sh <folder> <threads>
PI=/var/cache/okabena/probe_ins
export GRT_REPAIR_STEP=legalize GRT_REPAIR_INPUT_ODB=$1/okabena_flr_prelegal.odb GRT_REPAIR_SOURCE=okabena_flr_grt.odb \
  GRT_REPAIR_OUTPUT_DIR=$1 GRT_REPAIR_LINES=$1/grt_repair_lines.txt GRT_REPAIR_SDC=constraints/func.sdc \
  GRT_REPAIR_THREADS=$2 GRT_REPAIR_SETUP=1 GRT_REPAIR_LIBERTY_SS="$(cat $PI/libs_ss.txt)" GRT_REPAIR_LIBERTY_FF="$(cat $PI/libs_ff.txt)" TMPDIR=/tmp
/usr/bin/time -v openroad -no_init -exit flow/grt_repair.tcl > $1/grt_repair_legalize.log 2>&1
