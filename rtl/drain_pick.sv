// Drain pick: round-robin choice of the tag bank whose ready entry enters the drain queue next.
// The first bank at or after drain_pointer, wrapping, that has a ready
// candidate, is not busy and is not read by the completion lookup in this
// cycle. Written as two fixed-priority picks (banks at or above the pointer,
// then all banks), so that the lookup's bank reaches the SRAM read address
// through about 8 levels: run r5's placement (runs/r5_7e17709.rst) had 20
// levels from lookup_valid to the tag bank's raddr_in through a loop of eight
// rotated selects (-277 ps, the worst placed path). scripts/equiv_pick.sh
// proves this module equal to that loop.
module drain_pick (
  input  logic [7:0] candidate,      // a ready entry waits in the bank
  input  logic [7:0] busy,           // the bank's entry is in the drain queue
  input  logic       lookup_valid,   // the completion lookup reads a bank this cycle
  input  logic [2:0] lookup_bank,
  input  logic [2:0] drain_pointer,  // the bank after the last pick
  output logic       pick_now,
  output logic [2:0] pick_bank,      // drain_pointer when pick_now is low
  output logic [7:0] pick_grant      // one-hot pick_bank, 0 when pick_now is low
);

  // lowest set bit of eight, one-hot (0 when none is set)
  function automatic logic [7:0] first_of_8(input logic [7:0] vector);
    for (int i = 0; i < 8; i++) begin
      first_of_8[i] = vector[i];
      for (int j = 0; j < i; j++) begin
        first_of_8[i] = first_of_8[i] && !vector[j];
      end
    end
  endfunction

  logic [7:0] request;
  logic [7:0] upper;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request[b] = candidate[b] && !busy[b] && !(lookup_valid && lookup_bank == 3'(b));
      upper[b] = request[b] && 3'(b) >= drain_pointer;
    end
    pick_grant = (upper != '0) ? first_of_8(upper) : first_of_8(request);
    pick_now = request != '0;
    pick_bank = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (pick_grant[b]) begin
        pick_bank = pick_bank | 3'(b);
      end
    end
    if (!pick_now) begin
      pick_bank = drain_pointer;
    end
  end

endmodule
