// Inbound path from pcie_rx: classify, decode, completion lookup and the request queue.
module rx #(
  parameter int NUM_FUNC = 68
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_ready,
  input  logic                   tags_enabled,
  input  logic [NUM_FUNC-1:0]    frozen,
  input  logic [NUM_FUNC-1:0]    frozen_next,       // frozen after this edge (out of reset)

  // PCIe controller
  input  logic                   pcie_rx_valid,
  output logic                   pcie_rx_ready,
  input  logic [511:0]           pcie_rx_data,
  input  logic [127:0]           pcie_rx_hdr,
  input  logic                   pcie_rx_sop,
  input  logic                   pcie_rx_eop,
  output logic                   pcie_rx_np_ok,

  // function decode
  output logic [51:0]            decode_page,       // request address bits 63:12
  input  logic                   decode_hit,
  input  logic [7:0]             decode_function,
  input  logic [9:0]             decode_queue,
  input  logic [NUM_FUNC*16-1:0] routing_id,

  // tag table lookup
  output logic                   lookup_valid,
  output logic [8:0]             lookup_index,
  input  logic [63:0]            lookup_entry,
  input  logic                   lookup_outstanding,
  output logic [7:0][NUM_FUNC-1:0] lookup_open_set, // functions whose completions may be accepted, one copy a tag bank
  input  logic                   lookup_open,       // the looked-up entry's function is in lookup_open_set

  // host request table
  output logic                   alloc_request,
  input  logic                   alloc_available,
  input  logic [5:0]             alloc_index,
  output logic [7:0]             alloc_function,
  output logic                   alloc_ur,
  output logic [55:0]            alloc_data,
  output logic [1:0]             alloc_coming,
  input  logic                   hosts_free_enough,

  // buffered completions drain: pcie_rx_ready falls at the next TLP boundary
  input  logic                   drain_hold,

  // accepted completion
  output logic                   completion_valid,
  output logic [8:0]             completion_index,
  output logic [511:0]           completion_data,
  output logic                   completion_error,
  output logic [7:0]             completion_function,
  output logic [9:0]             completion_queue,
  output logic [9:0]             completion_handle,
  output logic [6:0]             completion_bytes,

  // head of the request path
  output logic                   request_valid,
  output logic [511:0]           request_data,
  output logic [127:0]           request_header,
  output logic                   request_sop,
  output logic                   request_eop,
  output logic [7:0]             request_function,
  output logic [9:0]             request_queue,
  output logic [9:0]             request_handle,
  output logic                   request_mark,      // kill mark of the head: its function was frozen while it waited
  input  logic                   request_take,

  output logic                   count_cpl_dropped,
  output logic                   count_req_unclaimed
);

  import flr_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // INPUT STAGE
  logic         s1_valid;
  logic [511:0] s1_data;
  logic [127:0] s1_header;
  logic         s1_sop;
  logic         s1_eop;
  logic         s1_lookup;
  logic [8:0]   s1_index;
  logic [51:0]  s1_page;

  // The tag bank address and the decode page are formed at the pin, so that
  // only registered values reach the bank address mux and the aperture compare.
  logic [2:0] in_kind;
  logic [9:0] in_tag;
  logic       in_completion;

  always_comb begin
    in_kind = tlp_kind(pcie_rx_hdr);
    in_tag = completion_tag(pcie_rx_hdr);
    in_completion = in_kind == KIND_CPL || in_kind == KIND_CPLD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_lookup <= 1'b0;
    end else begin
      s1_valid <= pcie_rx_valid && pcie_rx_ready;
      // tags 256 to 767 only
      s1_lookup <= pcie_rx_valid && pcie_rx_ready && pcie_rx_sop && in_completion && (in_tag[9] != in_tag[8]);
    end
    s1_data <= pcie_rx_data;
    s1_header <= pcie_rx_hdr;
    s1_sop <= pcie_rx_sop;
    s1_eop <= pcie_rx_eop;
    s1_index <= {in_tag[9], in_tag[7:0]};
    s1_page <= request_page(pcie_rx_hdr);
  end

  // CLASSIFY AND LOOK UP
  logic [2:0] s1_kind;
  logic       s1_completion;

  always_comb begin
    s1_kind = tlp_kind(s1_header);
    s1_completion = s1_kind == KIND_CPL || s1_kind == KIND_CPLD;
    lookup_valid = s1_lookup;
    lookup_index = s1_index;
    decode_page = s1_page;
  end

  logic         s2_valid;
  logic [511:0] s2_data;
  logic [127:0] s2_header;
  logic         s2_sop;
  logic         s2_eop;
  logic [2:0]   s2_kind;
  logic         s2_lookup;
  logic [8:0]   s2_index;
  logic         s2_zero;
  logic         s2_error;
  // The open set (requester ID matches the function's routing ID and the
  // function is not frozen), registered in one copy per tag bank: each copy
  // drives only its bank's function select. Built from the next frozen
  // vector, it equals the registered requester-ID match and the frozen
  // vector of the same cycle (open set before this change). Run r5's
  // placement had the frozen vector through an inverter into the eight bank
  // selects across the tag stack as its second worst path (-264 ps).
  logic [7:0][NUM_FUNC-1:0] s2_open;
  logic [NUM_FUNC-1:0]      s1_rid_match;
  logic [NUM_FUNC-1:0]      frozen_after;

  // frozen is cleared by reset in the same edge
  always_comb begin
    for (int f = 0; f < NUM_FUNC; f++) begin
      s1_rid_match[f] = routing_id[16*f +: 16] == s1_header[95:80];
    end
    frozen_after = rst ? '0 : frozen_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_data <= s1_data;
    s2_header <= s1_header;
    s2_sop <= s1_sop;
    s2_eop <= s1_eop;
    s2_kind <= s1_kind;
    s2_lookup <= lookup_valid;
    s2_index <= lookup_index;
    // Cpl and non-SC completions carry zero data
    s2_zero <= s1_sop && s1_completion && !(s1_kind == KIND_CPLD && s1_header[47:45] == 3'b000);
    s2_error <= s1_header[47:45] != 3'b000;
    // Requester ID against every routing ID, so that only a bit select follows the bank read
    for (int b = 0; b < 8; b++) begin
      s2_open[b] <= s1_rid_match & ~frozen_after;
    end
  end

  // CHECK
  logic       accept;
  logic       s2_completion;
  logic       s2_request;
  logic       forward;
  logic       drop_unclaimed;
  logic       forward_tlp;
  logic       s3_request_valid;
  logic [7:0] entry_function;
  logic       decode_frozen;

  logic [255:0]        frozen_any;

  // zero above NUM_FUNC, so an out-of-range function fails the check
  assign frozen_any = 256'(frozen);
  assign lookup_open_set = s2_open;

  always_comb begin
    entry_function = lookup_entry[ENTRY_FUNCTION +: 8];
    s2_completion = s2_valid && s2_sop && (s2_kind == KIND_CPL || s2_kind == KIND_CPLD);
    s2_request = s2_valid && s2_sop && (s2_kind == KIND_MRD || s2_kind == KIND_MWR);
    // lookup_open is s2_open[bank][entry_function], selected in the tag table
    // per bank beside the register files (runs/signoff_r4.rst: the tag
    // bank's read data through the bank mux and this select was the worst
    // setup path at FF).
    accept = s2_lookup && lookup_outstanding && tags_enabled
          && lookup_open
          && !(completion_valid && completion_index == s2_index);
    decode_frozen = frozen_any[decode_function];

    // every MRd takes a host entry: answered by the engines or by a UR completion
    alloc_request = s2_request && s2_kind == KIND_MRD;
    alloc_function = decode_hit ? decode_function : 8'd0;
    alloc_ur = !decode_hit || decode_frozen;
    alloc_data = host_entry(s2_header);

    forward = 1'b0;
    drop_unclaimed = 1'b0;
    if (s2_valid && s2_sop) begin
      if (s2_kind == KIND_MWR) begin
        forward = decode_hit && !decode_frozen;
        drop_unclaimed = !forward;
      end else if (s2_kind == KIND_MRD) begin
        forward = decode_hit && !decode_frozen && alloc_available;
        drop_unclaimed = !decode_hit || !alloc_available;
      end else if (!s2_completion) begin
        drop_unclaimed = 1'b1;
      end
    end else if (s2_valid) begin
      forward = forward_tlp;
    end
  end

  // REGISTERED RESULT
  logic [7:0] s3_function;
  logic [9:0] s3_queue;
  logic [9:0] s3_handle;
  logic       s3_sop;
  logic       s3_eop;
  logic [127:0] s3_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_tlp <= 1'b0;
      s3_request_valid <= 1'b0;
      completion_valid <= 1'b0;
      count_cpl_dropped <= 1'b0;
      count_req_unclaimed <= 1'b0;
    end else begin
      if (s2_valid) begin
        forward_tlp <= forward && !s2_eop;
      end
      s3_request_valid <= forward;
      completion_valid <= s2_completion && accept;
      count_cpl_dropped <= s2_completion && !accept;
      count_req_unclaimed <= drop_unclaimed;
    end
    completion_data <= s2_zero ? '0 : s2_data;
    s3_header <= s2_header;
    s3_sop <= s2_sop;
    s3_eop <= s2_eop;
    if (s2_valid && s2_sop) begin
      s3_function <= decode_function;
      s3_queue <= decode_queue;
      s3_handle <= (s2_kind == KIND_MRD) ? {4'd0, alloc_index} : 10'd0;
    end
    completion_index <= s2_index;
    completion_error <= s2_error;
    completion_function <= entry_function;
    completion_queue <= lookup_entry[ENTRY_QUEUE +: 10];
    completion_handle <= lookup_entry[ENTRY_HANDLE +: 10];
    completion_bytes <= lookup_entry[ENTRY_BYTES +: 7];
  end

  // REQUEST QUEUE
  // The queue falls through when empty, so a request reaches the merge
  // in the same cycle as a completion taken one beat after it.
  localparam int REQUEST_WIDTH = 512 + 128 + 2 + 8 + 10 + 10;

  // The head's read mux and the fall-through select are split into 11
  // slices of 61 bits, each with its own read pointer and not-empty copy:
  // the single read pointer drove all 670 mux selects, and
  // u_queue.read_pointer[1] to u_cplbuf.stage_data[131] was the worst setup
  // path at SS (-563.4 ps, runs/signoff_r4.rst).
  localparam int REQUEST_COPIES = 11;
  localparam int REQUEST_SLICE = (REQUEST_WIDTH + REQUEST_COPIES - 1) / REQUEST_COPIES;

  logic                      queue_head_valid;
  logic [REQUEST_COPIES-1:0] queue_head_valid_copy;
  logic [REQUEST_WIDTH-1:0]  queue_head;
  logic [REQUEST_WIDTH-1:0]  fall_through;
  logic [REQUEST_WIDTH-1:0]  request_word;
  logic [2:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;

  assign queue_pop = request_take && queue_head_valid;
  assign queue_push = s3_request_valid && !(request_take && !queue_head_valid);

  beat_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (QUEUE_DEPTH),
    .COPIES (REQUEST_COPIES)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (queue_push),
    .push_data  ({completion_data, s3_header, s3_sop, s3_eop, s3_function, s3_queue, s3_handle}),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head_data  (queue_head),
    .count      (queue_count),
    .head_valid_copy (queue_head_valid_copy)
  );

  assign fall_through = {completion_data, s3_header, s3_sop, s3_eop, s3_function, s3_queue, s3_handle};

  // queue_head_valid_copy[c] equals queue_head_valid in every cycle
  for (genvar c = 0; c < REQUEST_COPIES; c++) begin : g_request_slice
    localparam int LOW = c * REQUEST_SLICE;
    localparam int BITS = (LOW + REQUEST_SLICE <= REQUEST_WIDTH) ? REQUEST_SLICE : REQUEST_WIDTH - LOW;
    if (BITS > 0) begin : g_bits
      assign request_word[LOW +: BITS] = queue_head_valid_copy[c] ? queue_head[LOW +: BITS] : fall_through[LOW +: BITS];
    end
  end

  assign request_valid = queue_head_valid || s3_request_valid;
  assign {request_data, request_header, request_sop, request_eop, request_function, request_queue, request_handle} = request_word;

  // KILL MARKS
  // A request beat that waits in S3 or the request queue while its function
  // is frozen keeps a mark until it leaves, also after the release; the kill
  // point drops or cuts a marked TLP. A sop passes S2 only while its function
  // is open; the later beats of the TLP open at S2 also carry tlp_mark, set
  // once its function is frozen, so beats that arrive after a release still
  // end the TLP at the kill point. The queue's marks and functions are kept
  // here beside beat_fifo, with the same pointers.
  logic                   tlp_mark;
  logic                   s3_mark;
  logic [QUEUE_DEPTH-1:0] slot_mark;
  logic [7:0]             slot_function [QUEUE_DEPTH];
  logic [1:0]             mark_write_pointer;
  logic [1:0]             mark_read_pointer;

  always_ff @(posedge clk) begin
    if (rst || (s2_valid && s2_sop)) begin
      tlp_mark <= 1'b0;
    end else begin
      tlp_mark <= tlp_mark | frozen_any[s3_function];
    end
    s3_mark <= !(s2_valid && s2_sop) && (tlp_mark | frozen_any[s3_function]);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && mark_write_pointer == 2'(i)) begin
        slot_mark[i] <= s3_mark | frozen_any[s3_function];
        slot_function[i] <= s3_function;
      end else begin
        slot_mark[i] <= slot_mark[i] | frozen_any[slot_function[i]];
      end
    end
    if (rst) begin
      mark_write_pointer <= '0;
      mark_read_pointer <= '0;
    end else begin
      if (queue_push) begin
        mark_write_pointer <= mark_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        mark_read_pointer <= mark_read_pointer + 2'd1;
      end
    end
  end

  assign request_mark = queue_head_valid ? slot_mark[mark_read_pointer] : s3_mark;

  // READY AND NP_OK
  // Every beat in the input stages may still need a queue slot.
  // pcie_rx_np_ok counts every MRd already taken: those past S2 are in the
  // host table count, the one in S1 and a possible one at the next edge
  // (np_ok and ready both high now) are added here. With exactly 3 entries
  // free np_ok therefore alternates while no MRd comes.
  logic [3:0] reserved;
  logic       s1_read;

  assign s1_read = s1_valid && s1_sop && s1_kind == KIND_MRD;
  assign alloc_coming = 2'(s1_read) + 2'(pcie_rx_np_ok && pcie_rx_ready);

  assign reserved = 4'(queue_count) + 4'(s1_valid) + 4'(s2_valid) + 4'(s3_request_valid)
                  + 4'(pcie_rx_ready) - 4'(request_take);

  // A TLP taken on pcie_rx is never cut by the drain hold: ready falls for it
  // only when the beat taken at this edge (if any) ends its TLP.
  logic input_in_tlp;
  logic input_in_tlp_next;

  assign input_in_tlp_next = (pcie_rx_valid && pcie_rx_ready) ? !pcie_rx_eop : input_in_tlp;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_in_tlp <= 1'b0;
    end else begin
      input_in_tlp <= input_in_tlp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pcie_rx_ready <= 1'b0;
      pcie_rx_np_ok <= 1'b0;
    end else begin
      pcie_rx_ready <= core_ready && (reserved < 4'(QUEUE_DEPTH)) && !(drain_hold && !input_in_tlp_next);
      pcie_rx_np_ok <= core_ready && hosts_free_enough;
    end
  end

endmodule
