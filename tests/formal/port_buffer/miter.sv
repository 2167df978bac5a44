// Equivalence miter: the reference port_buffer (renamed port_buffer_ref, the
// RTL before the slot and pointer structure) and port_buffer on shared
// inputs. Every input is free in every cycle; the only constraints are a
// reset in the first cycle and the buffer's input contract (no beat into a
// full buffer unless the head pops in that cycle).
module port_buffer_miter #(
  parameter int NUM_FUNC = 4,
  parameter int DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [NUM_FUNC-1:0] frozen,
  input  logic                in_valid,
  input  logic [511:0]        in_data,
  input  logic [127:0]        in_header,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic [7:0]          in_function,
  input  logic [9:0]          in_queue,
  input  logic [9:0]          in_handle,
  input  logic [8:0]          in_tag,
  input  logic                in_read,
  input  logic                in_host_completion,
  input  logic                in_ur,
  input  logic                in_tracked,
  input  logic                in_frozen,
  input  logic                issue_valid,
  input  logic [8:0]          issue_index,
  input  logic                out_ready
);

  typedef struct packed {
    logic [1:0]   count;
    logic         out_valid;
    logic         killed;
    logic         return_valid;
    logic         tracked_made;
    logic         taken_ur;
    logic         left_tracked;
  } control_t;

  typedef struct packed {
    logic [511:0] out_data;
    logic [127:0] out_header;
    logic         out_sop;
    logic         out_eop;
    logic         out_abort;
    logic [7:0]   out_function;
    logic [9:0]   out_queue;
    logic [9:0]   out_handle;
    logic [8:0]   return_index;
  } content_t;

  control_t control_ref, control_new;
  content_t content_ref, content_new;

  port_buffer_ref #(.NUM_FUNC(NUM_FUNC), .DEPTH(DEPTH)) u_ref (
    .clk, .rst, .frozen, .in_valid, .in_data, .in_header, .in_sop, .in_eop,
    .in_function, .in_queue, .in_handle, .in_tag, .in_read,
    .in_host_completion, .in_ur, .in_tracked, .in_frozen,
    .count              (control_ref.count),
    .issue_valid, .issue_index,
    .out_valid          (control_ref.out_valid),
    .out_ready,
    .out_data           (content_ref.out_data),
    .out_header         (content_ref.out_header),
    .out_sop            (content_ref.out_sop),
    .out_eop            (content_ref.out_eop),
    .out_abort          (content_ref.out_abort),
    .out_function       (content_ref.out_function),
    .out_queue          (content_ref.out_queue),
    .out_handle         (content_ref.out_handle),
    .killed             (control_ref.killed),
    .return_valid       (control_ref.return_valid),
    .return_index       (content_ref.return_index),
    .tracked_made       (control_ref.tracked_made),
    .taken_ur           (control_ref.taken_ur),
    .left_tracked       (control_ref.left_tracked)
  );

  port_buffer #(.NUM_FUNC(NUM_FUNC), .DEPTH(DEPTH)) u_new (
    .clk, .rst, .frozen, .in_valid, .in_data, .in_header, .in_sop, .in_eop,
    .in_function, .in_queue, .in_handle, .in_tag, .in_read,
    .in_host_completion, .in_ur, .in_tracked, .in_frozen,
    .count              (control_new.count),
    .issue_valid, .issue_index,
    .out_valid          (control_new.out_valid),
    .out_ready,
    .out_data           (content_new.out_data),
    .out_header         (content_new.out_header),
    .out_sop            (content_new.out_sop),
    .out_eop            (content_new.out_eop),
    .out_abort          (content_new.out_abort),
    .out_function       (content_new.out_function),
    .out_queue          (content_new.out_queue),
    .out_handle         (content_new.out_handle),
    .killed             (control_new.killed),
    .return_valid       (control_new.return_valid),
    .return_index       (content_new.return_index),
    .tracked_made       (control_new.tracked_made),
    .taken_ur           (control_new.taken_ur),
    .left_tracked       (control_new.left_tracked)
  );

  // first cycle, and whether the last edge was a reset edge
  logic first = 1'b1;
  logic after_reset;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    after_reset <= rst;
  end

  // last cycle's beat into a full buffer, to check that it popped
  logic full_write;

  always_ff @(posedge clk) begin
    full_write <= !rst && in_valid && int'(control_ref.count) == DEPTH;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
    // a beat into a full buffer needs a pop in its cycle: the count stays
    if (!first && full_write) begin
      assume (int'(control_ref.count) == DEPTH);
    end
    if (!first) begin
      // reset flops and the valid: every cycle after the first
      assert (control_new == control_ref);
      // beat contents and the returned tag: what a valid beat carries in
      // every cycle; what the idle port shows except right after a reset
      // edge (the data flops of neither design are reset)
      if (control_ref.out_valid || !after_reset) begin
        assert (content_new == content_ref);
      end
    end
  end

endmodule
