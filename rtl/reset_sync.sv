// Reset synchronizer: asserts at once on clear_n low, releases two edges after release goes high.
// Each port copy is a second stage of its own (equal to stage2), so that a few
// port gates far from the reset tree take a short path; a copy that nothing
// reads is dropped by synthesis.
module reset_sync #(
  parameter int PORT_COPIES = 1
) (
  input  logic                   clock,
  input  logic                   clear_n,    // asynchronous clear, active low
  input  logic                   release_in, // 1 when the domain may leave reset
  input  logic                   test_mode,
  output logic                   reset,      // active high, used as a synchronous reset
  output logic [PORT_COPIES-1:0] reset_port  // copies of reset for port gates
);

  logic                   stage1;
  logic                   stage2;
  logic [PORT_COPIES-1:0] stage2_port;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage2_port <= '0;
    end else begin
      stage1 <= release_in;
      stage2 <= stage1;
      stage2_port <= {PORT_COPIES{stage1}};
    end
  end

  // Scan bypass: the tester drives the reset straight from the pin
  assign reset = test_mode ? !clear_n : !stage2;
  assign reset_port = test_mode ? {PORT_COPIES{!clear_n}} : ~stage2_port;

endmodule
