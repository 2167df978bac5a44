// Clock roots, lock synchronizers, reset sequencing for the core and ring
// domains, and the PLL control pins retimed into ref_clk.
module clkrst (
  input  logic       pll_clock,        // u_pll/CLKOUT
  input  logic       pll_lock,         // u_pll/LOCK
  input  logic       ref_clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       pll_reset_ring,   // PLL_CTRL[0], ring domain
  input  logic [5:0] pll_divider_ring, // PLL_CTRL[13:8], ring domain
  output logic       pll_reset,        // u_pll/RST, from a ref_clk flop
  output logic [5:0] pll_divider,      // u_pll/FBDIV, from ref_clk flops
  output logic       core_clock,
  output logic       ring_clock,
  output logic       core_reset,       // synchronous to core_clock, active high
  output logic [1:0] core_reset_port,  // copies of core_reset for the port gates: [0] west, [1] east
  output logic       ring_reset,       // synchronous to ring_clock, active high
  output logic       lock_ring         // PLL lock in the ring domain
);

  // CLOCK ROOTS
  clock_mux u_core_mux (
    .clock_func (pll_clock),
    .clock_test (test_clk),
    .select     (test_mode),
    .clock_out  (core_clock)
  );

  clock_mux u_ring_mux (
    .clock_func (ring_clk),
    .clock_test (test_clk),
    .select     (test_mode),
    .clock_out  (ring_clock)
  );

  // LOCK SYNCHRONIZERS
  logic lock_core;
  logic core_clear_n;

  sync_2ff u_lock_ring (
    .clock    (ring_clock),
    .clear_n  (1'b1),
    .data_in  (pll_lock),
    .data_out (lock_ring)
  );

  // Lock low clears the core chains at once, because CLKOUT stops while the
  // PLL is unlocked. The clear is released only when the ring domain has seen
  // lock, so the core clock runs 2 to 3 ring cycles with the chains held clear
  // and every core flop gets reset edges, even from an unknown start.
  assign core_clear_n = rst_n & ((pll_lock & lock_ring) | test_mode);

  sync_2ff u_lock_core (
    .clock    (core_clock),
    .clear_n  (core_clear_n),
    .data_in  (pll_lock),
    .data_out (lock_core)
  );

  // RESETS
  reset_sync #(
    .PORT_COPIES (2)
  ) u_core_reset (
    .clock      (core_clock),
    .clear_n    (core_clear_n),
    .release_in (lock_core),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .reset_port (core_reset_port)
  );

  reset_sync u_ring_reset (
    .clock      (ring_clock),
    .clear_n    (rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .reset_port ()
  );

  // PLL CONTROL IN THE REF_CLK DOMAIN
  // u_pll times RST and FBDIV with setup and hold to REFCLK, so both leave
  // ref_clk flops. ref_clk runs whenever the block is powered, also while
  // CLKOUT is stopped.
  // * PLL_CTRL[0] passes a two-flop synchronizer, cleared by rst_n like the
  //   ring flop that drives it (0 after a ring reset).
  // * RST follows the synchronized reset one ref_clk edge later. The
  //   divider register loads the ring divider only at an edge before which
  //   both the synchronized reset and RST read 1: never at the edge at which
  //   RST rises, so FBDIV changes only while RST is 1 before and after the
  //   edge, whatever the ring divider holds (a scan shift leaves it unequal
  //   to FBDIV). RST falls one ref_clk period after the divider's last load.
  //   A synchronized reset that reads 1 for a single ref_clk period gives
  //   a one-period RST and no load.
  // * The ring divider changes only on a PLL_CTRL write made while [0] reads
  //   1, at the latest at the ring edge that clears [0]. The synchronizer's
  //   first stage has seen that clear one ref_clk edge before the edge at
  //   which its second stage falls, which is the divider's last load: the
  //   ring divider has then been stable for at least one ref_clk period
  //   (10 ns). Only a write that sets [0] again and a new divider within
  //   that period can reach the last load; [0] then reads 1 at the next
  //   edge, RST is 0 for at most one ref_clk cycle (lock takes 16) and the
  //   next release loads the divider again.
  // * While test_mode is 1, RST and the divider register hold: a scan
  //   shift loads PLL_CTRL's ring flops with shift data, which must not
  //   reach the PLL.
  // * rst_n reaches RST and the divider only at ref_clk edges. u_ref_reset
  //   asserts at once on rst_n low and releases two ref_clk edges after rst_n
  //   rises, so it holds any rst_n pulse for at least two edges;
  //   ref_reset_retimed is that reset one ref_clk edge later, the only form
  //   in which RST and the divider read it (no asynchronous clear or preset
  //   on them).
  // * A PLL that runs as after a reset (lock seen in the ref_clk domain,
  //   RST 0, FBDIV 10) is left running by rst_n. Any other is reset: at each
  //   edge with ref_reset_retimed 1, RST is set to 1, and the divider takes
  //   10 where RST already reads 1. RST then falls at the first edge with
  //   ref_reset_retimed 0 (PLL_CTRL[0] is 0 after the ring reset), so the
  //   pins end at the ring's reset values (divider 10, RST 0).
  // * Lock enters the ref_clk domain through a two-flop synchronizer without
  //   a clear: rst_n must not make a running PLL look unlocked. After power-up
  //   it reads the PLL's LOCK, 0 while RST is unknown, two edges later.
  // * RST, the divider and ref_reset_retimed stay out of the scan chains
  //   (SCAN_EXCLUDE, flow/clock.mk).
  logic ref_reset;
  logic ref_reset_retimed;
  logic lock_ref;
  logic pll_reset_synced;
  logic pll_running;

  reset_sync u_ref_reset (
    .clock      (ref_clk),
    .clear_n    (rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .reset      (ref_reset)
  );

  always_ff @(posedge ref_clk) begin
    ref_reset_retimed <= ref_reset;
  end

  sync_2ff u_lock_ref (
    .clock    (ref_clk),
    .clear_n  (1'b1),
    .data_in  (pll_lock),
    .data_out (lock_ref)
  );

  sync_2ff u_pll_reset_sync (
    .clock    (ref_clk),
    .clear_n  (rst_n),
    .data_in  (pll_reset_ring),
    .data_out (pll_reset_synced)
  );

  assign pll_running = lock_ref && !pll_reset && (pll_divider == 6'd10);

  always_ff @(posedge ref_clk) begin
    if (!test_mode) begin
      if (ref_reset_retimed) begin
        if (!pll_running) begin
          pll_reset <= 1'b1;
        end
        if (pll_reset) begin
          pll_divider <= 6'd10;
        end
      end else begin
        pll_reset <= pll_reset_synced;
        if (pll_reset_synced && pll_reset) begin
          pll_divider <= pll_divider_ring;
        end
      end
    end
  end

endmodule
