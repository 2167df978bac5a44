// Small first-in first-out buffer of beats with a registered count.
// COPIES > 1 splits the head's read mux into slices of about WIDTH / COPIES
// bits, each selected by its own copy of the read pointer, and gives one
// registered copy of the not-empty flag a slice (head_valid_copy), so that no
// single register drives every mux select of a wide queue.
module beat_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COPIES = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count,
  output logic [COPIES-1:0]        head_valid_copy
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   slot [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  assign head_valid = count != '0;

  if (COPIES == 1) begin : g_single
    assign head_data = slot[read_pointer];
    assign head_valid_copy = head_valid;
  end else begin : g_copies
    localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;

    // Copies kept on purpose: flow/synth.tcl keeps (* keep *) registers apart.
    (* keep *) logic [COPIES-1:0][POINTER-1:0] read_pointer_copy;
    (* keep *) logic [COPIES-1:0]              not_empty_copy;
    logic [POINTER:0] count_next;

    assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer_copy <= '0;
        not_empty_copy <= '0;
      end else begin
        if (pop) begin
          read_pointer_copy <= {COPIES{read_pointer + 1'b1}};
        end
        not_empty_copy <= {COPIES{count_next != '0}};
      end
    end

    assign head_valid_copy = not_empty_copy;

    for (genvar c = 0; c < COPIES; c++) begin : g_slice
      localparam int LOW = c * SLICE;
      localparam int BITS = (LOW + SLICE <= WIDTH) ? SLICE : WIDTH - LOW;
      if (BITS > 0) begin : g_bits
        assign head_data[LOW +: BITS] = slot[read_pointer_copy[c]][LOW +: BITS];
      end
    end
  end

endmodule
