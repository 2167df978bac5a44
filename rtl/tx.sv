// Outbound path from qe_tx to pcie_tx: intake checks, tag issue, ID stamping, UR merge and the west kill point.
module tx #(
  parameter int NUM_FUNC = 68
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_ready,
  input  logic                   tags_enabled,
  input  logic [NUM_FUNC-1:0]    frozen,
  input  logic [NUM_FUNC-1:0]    enabled,
  input  logic [NUM_FUNC*16-1:0] routing_id,

  // queue engines
  input  logic                   qe_tx_valid,
  output logic                   qe_tx_ready,
  input  logic [511:0]           qe_tx_data,
  input  logic [127:0]           qe_tx_hdr,
  input  logic                   qe_tx_sop,
  input  logic                   qe_tx_eop,
  input  logic [7:0]             qe_tx_function,
  input  logic [9:0]             qe_tx_queue,
  input  logic [9:0]             qe_tx_handle,
  output logic                   qe_tx_np_ok,

  // PCIe controller
  output logic                   pcie_tx_valid,
  input  logic                   pcie_tx_ready,
  output logic [511:0]           pcie_tx_data,
  output logic [127:0]           pcie_tx_hdr,
  output logic                   pcie_tx_sop,
  output logic                   pcie_tx_eop,
  output logic                   pcie_tx_abort,
  input  logic                   pcie_tx_np_ok,

  // tag table
  input  logic                   issue_available,
  input  logic [8:0]             issue_index,
  output logic                   issue_commit,
  output logic [63:0]            issue_entry,
  input  logic                   tags_free_enough,
  output logic                   return_valid,
  output logic [8:0]             return_index,

  // host request table
  output logic [9:0]             check_handle,
  output logic [7:0]             check_function,
  input  logic                   check_ok,
  output logic                   release_valid,
  output logic [5:0]             release_index,
  input  logic [127:0]           ur_header_in,
  input  logic                   ur_tracked,
  output logic                   ur_take,
  input  logic                   ur_push,             // a UR header enters the UR queue (hrt) at this edge
  input  logic                   ur_push_relaxed,     // its Attr[1]

  // walker
  output logic                   tracked_made,
  output logic                   taken_tracked,

  output logic                   count_ur_sent,
  output logic [1:0]             count_tlp_killed,
  output logic                   count_cpl_dropped,
  output logic                   count_req_unclaimed
);

  import flr_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // INPUT STAGE
  logic         t1_valid;
  logic [511:0] t1_data;
  logic [127:0] t1_header;
  logic         t1_sop;
  logic         t1_eop;
  logic [7:0]   t1_function;
  logic [9:0]   t1_queue;
  logic [9:0]   t1_handle;
  logic         t1_np_ok;
  logic         pcie_np_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      pcie_np_ok <= 1'b0;
    end else begin
      t1_valid <= qe_tx_valid && qe_tx_ready;
      pcie_np_ok <= pcie_tx_np_ok;
    end
    t1_data <= qe_tx_data;
    t1_header <= qe_tx_hdr;
    t1_sop <= qe_tx_sop;
    t1_eop <= qe_tx_eop;
    t1_function <= qe_tx_function;
    t1_queue <= qe_tx_queue;
    t1_handle <= qe_tx_handle;
    t1_np_ok <= qe_tx_np_ok;
  end

  // INTAKE CHECKS
  logic [2:0]   t1_kind;
  logic         function_open;
  logic [15:0]  stamp_id;
  logic         pass;
  logic         pass_tlp;
  logic         drop_killed;
  logic         drop_unclaimed;
  logic         drop_completion;
  logic [127:0] stamped;
  logic         is_read;
  logic         is_host_completion;

  logic [255:0] enabled_any;
  logic [255:0] frozen_any;

  assign enabled_any = 256'(enabled);
  assign frozen_any = 256'(frozen);

  always_comb begin
    t1_kind = tlp_kind(t1_header);
    function_open = enabled_any[t1_function] && !frozen_any[t1_function];
    stamp_id = routing_id[16*t1_function +: 16];
    check_handle = t1_handle;
    check_function = t1_function;

    pass = 1'b0;
    drop_killed = 1'b0;
    drop_unclaimed = 1'b0;
    drop_completion = 1'b0;
    issue_commit = 1'b0;
    release_valid = 1'b0;
    is_read = 1'b0;
    is_host_completion = 1'b0;
    stamped = t1_header;
    if (t1_valid && t1_sop) begin
      if (!function_open) begin
        drop_killed = 1'b1;
      end else if (t1_kind == KIND_MRD) begin
        // a read presented without np_ok, or with no tag, is dropped
        if (t1_np_ok && issue_available) begin
          pass = 1'b1;
          issue_commit = 1'b1;
          is_read = 1'b1;
        end else begin
          drop_unclaimed = 1'b1;
        end
        stamped[63:48] = stamp_id;
        stamped[23] = issue_index[8];
        stamped[19] = !issue_index[8];
        stamped[47:40] = issue_index[7:0];
      end else if (t1_kind == KIND_MWR) begin
        pass = 1'b1;
        stamped[63:48] = stamp_id;
      end else if (t1_kind == KIND_CPL || t1_kind == KIND_CPLD) begin
        if (check_ok) begin
          pass = 1'b1;
          release_valid = 1'b1;
          is_host_completion = 1'b1;
        end else begin
          drop_completion = 1'b1;
        end
        stamped[63:48] = stamp_id;
      end else begin
        drop_unclaimed = 1'b1;
      end
    end else if (t1_valid) begin
      pass = pass_tlp;
    end
    release_index = t1_handle[5:0];
    issue_entry = '0;
    issue_entry[ENTRY_FUNCTION +: 8] = t1_function;
    issue_entry[ENTRY_QUEUE +: 10] = t1_queue;
    issue_entry[ENTRY_HANDLE +: 10] = t1_handle;
    issue_entry[ENTRY_BYTES +: 7] = {t1_header[4:0], 2'b00};
  end

  // STAMPED STAGE
  logic         t2_valid;
  logic [511:0] t2_data;
  logic [127:0] t2_header;
  logic         t2_sop;
  logic         t2_eop;
  logic [7:0]   t2_function;
  logic         t2_read;
  logic         t2_host_completion;
  logic [8:0]   t2_tag;
  logic         t2_frozen;
  logic         tlp_mark;
  logic         intake_killed;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      pass_tlp <= 1'b0;
      intake_killed <= 1'b0;
      count_cpl_dropped <= 1'b0;
      count_req_unclaimed <= 1'b0;
    end else begin
      t2_valid <= pass;
      if (t1_valid) begin
        pass_tlp <= pass && !t1_eop;
      end
      intake_killed <= drop_killed;
      count_cpl_dropped <= drop_completion;
      count_req_unclaimed <= drop_unclaimed;
    end
    t2_data <= t1_data;
    t2_header <= stamped;
    t2_sop <= t1_sop;
    t2_eop <= t1_eop;
    if (t1_valid && t1_sop) begin
      t2_function <= t1_function;
    end
    t2_read <= is_read;
    t2_host_completion <= is_host_completion;
    t2_tag <= issue_index;
    // Kill mark of the T2 beat. A sop passes only while its function is open;
    // a later beat also carries tlp_mark, set once the function of the TLP
    // open at the intake is frozen, so beats that reach T1 after a release
    // still end the TLP at the kill point.
    if (t1_valid && t1_sop) begin
      t2_frozen <= frozen_any[t1_function];
    end else begin
      t2_frozen <= tlp_mark | frozen_any[t2_function];
    end
    if (rst || (t1_valid && t1_sop)) begin
      tlp_mark <= 1'b0;
    end else begin
      tlp_mark <= tlp_mark | frozen_any[t2_function];
    end
  end

  // TRANSMIT QUEUE
  // Falls through when empty. A queued read loses its tag if the tag is issued again.
  logic [511:0] slot_data [QUEUE_DEPTH];
  logic [127:0] slot_header [QUEUE_DEPTH];
  logic         slot_sop [QUEUE_DEPTH];
  logic         slot_eop [QUEUE_DEPTH];
  logic [7:0]   slot_function [QUEUE_DEPTH];
  logic         slot_read [QUEUE_DEPTH];
  logic         slot_host_completion [QUEUE_DEPTH];
  logic [8:0]   slot_tag [QUEUE_DEPTH];
  logic         slot_cancel [QUEUE_DEPTH];
  logic         slot_frozen [QUEUE_DEPTH];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         head_valid;
  logic [511:0] head_data;
  logic [127:0] head_header;
  logic         head_sop;
  logic         head_eop;
  logic [7:0]   head_function;
  logic         head_read;
  logic         head_host_completion;
  logic [8:0]   head_tag;
  logic         head_cancel;
  logic         head_frozen;
  logic         head_take;

  always_comb begin
    head_valid = queue_count != 3'd0 || t2_valid;
    if (queue_count != 3'd0) begin
      head_data = slot_data[read_pointer];
      head_header = slot_header[read_pointer];
      head_sop = slot_sop[read_pointer];
      head_eop = slot_eop[read_pointer];
      head_function = slot_function[read_pointer];
      head_read = slot_read[read_pointer];
      head_host_completion = slot_host_completion[read_pointer];
      head_tag = slot_tag[read_pointer];
      head_cancel = slot_cancel[read_pointer];
      head_frozen = slot_frozen[read_pointer];
    end else begin
      head_data = t2_data;
      head_header = t2_header;
      head_sop = t2_sop;
      head_eop = t2_eop;
      head_function = t2_function;
      head_read = t2_read;
      head_host_completion = t2_host_completion;
      head_tag = t2_tag;
      head_cancel = 1'b0;
      head_frozen = t2_frozen;
    end
    queue_pop = head_take && queue_count != 3'd0;
    queue_push = t2_valid && !(head_take && queue_count == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      slot_data[write_pointer] <= t2_data;
      slot_header[write_pointer] <= t2_header;
      slot_sop[write_pointer] <= t2_sop;
      slot_eop[write_pointer] <= t2_eop;
      slot_function[write_pointer] <= t2_function;
      slot_read[write_pointer] <= t2_read;
      slot_host_completion[write_pointer] <= t2_host_completion;
      slot_tag[write_pointer] <= t2_tag;
    end
    // kill marks for the kill point: set when the slot's function is frozen, kept until it leaves
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && write_pointer == 2'(i)) begin
        slot_frozen[i] <= t2_frozen | frozen_any[t2_function];
      end else begin
        slot_frozen[i] <= slot_frozen[i] | frozen_any[slot_function[i]];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && write_pointer == 2'(i)) begin
        slot_cancel[i] <= issue_commit && issue_index == t2_tag;
      end else if (issue_commit && issue_index == slot_tag[i]) begin
        slot_cancel[i] <= 1'b1;
      end
    end
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // UR ORDER
  // A UR completion without Relaxed Ordering does not pass a posted request
  // taken on qe_tx before its cause (the MRd's acceptance on pcie_rx, or the
  // event that froze its function). The cause comes at least three edges
  // before the UR header enters the UR queue in hrt, so every such request is
  // then in T2 or the transmit queue, or already in the port buffer, which
  // sends in order. Each UR queue entry has a copy here: the number of beats
  // in T2 and the transmit queue ahead of it when it entered, counted down by
  // each beat that leaves toward the port buffer. The head UR may be merged
  // when its count is 0 or its Attr[1] is set. The copies shift and fill as
  // the UR queue does (ur_take, ur_push), and ur_go is registered, so the
  // merge decision has the same depth as before. The count waits for every
  // beat ahead, posted or not; a UR waits at most 5 head beats after it enters.
  localparam int UR_QUEUE_DEPTH = 3;

  logic [UR_QUEUE_DEPTH-1:0][2:0] ur_ahead;
  logic [UR_QUEUE_DEPTH-1:0]      ur_relaxed;
  logic [1:0] ur_count;
  logic       ur_go;                 // the head UR exists and may be merged now

  always_ff @(posedge clk) begin
    logic [UR_QUEUE_DEPTH-1:0][2:0] ahead_next;
    logic [UR_QUEUE_DEPTH-1:0]      relaxed_next;
    logic [1:0] count_next;
    for (int i = 0; i < UR_QUEUE_DEPTH; i++) begin
      if (ur_take) begin
        ahead_next[i] = (i + 1 < UR_QUEUE_DEPTH) ? ur_ahead[i + 1] : 3'd0;
        relaxed_next[i] = (i + 1 < UR_QUEUE_DEPTH) ? ur_relaxed[i + 1] : 1'b0;
      end else begin
        ahead_next[i] = ur_ahead[i];
        relaxed_next[i] = ur_relaxed[i];
      end
      if (head_take && ahead_next[i] != 3'd0) begin
        ahead_next[i] = ahead_next[i] - 3'd1;
      end
    end
    count_next = ur_count - 2'(ur_take);
    if (ur_push) begin
      // beats left in T2 and the queue after this edge; a beat in T1 was taken after the cause
      ahead_next[count_next] = 3'(queue_count) + 3'(t2_valid) - 3'(head_take);
      relaxed_next[count_next] = ur_push_relaxed;
    end
    count_next = count_next + 2'(ur_push);
    ur_ahead <= ahead_next;
    ur_relaxed <= relaxed_next;
    if (rst) begin
      ur_count <= '0;
      ur_go <= 1'b0;
    end else begin
      ur_count <= count_next;
      ur_go <= count_next != 2'd0 && (ahead_next[0] == 3'd0 || relaxed_next[0]);
    end
  end

  // UR MERGE
  // UR completions go in only between TLPs, each when ur_go allows it.
  logic [1:0]   buffer_count;
  logic         room;
  logic         in_tlp;
  logic         merge_ur;
  logic         merge_valid;

  always_comb begin
    room = buffer_count <= 2'd1;
    merge_ur = room && !in_tlp && ur_go;
    head_take = room && !merge_ur && head_valid;
    merge_valid = merge_ur || head_take;
    ur_take = merge_ur;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tlp <= 1'b0;
    end else if (head_take) begin
      in_tlp <= !head_eop;
    end
  end

  // KILL POINT AND PORT
  logic killed;

  port_buffer #(
    .NUM_FUNC (NUM_FUNC),
    .DEPTH    (2)
  ) u_buffer (
    .clk                (clk),
    .rst                (rst),
    .frozen             (frozen),
    .in_valid           (merge_valid),
    .in_data            (merge_ur ? 512'd0 : head_data),
    .in_header          (merge_ur ? ur_header_in : head_header),
    .in_sop             (merge_ur || head_sop),
    .in_eop             (merge_ur || head_eop),
    .in_function        (head_function),
    .in_queue           (10'd0),
    .in_handle          (10'd0),
    .in_tag             (head_tag),
    .in_read            (!merge_ur && head_read && !head_cancel),
    .in_host_completion (!merge_ur && head_host_completion),
    .in_ur              (merge_ur),
    .in_tracked         (merge_ur && ur_tracked),
    .in_frozen          (head_frozen),
    .count              (buffer_count),
    .issue_valid        (issue_commit),
    .issue_index        (issue_index),
    .out_valid          (pcie_tx_valid),
    .out_ready          (pcie_tx_ready),
    .out_data           (pcie_tx_data),
    .out_header         (pcie_tx_hdr),
    .out_sop            (pcie_tx_sop),
    .out_eop            (pcie_tx_eop),
    .out_abort          (pcie_tx_abort),
    .out_function       (),
    .out_queue          (),
    .out_handle         (),
    .killed             (killed),
    .return_valid       (return_valid),
    .return_index       (return_index),
    .tracked_made       (tracked_made),
    .taken_ur           (count_ur_sent),
    .left_tracked       (taken_tracked)
  );

  assign count_tlp_killed = 2'(intake_killed) + 2'(killed);

  // READY AND NP_OK
  logic [3:0] reserved;

  assign reserved = 4'(queue_count) + 4'(t1_valid) + 4'(t2_valid) + 4'(qe_tx_ready) - 4'(head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      qe_tx_ready <= 1'b0;
      qe_tx_np_ok <= 1'b0;
    end else begin
      qe_tx_ready <= core_ready && (reserved < 4'(QUEUE_DEPTH));
      qe_tx_np_ok <= core_ready && tags_enabled && tags_free_enough && pcie_np_ok;
    end
  end

endmodule
