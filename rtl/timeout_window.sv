// Completion-timeout window: expired rises once length x 64 counted cycles
// have passed since start. A cycle counts when count is 1 in it.
module timeout_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,    // one-cycle pulse, restarts the window
  input  logic        count,    // this cycle counts toward the window
  input  logic [19:0] length,   // units of 64 counted cycles
  output logic        expired
);

  logic [19:0] remaining;
  logic [5:0]  prescale;
  logic [19:0] remaining_next;
  logic [5:0]  prescale_next;

  // NEXT STATE
  always_comb begin
    remaining_next = remaining;
    prescale_next  = prescale;
    if (start) begin
      remaining_next = length;
      prescale_next  = 6'd0;
    end else if (count && remaining != 20'd0) begin
      prescale_next = prescale + 6'd1;
      if (prescale == 6'd63) begin
        remaining_next = remaining - 20'd1;
      end
    end
  end

  // A reset leaves the window run out
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 20'd0;
      prescale  <= 6'd0;
      expired   <= 1'b1;
    end else begin
      remaining <= remaining_next;
      prescale  <= prescale_next;
      expired   <= (remaining_next == 20'd0);
    end
  end

endmodule
