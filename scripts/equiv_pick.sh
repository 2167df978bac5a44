#!/bin/bash
# Proof that rtl/drain_pick.sv equals the drain pick loop of rtl/tagtab.sv up
# to commit 31ef7b7 (the reference below is that loop, copied from
# 31ef7b7:rtl/tagtab.sv lines 255 to 267 into a module of its own).
# Miter of both, SAT over every input (8 + 8 + 1 + 3 + 3 bits): pick_now,
# pick_bank, and pick_grant against pick_now && pick_bank == b, which
# tagtab now uses in place of that compare.
# Usage: scripts/equiv_pick.sh [module file]; prints EQUIV PASS or EQUIV FAIL.
set -euo pipefail
dut=${1:-rtl/drain_pick.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/reference.sv" <<'SV'
module drain_pick_reference (
  input  logic [7:0] candidate,
  input  logic [7:0] busy,
  input  logic       lookup_valid,
  input  logic [2:0] lookup_bank,
  input  logic [2:0] drain_pointer,
  output logic       pick_now,
  output logic [2:0] pick_bank,
  output logic [7:0] pick_grant
);
  always_comb begin
    pick_now = 1'b0;
    pick_bank = drain_pointer;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] bank;
      bank = drain_pointer + 3'(k);
      if (candidate[bank] && !busy[bank] && !(lookup_valid && lookup_bank == bank)) begin
        pick_now = 1'b1;
        pick_bank = bank;
      end
    end
    for (int b = 0; b < 8; b++) begin
      pick_grant[b] = pick_now && pick_bank == 3'(b);
    end
  end
endmodule
SV
cat > "$work/equiv.ys" <<YS
read_slang $work/reference.sv $dut --top drain_pick_reference --top drain_pick
proc
miter -equiv -make_assert -flatten drain_pick_reference drain_pick miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
YS
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep -m1 "SAT proof finished" "$work/equiv.log" || true
  echo "EQUIV PASS: $dut equals the drain pick loop of 31ef7b7"
else
  grep -m3 -i "error\|failed" "$work/equiv.log" || true
  echo "EQUIV FAIL: $dut differs from the drain pick loop of 31ef7b7"
  exit 1
fi
