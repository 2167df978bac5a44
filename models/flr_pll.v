// Behavioural model of the core PLL: CLKOUT = REFCLK x FBDIV after 16 reference cycles out of reset.
// It checks that RST and FBDIV change as REFCLK-timed pins do.
`timescale 1ns/1ps
module flr_pll (
  input            REFCLK,
  input            RST,
  input      [5:0] FBDIV,
  output reg       CLKOUT,
  output reg       LOCK
);

  realtime last_edge;
  realtime ref_period;
  realtime half_period;
  integer  ref_count;

  initial begin
    CLKOUT     = 1'b0;
    LOCK       = 1'b0;
    last_edge  = 0.0;
    ref_period = 0.0;
    ref_count  = 0;
  end

  // REFERENCE PERIOD AND LOCK
  // An unknown RST (ring domain not yet reset) counts as reset.
  initial forever begin
    @(posedge REFCLK);
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (RST !== 1'b0) begin
      ref_count = 0;
      LOCK      = 1'b0;
    end else if (ref_count < 16) begin
      ref_count = ref_count + 1;
      if (ref_count == 16 && FBDIV != 6'd0 && ref_period > 0.0) begin
        LOCK = 1'b1;
      end
    end
  end

  // Lock and the output stop at once on reset
  initial forever begin
    @(posedge RST);
    LOCK      = 1'b0;
    CLKOUT    = 1'b0;
    ref_count = 0;
  end

  // RST AND FBDIV TIMING
  // The PLL views (views/flr_pll*.lib) time RST and FBDIV with setup and hold
  // to REFCLK, so the model takes them as outputs of REFCLK flops. From the
  // first lock on (before it the power-up state is still being reset), a
  // change of either pin (known to known) outside the time step of a REFCLK
  // rising edge is an error, and so is a change of FBDIV unless RST is 1
  // before and after it.
  realtime refclk_edge;
  reg      locked_once;
  reg      last_rst;
  reg [5:0] last_fbdiv;

  initial begin
    locked_once = 1'b0;
    refclk_edge = 0.0;
  end

  always @(posedge REFCLK) begin
    refclk_edge = $realtime;
  end

  always @(posedge LOCK) begin
    locked_once = 1'b1;
  end

  always @(RST or FBDIV) begin
    if (locked_once && ^{RST, FBDIV, last_rst, last_fbdiv} !== 1'bx) begin
      if ((RST !== last_rst || FBDIV !== last_fbdiv) && $realtime != refclk_edge) begin
        $error("flr_pll: RST %b -> %b, FBDIV %0d -> %0d at %0t, not at a REFCLK edge (last %0t)",
               last_rst, RST, last_fbdiv, FBDIV, $realtime, refclk_edge);
      end
      if (FBDIV !== last_fbdiv && !(last_rst === 1'b1 && RST === 1'b1)) begin
        $error("flr_pll: FBDIV %0d -> %0d at %0t while RST %b -> %b",
               last_fbdiv, FBDIV, $realtime, last_rst, RST);
      end
    end
    last_rst = RST;
    last_fbdiv = FBDIV;
  end

  // The same rule on values sampled at each REFCLK falling edge, half a
  // period from the rising edges: it holds whatever order a simulator gives
  // to RST and FBDIV changing in one time step (the check above passes when
  // RST changes first). FBDIV may differ between two samples only if RST is
  // 1 in both.
  reg       sampled_once;
  reg       sampled_rst;
  reg [5:0] sampled_fbdiv;

  initial begin
    sampled_once = 1'b0;
  end

  always @(negedge REFCLK) begin
    if (locked_once && sampled_once && ^{RST, FBDIV, sampled_rst, sampled_fbdiv} !== 1'bx) begin
      if (FBDIV !== sampled_fbdiv && !(sampled_rst === 1'b1 && RST === 1'b1)) begin
        $error("flr_pll: FBDIV %0d -> %0d in the REFCLK period before %0t while RST %b -> %b (sampled at falling edges)",
               sampled_fbdiv, FBDIV, $realtime, sampled_rst, RST);
      end
    end
    sampled_once  = 1'b1;
    sampled_rst   = RST;
    sampled_fbdiv = FBDIV;
  end

  // OUTPUT CLOCK
  // The first rising edge comes half a period after LOCK, so the first
  // high phase is full and no edge coincides with the lock change.
  /* verilator lint_off ZERODLY */
  initial forever begin
    wait (LOCK === 1'b1);
    half_period = ref_period / (2.0 * FBDIV);
    #(half_period);
    while (LOCK === 1'b1) begin
      CLKOUT = 1'b1;
      #(half_period);
      CLKOUT = 1'b0;
      #(half_period);
    end
  end
  /* verilator lint_on ZERODLY */

endmodule
