#!/bin/sh
# One grid trial: rebuilds VDD and VSS on a copy of the final database
# (runs/ir_grid/rebuild.tcl) and runs scripts/ir_estimate.tcl on each net.
# Usage, from the work tree: runs/ir_grid/run_trial.sh NAME GRID [PATCH [TOML]]
#   NAME   folder under /var/cache/okabena/ir_grid
#   GRID   trial grid script; PATCH: supply patch script or "" for none
#   TOML   feed points (default signoff/okabena_flr.power.toml), or "bumps":
#          made by flow/bumps.tcl (runs/ir_grid/bumps_pitch.tcl) on the trial
#          database, at the pitch BUMP_PITCH if set, else at its own pick
#   GRID "keep" runs no rebuild and uses the folder's database as it is
# Each OpenROAD session starts only when 10 GB of memory are free, and runs
# single-threaded, one at a time.
set -u
name=$1
grid=$2
patch=${3:-}
toml=${4:-signoff/okabena_flr.power.toml}
dir=/var/cache/okabena/ir_grid/$name
power=/var/cache/okabena/build/signoff/okabena_flr/power/instances.tsv
mkdir -p "$dir"

wait_memory() {
  while [ "$(free -g | awk '/^Mem:/{print $4}')" -lt 10 ]; do
    sleep 60
  done
}

if [ "$grid" != "keep" ]; then
  wait_memory
  echo "$(date -u +%H:%M) rebuild $name"
  TRIAL_GRID=$grid TRIAL_PATCH=$patch TRIAL_DIR=$dir \
    openroad -no_splash -no_init -threads 1 -exit runs/ir_grid/rebuild.tcl > "$dir/rebuild.log" 2>&1 || {
    tail -20 "$dir/rebuild.log"; exit 1; }
  grep -E "^(M5|M6|M7):|boxes|supply patch" "$dir/rebuild.log"
fi
if [ "$toml" = "bumps" ]; then
  wait_memory
  echo "$(date -u +%H:%M) bumps $name ${BUMP_PITCH:-}"
  toml=$dir/power.toml
  STAGE_DIR=$dir LIMITS=signoff/okabena_flr.limits.toml POWER_TOML=$toml BUMP_PITCH=${BUMP_PITCH:-} \
    openroad -no_splash -no_init -threads 1 -exit runs/ir_grid/bumps_pitch.tcl > "$dir/bumps.log" 2>&1 || {
    tail -20 "$dir/bumps.log"; exit 1; }
  grep -E "pitch|bumps_|estimated" "$dir/bumps.rpt"
fi
for net in VDD VSS; do
  wait_memory
  echo "$(date -u +%H:%M) estimate $name $net"
  IR_ODB=$dir/okabena_flr.odb IR_NET=$net IR_POWER_TABLE=$power IR_POWER_TOML=$toml \
    IR_OUTPUT_DIR=$dir IR_LIMIT_PCT=2.5 \
    openroad -no_splash -no_init -threads 1 -exit scripts/ir_estimate.tcl > "$dir/$net.log" 2>&1
  status=$?
  grep -E "^$net: (worst|SRAM u_dpath.u_(hrt|tagtab))|^IR ESTIMATE" "$dir/$net.log"
  if [ $status -ge 2 ]; then exit 1; fi
done
