// Host request table: pending host reads, UR completion reader and the walker's host scan.
module hrt #(
  parameter int NUM_FUNC = 68
) (
  input  logic                   clk,
  input  logic                   rst,

  // allocation, in the cycle before the MRd reaches the merge stage
  input  logic                   alloc_request,
  output logic                   alloc_available,
  output logic [5:0]             alloc_index,
  input  logic [7:0]             alloc_function,
  input  logic                   alloc_ur,
  input  logic [55:0]            alloc_data,

  // engine completion check at qe_tx intake
  input  logic [9:0]             check_handle,
  input  logic [7:0]             check_function,
  output logic                   check_ok,
  input  logic                   release_valid,
  input  logic [5:0]             release_index,

  // UR completions
  input  logic [NUM_FUNC*16-1:0] routing_id,
  output logic                   ur_valid,
  output logic [127:0]           ur_header_out,
  output logic                   ur_tracked,
  input  logic                   ur_take,
  output logic                   ur_tracked_read,
  output logic                   ur_push,             // a UR header enters the UR queue at this edge
  output logic                   ur_push_relaxed,     // its Attr[1] (Relaxed Ordering)

  // walker
  input  logic                   scan_start,
  input  logic [NUM_FUNC-1:0]    scan_set,
  output logic                   scan_done,

  // MRds taken on pcie_rx whose allocation is still ahead (0 to 2)
  input  logic [1:0]             alloc_coming,
  output logic                   hosts_free_enough    // 3 or more entries free after those
);

  import flr_pkg::*;

  // STATE
  logic [63:0] valid;
  logic [63:0] ur_due;
  logic [63:0] written;
  logic [63:0] covered;
  logic [7:0]  function_of [64];

  // ALLOCATION CANDIDATE
  logic       candidate_valid;
  logic [5:0] candidate;
  logic       alloc_now;

  assign alloc_available = candidate_valid;
  assign alloc_index = candidate;
  assign alloc_now = alloc_request && candidate_valid;

  // The next candidate is found for both outcomes of this cycle's allocation,
  // and alloc_now only selects: run r6's placement and tree had the request
  // (rx s2_sop) through the bit clear and the 64-bit search as its worst
  // path (-102.7 ps placed, -180.2 ps after the tree). Same function as the
  // single search on the cleared vector (scripts/equiv_hrt.sh).
  logic [63:0] free_kept;
  logic [63:0] free_taken;

  always_comb begin
    free_kept = ~valid;
    free_taken = ~valid;
    free_taken[candidate] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (alloc_now) begin
      candidate_valid <= |free_taken;
      candidate <= first_of_64(free_taken);
    end else begin
      candidate_valid <= |free_kept;
      candidate <= first_of_64(free_kept);
    end
  end

  // WRITE BUFFER
  // Two entries; the UR reader has the port unless the buffer is full.
  logic        buffer_valid [2];
  logic [5:0]  buffer_index [2];
  logic [55:0] buffer_data [2];
  logic        write_now;
  logic        ur_read_now;
  logic        ur_read_wanted;
  logic        ur_candidate_valid;
  logic [5:0]  ur_candidate;

  always_comb begin
    write_now = buffer_valid[0] && (!ur_read_wanted || buffer_valid[1]);
    ur_read_now = ur_read_wanted && !(buffer_valid[0] && buffer_valid[1]);
  end

  always_ff @(posedge clk) begin
    logic        next_valid [3];
    logic [5:0]  next_index [3];
    logic [55:0] next_data [3];
    next_valid[0] = buffer_valid[0];
    next_valid[1] = buffer_valid[1];
    next_valid[2] = 1'b0;
    next_index[0] = buffer_index[0];
    next_index[1] = buffer_index[1];
    next_index[2] = alloc_index;
    next_data[0] = buffer_data[0];
    next_data[1] = buffer_data[1];
    next_data[2] = alloc_data;
    // an older write to a reallocated entry is dropped
    if (alloc_now) begin
      next_valid[2] = 1'b1;
      if (buffer_index[0] == alloc_index) begin
        next_valid[0] = 1'b0;
      end
      if (buffer_index[1] == alloc_index) begin
        next_valid[1] = 1'b0;
      end
    end
    if (write_now) begin
      next_valid[0] = 1'b0;
    end
    // compact
    if (next_valid[0]) begin
      buffer_index[0] <= next_index[0];
      buffer_data[0] <= next_data[0];
      if (next_valid[1]) begin
        buffer_index[1] <= next_index[1];
        buffer_data[1] <= next_data[1];
      end else begin
        buffer_index[1] <= next_index[2];
        buffer_data[1] <= next_data[2];
      end
    end else if (next_valid[1]) begin
      buffer_index[0] <= next_index[1];
      buffer_data[0] <= next_data[1];
      buffer_index[1] <= next_index[2];
      buffer_data[1] <= next_data[2];
    end else begin
      buffer_index[0] <= next_index[2];
      buffer_data[0] <= next_data[2];
    end
    if (rst) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
    end else begin
      buffer_valid[0] <= next_valid[0] || next_valid[1] || next_valid[2];
      buffer_valid[1] <= (next_valid[0] && next_valid[1]) || (next_valid[0] && next_valid[2]) || (next_valid[1] && next_valid[2]);
    end
  end

  // SRAM
  logic [5:0]  port_address;
  logic [55:0] port_read;

  assign port_address = ur_read_now ? ur_candidate : buffer_index[0];

  sram_host u_low (
    .clk          (clk),
    .chip_enable  (ur_read_now || write_now),
    .write_enable (write_now),
    .address      (port_address),
    .write_data   (buffer_data[0][27:0]),
    .read_data    (port_read[27:0])
  );

  sram_host u_high (
    .clk          (clk),
    .chip_enable  (ur_read_now || write_now),
    .write_enable (write_now),
    .address      (port_address),
    .write_data   (buffer_data[0][55:28]),
    .read_data    (port_read[55:28])
  );

  // UR READER
  logic       reading;
  logic [7:0] reading_function;
  logic       reading_tracked;
  logic [1:0] queue_count;

  // Candidates with and without the entry read now, so the read only selects at the end
  always_ff @(posedge clk) begin
    logic [63:0] due;
    logic [63:0] due_after_read;
    due = valid & ur_due & written;
    due_after_read = due;
    due_after_read[ur_candidate] = 1'b0;
    if (ur_read_now) begin
      ur_candidate_valid <= |due_after_read;
      ur_candidate <= first_of_64(due_after_read);
    end else begin
      ur_candidate_valid <= |due;
      ur_candidate <= first_of_64(due);
    end
  end

  assign ur_read_wanted = ur_candidate_valid && valid[ur_candidate] && ur_due[ur_candidate]
                       && (2'(reading) + queue_count <= 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= ur_read_now;
    end
    reading_function <= function_of[ur_candidate];
    reading_tracked <= covered[ur_candidate];
  end

  assign ur_tracked_read = reading && reading_tracked;

  // UR QUEUE
  logic [128:0] queue_entry [3];
  logic [128:0] push_entry;

  assign push_entry = {reading_tracked, ur_header(port_read, routing_id[16*reading_function +: 16])};

  always_ff @(posedge clk) begin
    logic [1:0] count;
    count = queue_count;
    if (ur_take) begin
      queue_entry[0] <= queue_entry[1];
      queue_entry[1] <= queue_entry[2];
      count = count - 2'd1;
    end
    if (reading) begin
      queue_entry[count] <= push_entry;
      count = count + 2'd1;
    end
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= count;
    end
  end

  assign ur_valid = queue_count != 2'd0;
  assign ur_push = reading;
  assign ur_push_relaxed = push_entry[13];
  assign ur_header_out = queue_entry[0][127:0];
  assign ur_tracked = queue_entry[0][128];

  // ENGINE COMPLETION CHECK
  assign check_ok = check_handle[9:6] == 4'd0
                 && valid[check_handle[5:0]]
                 && !ur_due[check_handle[5:0]]
                 && function_of[check_handle[5:0]] == check_function;

  // WALKER HOST SCAN
  // The entry's function is read in one cycle and checked against the set in
  // the next. An entry allocated in between is skipped: its function changed.
  logic [6:0] scan_entry;
  logic       scan_check;
  logic [5:0] scan_check_entry;
  logic [7:0] scan_check_function;
  logic       scan_mark;

  logic [255:0] scan_set_any;

  assign scan_set_any = 256'(scan_set);

  always_comb begin
    scan_mark = scan_check && valid[scan_check_entry] && scan_set_any[scan_check_function];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_entry <= 7'd64;
      scan_check <= 1'b0;
      scan_done <= 1'b1;
    end else begin
      if (scan_start) begin
        scan_entry <= '0;
      end else if (!scan_entry[6]) begin
        scan_entry <= scan_entry + 7'd1;
      end
      scan_check <= !scan_entry[6] && !(alloc_now && alloc_index == scan_entry[5:0]);
      scan_done <= scan_entry[6] && !scan_check && !scan_start && (covered == '0);
    end
    scan_check_entry <= scan_entry[5:0];
    scan_check_function <= function_of[scan_entry[5:0]];
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    logic [63:0] set_valid;
    logic [63:0] clear;
    logic [63:0] mark;
    logic [63:0] write_set;
    write_set = '0;
    set_valid = '0;
    clear = '0;
    mark = '0;
    if (alloc_now) begin
      set_valid[alloc_index] = 1'b1;
    end
    if (release_valid) begin
      clear[release_index] = 1'b1;
    end
    if (ur_read_now) begin
      clear[ur_candidate] = 1'b1;
    end
    if (scan_mark) begin
      mark[scan_check_entry] = 1'b1;
    end
    if (rst) begin
      valid <= '0;
      ur_due <= '0;
      covered <= '0;
    end else begin
      valid <= (valid | set_valid) & ~clear;
      ur_due <= (ur_due & ~set_valid | (set_valid & {64{alloc_ur}}) | mark) & ~clear;
      covered <= (covered & ~set_valid | mark) & ~clear;
    end
    if (write_now) begin
      write_set[buffer_index[0]] = 1'b1;
    end
    written <= (written | write_set) & ~set_valid;
    if (alloc_now) begin
      function_of[alloc_index] <= alloc_function;
    end
  end

  // FREE COUNT
  // Frees reach the count one cycle late; a late free only holds pcie_rx_np_ok low longer.
  // The count with the allocation of this cycle is compared with 3, 4 and 5,
  // and the MRds still ahead of the allocation select one.
  logic [1:0] freed_late;
  logic [6:0] free_entries;
  logic [6:0] free_entries_next;
  logic [2:0] free_at_least;

  assign free_entries_next = free_entries + 7'(freed_late) - 7'(alloc_now);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      free_at_least[k] = free_entries_next >= 7'(3 + k);
    end
    hosts_free_enough = free_at_least[alloc_coming];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_late <= '0;
      free_entries <= 7'd64;
    end else begin
      freed_late <= 2'(release_valid) + 2'(ur_read_now);
      free_entries <= free_entries_next;
    end
  end

endmodule
