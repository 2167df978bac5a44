// Function decode: PF apertures, routing-ID table and enabled functions.
module fdec #(
  parameter int NUM_VF = 64,
  parameter int NUM_FUNC = NUM_VF + 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [4*64-1:0]       cfg_base,
  input  logic [4*6-1:0]        cfg_stride_log2,
  input  logic [3:0]            cfg_pf_enable,
  input  logic [3:0]            cfg_vf_enable,
  input  logic [4*8-1:0]        cfg_num_vfs,
  input  logic [4*16-1:0]       cfg_pf_rid,
  input  logic [4*16-1:0]       cfg_first_vf_offset,
  input  logic [4*16-1:0]       cfg_vf_stride,
  input  logic                  cfg_load,

  // request address bits 63:12, in the cycle after the sop beat is taken
  input  logic [51:0]           page,

  // decode result one cycle later
  output logic                  decode_hit,
  output logic [7:0]            decode_function,
  output logic [9:0]            decode_queue,

  output logic [NUM_FUNC*16-1:0] routing_id,
  output logic [NUM_FUNC-1:0]   enabled,
  output logic                  table_ready          // the first fill after reset is complete
);

  localparam int SLOTS = NUM_VF / 4;

  // APERTURE CONSTANTS
  // Two register stages. The second holds its old values in the cycle after
  // cfg_load, so the decode changes from the old constants to the new ones at
  // one edge, two cycles after the cfg_* inputs change. The stride is at least
  // 4 KB, so addresses and limits are kept from bit 12 up, and the stride as
  // its shift above bit 12.
  logic [5:0]  shift_next [4];
  logic [5:0]  span_next [4];
  logic [5:0]  shift [4];
  logic [51:0] low [4];
  logic [52:0] high [4];
  logic [5:0]  base_slot [4];
  logic [9:0]  queue_mask [4];
  logic [3:0]  pf_enable;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [5:0] stride_raw;
      logic [7:0] vfs;
      stride_raw = cfg_stride_log2[6*p +: 6];
      vfs = cfg_num_vfs[8*p +: 8];
      // stride log2 outside 12..47 is clamped
      if (stride_raw < 6'd12) begin
        shift_next[p] <= 6'd0;
      end else if (stride_raw > 6'd47) begin
        shift_next[p] <= 6'd35;
      end else begin
        shift_next[p] <= stride_raw - 6'd12;
      end
      // slots in the aperture: the PF and its enabled VFs
      if (!cfg_vf_enable[p]) begin
        span_next[p] <= 6'd1;
      end else if (vfs > 8'(SLOTS)) begin
        span_next[p] <= 6'(SLOTS + 1);
      end else begin
        span_next[p] <= vfs[5:0] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_load) begin
      for (int p = 0; p < 4; p++) begin
        logic [51:0] base;
        logic [51:0] mask;
        base = cfg_base[64*p + 12 +: 52];
        mask = ~((52'd1 << shift_next[p]) - 52'd1);
        shift[p] <= shift_next[p];
        low[p] <= base & mask;
        high[p] <= {1'b0, base & mask} + ({47'd0, span_next[p]} << shift_next[p]);
        base_slot[p] <= 6'(base >> shift_next[p]);
        for (int i = 0; i < 10; i++) begin
          queue_mask[p][i] <= i < int'(shift_next[p]);
        end
      end
      pf_enable <= cfg_pf_enable;
    end
  end

  // ENABLED FUNCTIONS
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FUNC; f++) begin
      if (f < 4) begin
        enabled[f] <= cfg_pf_enable[f];
      end else begin
        int p;
        int n;
        p = (f - 4) / SLOTS;
        n = (f - 4) % SLOTS + 1;
        enabled[f] <= cfg_pf_enable[p] && cfg_vf_enable[p] && (int'(cfg_num_vfs[8*p +: 8]) >= n);
      end
    end
  end

  // ROUTING-ID TABLE
  // PF entries load in the cycle after cfg_load, VF entries one slot a cycle.
  logic [15:0] table_rid [NUM_FUNC];
  logic [15:0] next_rid [4];
  logic [5:0]  fill_slot;
  logic        filling;

  // The table has no reset, so traffic waits for the first fill after a core
  // reset. A later fill changes each entry at one edge and does not stop traffic.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ready <= 1'b0;
    end else if (filling && !cfg_load && int'(fill_slot) == SLOTS - 1) begin
      table_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_slot <= '0;
    end else if (cfg_load) begin
      filling <= 1'b1;
      fill_slot <= '0;
    end else if (filling) begin
      fill_slot <= fill_slot + 6'd1;
      if (int'(fill_slot) == SLOTS - 1) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      for (int p = 0; p < 4; p++) begin
        table_rid[p] <= cfg_pf_rid[16*p +: 16];
        next_rid[p] <= cfg_pf_rid[16*p +: 16] + cfg_first_vf_offset[16*p +: 16];
      end
    end else if (filling) begin
      for (int p = 0; p < 4; p++) begin
        next_rid[p] <= next_rid[p] + cfg_vf_stride[16*p +: 16];
      end
    end
    // each VF entry is written only by its own PF
    for (int f = 4; f < NUM_FUNC; f++) begin
      if (filling && int'(fill_slot) == (f - 4) % SLOTS) begin
        table_rid[f] <= next_rid[(f - 4) / SLOTS];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < NUM_FUNC; f++) begin
      routing_id[16*f +: 16] = table_rid[f];
    end
  end

  // DECODE, FIRST CYCLE
  // low and high are multiples of the stride, so the address needs no mask.
  // The compares are written as a tree of (greater, equal) pairs; as a
  // subtraction they map to a 53-bit carry chain that does not fit one cycle.
  function automatic logic at_least(input logic [52:0] left, input logic [52:0] right);
    logic [63:0] greater;
    logic [63:0] equal;
    for (int i = 0; i < 64; i++) begin
      if (i < 53) begin
        greater[i] = left[i] && !right[i];
        equal[i] = left[i] == right[i];
      end else begin
        greater[i] = 1'b0;
        equal[i] = 1'b1;
      end
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i += 2 << level) begin
        greater[i] = greater[i + (1 << level)] || (equal[i + (1 << level)] && greater[i]);
        equal[i] = equal[i + (1 << level)] && equal[i];
      end
    end
    at_least = greater[0] || equal[0];
  endfunction

  // The queue field is masked per PF here, with the constants that hit and
  // slot use, so a change of the constants at the edge between the two decode
  // cycles cannot mix the old function with the new mask.
  logic [3:0]  hit;
  logic [5:0]  slot [4];
  logic [9:0]  queue_bits [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      hit[p] <= pf_enable[p] && at_least({1'b0, page}, {1'b0, low[p]}) && !at_least({1'b0, page}, high[p]);
      slot[p] <= 6'(page >> shift[p]) - base_slot[p];
      queue_bits[p] <= page[9:0] & queue_mask[p];
    end
  end

  // DECODE, SECOND CYCLE
  // from the first cycle's registers only
  always_comb begin
    decode_hit = |hit;
    decode_function = '0;
    decode_queue = '0;
    for (int p = 3; p >= 0; p--) begin
      if (hit[p]) begin
        if (slot[p] == 6'd0) begin
          decode_function = 8'(p);
        end else begin
          decode_function = 8'(4 + p*SLOTS - 1) + 8'(slot[p]);
        end
        decode_queue = queue_bits[p];
      end
    end
  end

endmodule
