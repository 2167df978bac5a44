// Completion payload buffer: payload array, drain queues, bypass and the qe_rx merge.
module cplbuf #(
  parameter int NUM_FUNC = 68
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [NUM_FUNC-1:0] frozen,

  // accepted completion, written at the next edge
  input  logic                completion_valid,
  input  logic [8:0]          completion_index,
  input  logic [511:0]        completion_data,
  input  logic                completion_error,
  input  logic [7:0]          completion_function,
  input  logic [9:0]          completion_queue,
  input  logic [9:0]          completion_handle,
  input  logic [6:0]          completion_bytes,

  // head of the request path
  input  logic                request_valid,
  input  logic [511:0]        request_data,
  input  logic [127:0]        request_header,
  input  logic                request_sop,
  input  logic                request_eop,
  input  logic [7:0]          request_function,
  input  logic [9:0]          request_queue,
  input  logic [9:0]          request_handle,
  input  logic                request_mark,        // kill mark of the request head (rx)
  output logic                request_take,

  // tag table
  output logic                set_ready_valid,
  output logic [8:0]          set_ready_index,
  output logic                set_ready_error,
  input  logic                pick_valid,
  input  logic [8:0]          pick_index,
  input  logic [63:0]         pick_entry,
  output logic                pop_valid,
  output logic [2:0]          pop_bank,
  output logic [1:0][8:0]     head_index,
  input  logic [1:0]          head_ready,
  input  logic                head_error,
  output logic                drain_free_valid,
  output logic                drain_from_head,
  output logic                head_group,
  output logic                frozen_free_valid,
  input  logic                ready_waiting,
  output logic                drain_hold,          // hold pcie_rx at the next TLP boundary until the buffer is drained

  // merge stage to the qe_rx buffer
  input  logic [1:0]          buffer_count,
  output logic                merge_valid,
  output logic                merge_completion,    // the merge beat is a drained completion
  output logic [511:0]        merge_data,
  output logic [127:0]        merge_header,
  output logic                merge_sop,
  output logic                merge_eop,
  output logic [7:0]          merge_function,
  output logic [9:0]          merge_queue,
  output logic [9:0]          merge_handle,
  output logic                merge_frozen         // kill mark of the merge beat, as the kill point's entries keep it
);

  import flr_pkg::*;

  // DRAIN QUEUES
  // One queue a group; a group holds four tag banks, each with one entry at most.
  localparam int QUEUE_WIDTH = 9 + 8 + 10 + 10 + 7;

  logic [QUEUE_WIDTH-1:0] queue_head [2];
  logic [1:0]             queue_valid;
  logic [1:0]             queue_pop;

  for (genvar g = 0; g < 2; g++) begin : g_queue
    beat_fifo #(
      .WIDTH (QUEUE_WIDTH),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .push       (pick_valid && pick_index[2] == 1'(g)),
      .push_data  ({pick_index,
                    pick_entry[ENTRY_FUNCTION +: 8],
                    pick_entry[ENTRY_QUEUE +: 10],
                    pick_entry[ENTRY_HANDLE +: 10],
                    pick_entry[ENTRY_BYTES +: 7]}),
      .pop        (queue_pop[g]),
      .head_valid (queue_valid[g]),
      .head_data  (queue_head[g]),
      .count      (),
      .head_valid_copy ()
    );
  end

  // HEAD CHOICE
  // A write owns its group, so the head is taken from the other group. Both
  // heads are checked against the ready bits and the frozen vector before the
  // choice, which then selects single bits.
  logic       alternate;
  logic       head_present;
  logic [7:0] head_function;
  logic [9:0] head_queue;
  logic [9:0] head_handle;
  logic [6:0] head_bytes;
  logic       head_ready_now;
  logic [1:0] group_frozen;
  logic       write_group;

  logic [255:0] frozen_any;

  assign frozen_any = 256'(frozen);
  assign write_group = completion_index[2];

  // BANK FUNCTIONS
  // Each bank has one drain entry at most, so its function is kept per bank
  // and looked up in the frozen vector in parallel with the queue read mux.
  logic [7:0] bank_function [8];
  logic [7:0] bank_frozen;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (pick_valid && pick_index[2:0] == 3'(b)) begin
        bank_function[b] <= pick_entry[ENTRY_FUNCTION +: 8];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_frozen[b] = frozen_any[bank_function[b]];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_head
    assign head_index[g] = queue_head[g][QUEUE_WIDTH-1 -: 9];
    assign group_frozen[g] = bank_frozen[head_index[g][2:0]];
  end

  always_comb begin
    if (completion_valid) begin
      head_group = !write_group;
    end else if (queue_valid[alternate]) begin
      head_group = alternate;
    end else begin
      head_group = !alternate;
    end
    head_present = queue_valid[head_group];
    head_ready_now = head_ready[head_group];
    {head_function, head_queue, head_handle, head_bytes} = queue_head[head_group][QUEUE_WIDTH-10:0];
  end

  // MERGE DECISION
  // Request beats go first and a request TLP is never split.
  logic       in_request;
  logic       room;
  logic       slot_free;
  logic [1:0] group_readable;
  logic [1:0] read_group;
  logic       head_frozen;
  logic       read_now;
  logic       frozen_now;
  logic       bypass_now;

  always_comb begin
    room = 3'(buffer_count) + 3'(merge_valid) <= 3'd2;
    head_frozen = group_frozen[head_group];
    request_take = request_valid && room;
    slot_free = !request_take && !in_request && room;
    // per group, so the payload enables do not wait for the head choice
    for (int g = 0; g < 2; g++) begin
      group_readable[g] = queue_valid[g] && head_ready[g] && !group_frozen[g];
      read_group[g] = head_group == 1'(g) && group_readable[g] && slot_free;
    end
    read_now = |read_group;
    frozen_now = head_present && head_ready_now && head_frozen;
    // The tag table takes one clear a cycle: a bypass waits while a frozen
    // head is freed, and its completion is drained from the array later.
    bypass_now = completion_valid && slot_free && !read_now && !frozen_now;
    // the head leaves when read, freed as frozen or dropped as no longer ready
    for (int g = 0; g < 2; g++) begin
      queue_pop[g] = head_group == 1'(g) && queue_valid[g] && (!head_ready[g] || group_frozen[g] || slot_free);
    end
  end

  assign pop_valid = |queue_pop;
  assign pop_bank = head_group ? head_index[1][2:0] : head_index[0][2:0];
  // set on every write; a bypass clears it again with its pending free
  assign set_ready_valid = completion_valid;
  assign set_ready_index = completion_index;
  assign set_ready_error = completion_error;
  assign drain_free_valid = read_now || bypass_now;
  assign drain_from_head = read_now;
  assign frozen_free_valid = frozen_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_request <= 1'b0;
      alternate <= 1'b0;
    end else begin
      if (request_take) begin
        in_request <= !request_eop;
      end
      alternate <= !alternate;
    end
  end

  // FORWARD PROGRESS
  // At one beat in and one out a cycle, lines buffered during qe_rx
  // back-pressure can wait without bound while pcie_rx sends a beat every
  // cycle (doc/datapath.rst, "Wait of a buffered completion"). Once lines
  // have waited DRAIN_WAIT cycles in which the merge could load a beat, the
  // receive path is held at its next TLP boundary (pcie_rx_ready low, in
  // rx) until no line waits: with no new beats the drain reads a line in
  // every free slot. drain_hold is registered and feeds only pcie_rx_ready.
  localparam int DRAIN_WAIT = 64;

  logic       backlog;
  logic [6:0] backlog_age;

  assign backlog = ready_waiting || pick_valid || |queue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_age <= '0;
      drain_hold <= 1'b0;
    end else if (!backlog) begin
      backlog_age <= '0;
      drain_hold <= 1'b0;
    end else if (room && !drain_hold) begin
      if (backlog_age == 7'(DRAIN_WAIT - 1)) begin
        drain_hold <= 1'b1;
      end else begin
        backlog_age <= backlog_age + 7'd1;
      end
    end
  end

  // PAYLOAD ARRAY
  logic [511:0] array_read [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic       write_here;
    logic       read_here;
    logic [7:0] address;
    assign write_here = completion_valid && write_group == 1'(g);
    assign read_here = read_group[g];
    assign address = write_here ? payload_row(completion_index) : payload_row(head_index[g]);
    for (genvar k = 0; k < 4; k++) begin : g_macro
      sram_payload u_payload (
        .clk          (clk),
        .chip_enable  (write_here || read_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (completion_data[128*k +: 128]),
        .read_data    (array_read[g][128*k +: 128])
      );
    end
  end

  // MERGE STAGE
  // The read mux's selects, one copy per 64-bit slice. As single registers each
  // drove 512 mux selects across both payload columns, and array_group was the
  // worst setup start at SS (runs/signoff_final3.rst). (* keep *) makes
  // flow/synth.tcl keep the copies apart; synthesis would merge them otherwise.
  (* keep *) logic [7:0] from_array;
  (* keep *) logic [7:0] array_group;
  logic [511:0] stage_data;

  // Kill marks of the three merge sources, one cycle ahead of the kill point's
  // entries. A request brings the mark kept in rx; a completion is checked at
  // the lookup, and a drained line of a frozen function is freed, not read.
  logic request_frozen;
  logic completion_frozen;

  assign request_frozen = request_mark | frozen_any[request_function];
  assign completion_frozen = frozen_any[completion_function];

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_completion <= 1'b0;
      merge_frozen <= 1'b0;
    end else begin
      merge_valid <= request_take || read_now || bypass_now;
      merge_completion <= read_now || bypass_now;
      if (request_take) begin
        merge_frozen <= request_frozen;
      end else if (read_now) begin
        merge_frozen <= head_frozen;
      end else begin
        merge_frozen <= completion_frozen;
      end
    end
    from_array <= {8{read_now}};
    array_group <= {8{head_group}};
    // not used after an array read, so loaded without the read decision
    if (request_take) begin
      stage_data <= request_data;
    end else begin
      stage_data <= completion_data;
    end
    if (request_take) begin
      merge_header <= request_header;
      merge_sop <= request_sop;
      merge_eop <= request_eop;
      merge_function <= request_function;
      merge_queue <= request_queue;
      merge_handle <= request_handle;
    end else if (read_now) begin
      merge_header <= drained_header(head_bytes, head_error);
      merge_sop <= 1'b1;
      merge_eop <= 1'b1;
      merge_function <= head_function;
      merge_queue <= head_queue;
      merge_handle <= head_handle;
    end else begin
      merge_header <= drained_header(completion_bytes, completion_error);
      merge_sop <= 1'b1;
      merge_eop <= 1'b1;
      merge_function <= completion_function;
      merge_queue <= completion_queue;
      merge_handle <= completion_handle;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_merge_slice
    assign merge_data[64*s +: 64] = from_array[s] ? array_read[array_group[s]][64*s +: 64]
                                                  : stage_data[64*s +: 64];
  end

endmodule
