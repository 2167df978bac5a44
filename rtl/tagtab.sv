// Tag table: eight register-file banks with valid, ready and error bitmaps, tag issue, drain pick and the walker scan.
module tagtab #(
  parameter int NUM_FUNC = 68
) (
  input  logic                clk,
  input  logic                rst,

  // issue, from qe_tx intake
  output logic                issue_available,
  output logic [8:0]          issue_index,
  input  logic                issue_commit,
  input  logic [63:0]         issue_entry,

  // completion lookup
  input  logic                lookup_valid,
  input  logic [8:0]          lookup_index,
  output logic [63:0]         lookup_entry,
  output logic                lookup_outstanding,
  input  logic [7:0][NUM_FUNC-1:0] lookup_open_set, // functions whose completions may be accepted, one copy a bank
  output logic                lookup_open,         // the entry's function is in lookup_open_set

  // completion written to the payload buffer
  input  logic                set_ready_valid,
  input  logic [8:0]          set_ready_index,
  input  logic                set_ready_error,

  // drain pick, metadata one cycle after the pick
  output logic                pick_valid,
  output logic [8:0]          pick_index,
  output logic [63:0]         pick_entry,
  input  logic                pop_valid,
  input  logic [2:0]          pop_bank,

  // drain queue heads recheck, one a group
  input  logic [1:0][8:0]     head_index,
  output logic [1:0]          head_ready,
  output logic                head_error,

  // frees
  // the drain frees head_index[head_group] or, on a bypass, set_ready_index
  input  logic                drain_free_valid,
  input  logic                drain_from_head,
  input  logic                head_group,
  input  logic                frozen_free_valid,   // frees head_index[head_group]
  input  logic                return_valid,
  input  logic [8:0]          return_index,

  // a drained completion left the qe_rx buffer (taken or killed), one cycle late
  input  logic                line_left,

  // walker
  input  logic                scan_start,
  input  logic [NUM_FUNC-1:0] scan_set,
  output logic                scan_done,
  output logic                stale_mark,

  output logic                tags_free_enough,

  // a ready line waits for the drain (registered; bypassed lines never count)
  output logic                ready_waiting
);

  import flr_pkg::*;

  // STATE
  logic [63:0] valid [8];
  logic [63:0] ready [8];
  logic [63:0] error [8];

  // BANKS
  logic        read_enable [8];
  logic [5:0]  read_address [8];
  logic [63:0] read_data [8];
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [5:0]  write_row;
  logic [63:0] write_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_tag_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_valid && write_bank == 3'(b)),
      .write_address (write_row),
      .write_data    (write_data)
    );
  end

  // ISSUE
  // Banks are taken in the order 0,4,1,5,2,6,3,7 so lines alternate groups.
  // The offer for the next cycle is chosen one cycle ahead and registered. Its
  // rows come from the current valid bitmap, which does not yet hold an issue of
  // this cycle. So after an issue the offered bank stays eligible only with a
  // second free row: its lowest or highest free row, whichever is not issued now.
  logic       offer_valid;
  logic [2:0] offer_bank;
  logic [5:0] offer_row;
  logic [2:0] offer_position;
  logic [2:0] issue_position;
  logic [2:0] next_position;
  logic       next_valid;
  logic [2:0] next_bank;
  logic [2:0] next_chosen;
  logic [5:0] next_row;
  logic [7:0] free_any;
  logic [7:0] free_after;
  logic [5:0] free_row [8];
  logic [5:0] last_row [8];
  logic [5:0] after_row [8];

  // highest set bit of a 64-bit vector
  function automatic logic [5:0] last_of_64(input logic [63:0] vector);
    logic [63:0] reversed;
    for (int i = 0; i < 64; i++) begin
      reversed[i] = vector[63-i];
    end
    last_of_64 = ~first_of_64(reversed);
  endfunction

  // first bank with a free row from a start position
  function automatic logic [3:0] choose(input logic [2:0] start, input logic [7:0] free);
    logic       found;
    logic [2:0] chosen;
    found = 1'b0;
    chosen = start;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] position;
      logic [2:0] bank;
      position = start + 3'(k);
      bank = {position[0], position[2:1]};
      if (free[bank]) begin
        found = 1'b1;
        chosen = position;
      end
    end
    choose = {found, chosen};
  endfunction

  // The choices with and without an issue now are made in parallel, and the issue selects one.
  always_comb begin
    logic [3:0] after_issue;
    logic [3:0] no_issue;
    for (int b = 0; b < 8; b++) begin
      logic offered;
      offered = offer_bank == 3'(b);
      free_any[b] = |(~valid[b]);
      free_row[b] = first_of_64(~valid[b]);
      last_row[b] = last_of_64(~valid[b]);
      // the offered row is free, so a second free row exists when lowest and highest differ
      free_after[b] = free_any[b] && !(offered && free_row[b] == last_row[b]);
      if (offered && free_row[b] == offer_row) begin
        after_row[b] = last_row[b];
      end else begin
        after_row[b] = free_row[b];
      end
    end
    after_issue = choose(offer_position + 3'd1, free_after);
    no_issue = choose(issue_position, free_any);
    next_position = issue_commit ? offer_position + 3'd1 : issue_position;
    {next_valid, next_chosen} = issue_commit ? after_issue : no_issue;
    next_bank = {next_chosen[0], next_chosen[2:1]};
    next_row = issue_commit ? after_row[next_bank] : free_row[next_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_position <= '0;
      offer_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_position <= next_position;
      offer_valid <= next_valid;
      write_valid <= issue_commit;
    end
    offer_position <= next_chosen;
    offer_bank <= next_bank;
    offer_row <= next_row;
    write_bank <= offer_bank;
    write_row <= offer_row;
    write_data <= issue_entry;
  end

  assign issue_available = offer_valid;
  assign issue_index = {offer_row, offer_bank};

  // RECENT ISSUES
  // A bank read of a row issued in the last three cycles may return the old
  // entry: the write lands two edges after the issue, and the walker acts
  // two cycles after its read.
  logic       issued [3];
  logic [8:0] issued_index [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        issued[i] <= 1'b0;
      end
    end else begin
      issued[0] <= issue_commit;
      issued[1] <= issued[0];
      issued[2] <= issued[1];
    end
    issued_index[0] <= issue_index;
    issued_index[1] <= issued_index[0];
    issued_index[2] <= issued_index[1];
  end

  // issued in the last two cycles: for the lookup, one cycle after its read
  function automatic logic reissued(input logic [8:0] index);
    reissued = (issued[0] && issued_index[0] == index) || (issued[1] && issued_index[1] == index);
  endfunction

  // issued in the last three cycles: for the walker, two cycles after its read
  function automatic logic scan_reissued(input logic [8:0] index);
    scan_reissued = reissued(index) || (issued[2] && issued_index[2] == index);
  endfunction

  // PENDING DRAIN CLEAR
  // The drain choice is registered and its bitmap clear lands one edge later.
  // Until then the index still reads valid (and ready after a bypass write),
  // so every reader of the bitmaps excludes it.
  logic       clear_pending;
  logic [8:0] clear_pending_index;

  function automatic logic pending(input logic [8:0] index);
    pending = clear_pending && clear_pending_index == index;
  endfunction

  // DRAIN CANDIDATES
  // One entry a bank at most is in the drain queue; a bank is free again
  // one cycle after its entry leaves so that its candidate is current.
  logic [7:0] ready_candidate_valid;
  logic [5:0] ready_candidate_row [8];
  logic [7:0] busy;
  logic       popped;
  logic [2:0] popped_bank;
  logic [2:0] drain_pointer;
  logic       pick_now;
  logic [2:0] pick_bank;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [63:0] unpending;
      unpending = ready[b];
      if (clear_pending && clear_pending_index[2:0] == 3'(b)) begin
        unpending[clear_pending_index[8:3]] = 1'b0;
      end
      ready_candidate_valid[b] <= |unpending;
      ready_candidate_row[b] <= first_of_64(unpending);
    end
  end

  assign ready_waiting = |ready_candidate_valid;

  // Round-robin pick of the next bank for the drain queue (rtl/drain_pick.sv):
  // the first eligible bank at or after drain_pointer, wrapping.
  logic [7:0] pick_grant;

  drain_pick u_pick (
    .candidate     (ready_candidate_valid),
    .busy          (busy),
    .lookup_valid  (lookup_valid),
    .lookup_bank   (lookup_index[2:0]),
    .drain_pointer (drain_pointer),
    .pick_now      (pick_now),
    .pick_bank     (pick_bank),
    .pick_grant    (pick_grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      popped <= 1'b0;
      drain_pointer <= '0;
    end else begin
      popped <= pop_valid;
      if (popped) begin
        busy[popped_bank] <= 1'b0;
      end
      if (pick_now) begin
        busy[pick_bank] <= 1'b1;
        drain_pointer <= pick_bank + 3'd1;
      end
    end
    popped_bank <= pop_bank;
  end

  // STALE DRAIN ENTRIES
  // A queued entry is checked against the current ready bit in every cycle it
  // waits, from the pick on. Once its ready bit has been clear, the walker or
  // a kill-point return freed it; the index may be issued again and be ready
  // for another read by the time the entry is the head, so it stays stale.
  // The head checks select these per-bank bits by the head's bank, so no
  // 512-bit bitmap lookup follows the drain queue's read mux. The error bit
  // is fixed once ready is set, so it is taken at the pick.
  logic [5:0] drain_row [8];
  logic [7:0] drain_stale;
  logic [7:0] drain_ok;
  logic [7:0] drain_error;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (pick_grant[b]) begin
        drain_row[b] <= ready_candidate_row[b];
        drain_stale[b] <= !ready[b][ready_candidate_row[b]];
        drain_error[b] <= error[b][ready_candidate_row[b]];
      end else begin
        drain_stale[b] <= drain_stale[b] || !ready[b][drain_row[b]];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drain_ok[b] = ready[b][drain_row[b]] && !drain_stale[b];
    end
  end

  // WALKER SCAN
  // A bank's scan is open until its row counter reaches 64.
  logic [6:0] scan_row [8];
  logic [7:0] scan_open;
  logic [7:0] scan_read;
  logic [5:0] scan_read_row [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic lookup_here;
      logic pick_here;
      lookup_here = lookup_valid && lookup_index[2:0] == 3'(b);
      pick_here = pick_grant[b];
      scan_open[b] = !scan_row[b][6];
      read_enable[b] = 1'b0;
      read_address[b] = scan_row[b][5:0];
      if (lookup_here) begin
        read_enable[b] = 1'b1;
        read_address[b] = lookup_index[8:3];
      end else if (pick_here) begin
        read_enable[b] = 1'b1;
        read_address[b] = ready_candidate_row[b];
      end else if (scan_open[b]) begin
        read_enable[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_read <= '0;
      for (int b = 0; b < 8; b++) begin
        scan_row[b] <= 7'd64;
      end
    end else if (scan_start) begin
      scan_read <= '0;
      for (int b = 0; b < 8; b++) begin
        scan_row[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic take;
        take = scan_open[b] && !(lookup_valid && lookup_index[2:0] == 3'(b)) && !(pick_grant[b]);
        scan_read[b] <= take;
        if (take) begin
          scan_row[b] <= scan_row[b] + 7'd1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      scan_read_row[b] <= scan_row[b][5:0];
    end
  end

  // SCAN RESULTS
  // The function of each entry read is checked against the set one cycle after
  // the read, and the free is decided one cycle later on the current valid bit.
  // A row that is not valid holds no entry (never written, or freed): its
  // function field may be unknown in a four-state simulation, and so may its
  // hit. The valid bit of the free masks it, so the scan's end (scan_done)
  // waits on the frees, not on the hits.
  logic [7:0]   scan_hit;
  logic [5:0]   scan_hit_row [8];
  logic [7:0]   scan_free;
  logic [7:0]   scan_stale;
  logic [255:0] scan_set_any;

  assign scan_set_any = 256'(scan_set);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        scan_hit[b] <= 1'b0;
      end else begin
        scan_hit[b] <= scan_read[b] && scan_set_any[read_data[b][ENTRY_FUNCTION +: 8]];
      end
      scan_hit_row[b] <= scan_read_row[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      scan_free[b] = scan_hit[b]
                  && valid[b][scan_hit_row[b]]
                  && !scan_reissued({scan_hit_row[b], 3'(b)})
                  && !pending({scan_hit_row[b], 3'(b)});
      scan_stale[b] = scan_free[b] && !ready[b][scan_hit_row[b]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b1;
      stale_mark <= 1'b0;
    end else begin
      scan_done <= (scan_open == '0) && !scan_start && (scan_read == '0) && (scan_free == '0);
      stale_mark <= |scan_stale;
    end
  end

  // LOOKUP AND PICK RESULTS
  logic       lookup_pending;
  logic [8:0] lookup_pending_index;
  logic       pick_pending;
  logic [8:0] pick_pending_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      pick_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_valid;
      pick_pending <= pick_now;
    end
    lookup_pending_index <= lookup_index;
    pick_pending_index <= {ready_candidate_row[pick_bank], pick_bank};
  end

  assign lookup_entry = read_data[lookup_pending_index[2:0]];

  // The function check of the lookup, one select a bank beside its register
  // file, then the bank's bit: the same value as
  // lookup_open_set[lookup_entry[ENTRY_FUNCTION +: 8]] with a shorter cone
  // from the read data (runs/signoff_r4.rst: read data through the bank mux
  // and a 68-way select was the worst setup path at FF).
  // (open_any is unpacked: Icarus cannot select a bit by a variable index
  // after a variable index into a packed array.)
  logic [255:0] open_any [8];
  logic [7:0]   bank_open;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_any[b] = 256'(lookup_open_set[b]);
      bank_open[b] = open_any[b][read_data[b][ENTRY_FUNCTION +: 8]];
    end
  end
  assign lookup_open = bank_open[lookup_pending_index[2:0]];
  assign lookup_outstanding = lookup_pending
                           && valid[lookup_pending_index[2:0]][lookup_pending_index[8:3]]
                           && !ready[lookup_pending_index[2:0]][lookup_pending_index[8:3]]
                           && !reissued(lookup_pending_index)
                           && !pending(lookup_pending_index);
  assign pick_valid = pick_pending;
  assign pick_index = pick_pending_index;
  assign pick_entry = read_data[pick_pending_index[2:0]];

  // A head is its bank's drain entry, so the bank selects its checks.
  for (genvar g = 0; g < 2; g++) begin : g_head
    assign head_ready[g] = drain_ok[head_index[g][2:0]];
  end

  // head_index[head_group][2:0] written as a mux, which Icarus can elaborate
  assign head_error = drain_error[head_group ? head_index[1][2:0] : head_index[0][2:0]];

  // FREES
  // Frees are bitmap clears; the free count takes each cleared bit once. The
  // drain frees a queue head or the completion being written, so indices are
  // compared with those registered candidates and the late drain choice only
  // selects a result.
  // The count is of free lines. A drained line's data is still in the merge
  // stage or the qe_rx buffer, so the line is counted free only when that beat
  // leaves the buffer (line_left); a free line always has a free tag.
  logic        return_counts;
  logic [7:0]  scan_counts;
  logic [10:0] freed;

  function automatic logic drain_frees(input logic [8:0] index);
    logic [1:0] same_head;
    logic       same_write;
    same_head[0] = head_index[0] == index;
    same_head[1] = head_index[1] == index;
    same_write = set_ready_index == index;
    drain_frees = (drain_free_valid && (drain_from_head ? same_head[head_group] : same_write))
               || (frozen_free_valid && same_head[head_group]);
  endfunction

  always_comb begin
    return_counts = return_valid
                 && valid[return_index[2:0]][return_index[8:3]]
                 && !drain_frees(return_index)
                 && !pending(return_index);
    for (int b = 0; b < 8; b++) begin
      logic [8:0] index;
      index = {scan_hit_row[b], 3'(b)};
      scan_counts[b] = scan_free[b]
                    && !drain_frees(index)
                    && !(return_valid && return_index == index);
    end
    freed = {scan_counts, return_counts, frozen_free_valid, line_left};
  end

  // The frees are registered as events and summed one cycle late (line_left
  // is already late); a late free only holds qe_tx_np_ok low longer.
  // The count with and without an issue now is formed first; the issue selects one.
  logic [10:0] freed_late;
  logic [3:0]  freed_sum;
  logic [9:0]  free_lines;
  logic [9:0]  free_if_idle;
  logic [9:0]  free_if_issue;

  always_comb begin
    freed_sum = '0;
    for (int i = 0; i < 11; i++) begin
      freed_sum = freed_sum + 4'(freed_late[i]);
    end
  end

  assign free_if_idle = free_lines + 10'(freed_sum);
  assign free_if_issue = free_if_idle - 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_late <= '0;
      free_lines <= 10'd512;
      tags_free_enough <= 1'b0;
    end else begin
      freed_late <= freed;
      if (issue_commit) begin
        free_lines <= free_if_issue;
        tags_free_enough <= free_if_issue >= 10'd3;
      end else begin
        free_lines <= free_if_idle;
        tags_free_enough <= free_if_idle >= 10'd3;
      end
    end
  end

  // BITMAPS
  // The drain and frozen frees clear the chosen queue head and the bypass
  // clears the completion being written. The choice is registered as one
  // index and decoded in the next cycle; clears are idempotent, and readers
  // exclude the pending index until it lands.
  logic [8:0] chosen_head;
  logic       clear_head;
  logic       clear_write;

  assign chosen_head = head_index[head_group];
  assign clear_head = (drain_free_valid && drain_from_head) || frozen_free_valid;
  assign clear_write = drain_free_valid && !drain_from_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_head || clear_write;
    end
    clear_pending_index <= clear_head ? chosen_head : set_ready_index;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [63:0] clear;
      logic [63:0] set_ready;
      logic [63:0] set_valid;
      clear = '0;
      set_ready = '0;
      set_valid = '0;
      if (clear_pending && clear_pending_index[2:0] == 3'(b)) begin
        clear[clear_pending_index[8:3]] = 1'b1;
      end
      if (return_valid && return_index[2:0] == 3'(b)) begin
        clear[return_index[8:3]] = 1'b1;
      end
      if (scan_free[b]) begin
        clear[scan_hit_row[b]] = 1'b1;
      end
      if (set_ready_valid && set_ready_index[2:0] == 3'(b)) begin
        set_ready[set_ready_index[8:3]] = 1'b1;
      end
      if (issue_commit && offer_bank == 3'(b)) begin
        set_valid[offer_row] = 1'b1;
      end
      if (rst) begin
        valid[b] <= '0;
        ready[b] <= '0;
      end else begin
        valid[b] <= (valid[b] | set_valid) & ~clear;
        ready[b] <= (ready[b] | set_ready) & ~clear;
      end
      if (set_ready_valid && set_ready_index[2:0] == 3'(b)) begin
        error[b][set_ready_index[8:3]] <= set_ready_error;
      end
    end
  end

endmodule
