// Output buffer of one edge port with the isolation kill point on its head.
module port_buffer #(
  parameter int NUM_FUNC = 68,
  parameter int DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [NUM_FUNC-1:0] frozen,

  // beat from the merge; the merge keeps count low enough to take it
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
  input  logic                in_frozen,           // kill mark of the incoming beat, registered: its function was frozen in a cycle it waited
  output logic [1:0]          count,

  // tag issued now: a queued read with that tag no longer owns it
  input  logic                issue_valid,
  input  logic [8:0]          issue_index,

  // port
  output logic                out_valid,
  input  logic                out_ready,
  output logic [511:0]        out_data,
  output logic [127:0]        out_header,
  output logic                out_sop,
  output logic                out_eop,
  output logic                out_abort,
  output logic [7:0]          out_function,
  output logic [9:0]          out_queue,
  output logic [9:0]          out_handle,

  // events, one cycle late
  output logic                killed,
  output logic                return_valid,
  output logic [8:0]          return_index,
  output logic                tracked_made,
  output logic                taken_ur,
  output logic                left_tracked         // a tracked beat left: taken, or dropped at the kill point
);

  import flr_pkg::*;

  // STRUCTURE
  // DEPTH slots in a ring with a registered read pointer (the head) and
  // write pointer. Slot contents are written only from the input, into the
  // slot at the write pointer, in every cycle in which that slot is free or
  // a beat comes in; so with the buffer empty the head slot shows the last
  // input beat, as the port always has. A pop moves only the read pointer,
  // the count, the head flags, the port selects and the event flops (43
  // flops at DEPTH 2, 55 at DEPTH 3), never a slot: out_ready reaches no slot
  // enable. From out_ready: take (AND), pop (OR), the pop select, the reset.
  // The head check writes no slot either. Its outcome is kept in three head
  // flags (dead, abort, made_ur) and applied at the port read (PORT SELECTS):
  // made_ur gives the UR header built from the slot's header, sop = eop = 1
  // and data 0; abort gives header and data 0 and eop = 1. Slots behind the
  // head are never checked, so their flags are 0.
  localparam int PW = (DEPTH > 2) ? 2 : 1;

  if (DEPTH < 2 || DEPTH > 3) begin : g_depth_check
    $error("port_buffer: DEPTH must be 2 or 3 (count is 2 bits)");
  end

  typedef logic [PW-1:0] ptr_t;

  function automatic ptr_t ptr_after(input ptr_t pointer);
    ptr_after = (int'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic         read;
    logic         host_completion;
    logic         ur;
    logic         tracked;
    logic [8:0]   tag;
    logic [7:0]   function_number;
    logic [9:0]   queue;
    logic [9:0]   handle;
    logic [127:0] header;
    logic [511:0] data;
  } slot_t;

  // what the head check reads of a beat
  typedef struct packed {
    logic       valid;
    logic       dead;
    logic       abort;
    logic       made_ur;
    logic       ur;
    logic       sop;
    logic       eop;
    logic       read;
    logic       host_completion;
    logic       cancel;
    logic       mark;
    logic [8:0] tag;
  } candidate_t;

  // the head after this edge and the events of the check
  typedef struct packed {
    logic       dead;
    logic       abort;
    logic       made_ur;
    logic       drop_rest;
    logic       killed;
    logic       returned;
    logic       made_now;
    logic [8:0] tag;
  } verdict_t;

  // KILL MARKS
  // Each slot keeps a kill mark: set when its function is frozen in a cycle
  // in which the beat waits here (or in the stage that handed it over, which
  // brings its own registered mark as in_frozen), and kept until the beat
  // leaves, also after the function's release. So traffic taken before an
  // event never leaves after it, wherever it waits in the buffer. The head
  // check reads only registered marks.
  logic [255:0] frozen_any;

  // indexed by any 8-bit function number, zero above NUM_FUNC
  assign frozen_any = 256'(frozen);

  // HEAD CHECK
  // A beat is checked each cycle it is or becomes the head.
  logic drop_rest;

  function automatic verdict_t check(input candidate_t beat, input logic drop_rest_now);
    verdict_t result;
    result.dead = beat.dead;
    result.abort = beat.abort;
    result.made_ur = beat.made_ur;
    result.drop_rest = drop_rest_now;
    result.killed = 1'b0;
    result.returned = 1'b0;
    result.made_now = 1'b0;
    result.tag = beat.tag;
    if (beat.valid && !beat.dead && !beat.abort && !beat.made_ur && !beat.ur) begin
      if (drop_rest_now) begin
        result.dead = 1'b1;
        result.drop_rest = !beat.eop;
      end else if (beat.mark && beat.sop && beat.host_completion) begin
        result.made_ur = 1'b1;
        result.killed = 1'b1;
        result.made_now = 1'b1;
      end else if (beat.mark && beat.sop) begin
        result.dead = 1'b1;
        result.drop_rest = !beat.eop;
        result.killed = 1'b1;
        // a tag issued again in this cycle is not yet marked in the beat
        result.returned = beat.read && !beat.cancel && !(issue_valid && issue_index == beat.tag);
      end else if (beat.mark) begin
        result.abort = 1'b1;
        result.drop_rest = !beat.eop;
        result.killed = 1'b1;
      end
    end
    check = result;
  endfunction

  // SLOTS
  slot_t [DEPTH-1:0] slot;
  logic  [DEPTH-1:0] slot_cancel;      // read whose tag was issued again while it waited
  logic  [DEPTH-1:0] slot_mark;        // kill mark
  ptr_t              read_pointer;
  ptr_t              write_pointer;
  logic              head_dead;        // head withdrawn by the check: leaves unseen
  logic              head_abort;       // head replaced by an abort beat
  logic              head_made_ur;     // head replaced by a UR completion
  slot_t             incoming;
  slot_t             head;
  logic  [DEPTH-1:0] write_slot;

  always_comb begin
    incoming.sop = in_sop;
    incoming.eop = in_eop;
    incoming.read = in_read;
    incoming.host_completion = in_host_completion;
    incoming.ur = in_ur;
    incoming.tracked = in_tracked;
    incoming.tag = in_tag;
    incoming.function_number = in_function;
    incoming.queue = in_queue;
    incoming.handle = in_handle;
    incoming.header = in_header;
    incoming.data = in_data;
  end

  // The slot at the write pointer is free unless the buffer is full; when
  // full, a beat comes in only in a cycle that pops the head, into its slot.
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      write_slot[s] = int'(write_pointer) == s && (in_valid || int'(count) != DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (write_slot[s]) begin
        slot[s] <= incoming;
      end
    end
  end

  // cancel and kill mark of each slot: not moved by a pop
  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      logic read_s;
      logic [8:0] tag_s;
      if (write_slot[s]) begin
        read_s = in_read;
        tag_s = in_tag;
        slot_cancel[s] <= issue_valid && read_s && tag_s == issue_index;
        slot_mark[s] <= in_frozen | frozen_any[in_function];
      end else begin
        read_s = slot[s].read;
        tag_s = slot[s].tag;
        slot_cancel[s] <= slot_cancel[s] | (issue_valid && read_s && tag_s == issue_index);
        slot_mark[s] <= slot_mark[s] | frozen_any[slot[s].function_number];
      end
      if (rst) begin
        slot_mark[s] <= 1'b0;
      end
    end
  end

  // HEAD CANDIDATES
  // Without a pop the head stays (or the incoming beat becomes it when the
  // buffer is empty); with a pop the next slot or the incoming beat becomes
  // it. Both are checked from registers and inputs; the pop selects one.
  // (* keep *) holds both verdicts as nets through ABC, which sees no input
  // arrival times and would otherwise move the pop deeper into the check.
  ptr_t                  read_after;
  candidate_t            candidate_in;
  candidate_t            candidate_hold;
  candidate_t            candidate_pop;
  (* keep *) verdict_t   verdict_hold;
  (* keep *) verdict_t   verdict_pop;

  assign read_after = ptr_after(read_pointer);
  assign head = slot[read_pointer];

  always_comb begin
    slot_t next;
    next = slot[read_after];
    candidate_in.valid = in_valid;
    candidate_in.dead = 1'b0;
    candidate_in.abort = 1'b0;
    candidate_in.made_ur = 1'b0;
    candidate_in.ur = in_ur;
    candidate_in.sop = in_sop;
    candidate_in.eop = in_eop;
    candidate_in.read = in_read;
    candidate_in.host_completion = in_host_completion;
    candidate_in.cancel = 1'b0;
    candidate_in.mark = in_frozen;
    candidate_in.tag = in_tag;
    if (count >= 2'd1) begin
      candidate_hold.valid = 1'b1;
      candidate_hold.dead = head_dead;
      candidate_hold.abort = head_abort;
      candidate_hold.made_ur = head_made_ur;
      candidate_hold.ur = head.ur;
      candidate_hold.sop = head.sop;
      candidate_hold.eop = head.eop;
      candidate_hold.read = head.read;
      candidate_hold.host_completion = head.host_completion;
      candidate_hold.cancel = slot_cancel[read_pointer];
      candidate_hold.mark = slot_mark[read_pointer];
      candidate_hold.tag = head.tag;
    end else begin
      candidate_hold = candidate_in;
    end
    if (count >= 2'd2) begin
      candidate_pop.valid = 1'b1;
      candidate_pop.dead = 1'b0;
      candidate_pop.abort = 1'b0;
      candidate_pop.made_ur = 1'b0;
      candidate_pop.ur = next.ur;
      candidate_pop.sop = next.sop;
      candidate_pop.eop = next.eop;
      candidate_pop.read = next.read;
      candidate_pop.host_completion = next.host_completion;
      candidate_pop.cancel = slot_cancel[read_after];
      candidate_pop.mark = slot_mark[read_after];
      candidate_pop.tag = next.tag;
    end else begin
      candidate_pop = candidate_in;
    end
    verdict_hold = check(candidate_hold, drop_rest);
    verdict_pop = check(candidate_pop, drop_rest);
  end

  // POP
  // out_ready reaches only the flops below, each through the pop select.
  logic     head_present;
  logic     take;
  logic     pop;
  logic     head_ur;
  logic     head_tracked;
  (* keep *) logic [1:0] count_hold;
  (* keep *) logic [1:0] count_pop;
  verdict_t verdict;

  assign head_present = count != 2'd0;
  assign take = out_valid && out_ready;
  assign pop = take || (head_present && head_dead);
  assign head_ur = head.ur || head_made_ur;
  assign head_tracked = head.tracked || head_made_ur;
  assign count_hold = count + 2'(in_valid);
  assign count_pop = count - 2'd1 + 2'(in_valid);
  assign verdict = pop ? verdict_pop : verdict_hold;

  always_ff @(posedge clk) begin
    head_dead <= verdict.dead;
    head_abort <= verdict.abort;
    head_made_ur <= verdict.made_ur;
    killed <= verdict.killed;
    return_valid <= verdict.returned;
    return_index <= verdict.tag;
    tracked_made <= verdict.made_now;
    taken_ur <= take && head_ur;
    left_tracked <= pop && head_tracked;
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      drop_rest <= 1'b0;
      head_dead <= 1'b0;
      head_abort <= 1'b0;
      head_made_ur <= 1'b0;
      killed <= 1'b0;
      return_valid <= 1'b0;
      tracked_made <= 1'b0;
      taken_ur <= 1'b0;
      left_tracked <= 1'b0;
    end else begin
      read_pointer <= pop ? read_after : read_pointer;
      write_pointer <= in_valid ? ptr_after(write_pointer) : write_pointer;
      count <= pop ? count_pop : count_hold;
      drop_rest <= verdict.drop_rest;
    end
  end

  // PORT SELECTS
  // The port reads the head slot through one-hot selects that are registers
  // of their own, loaded with the head after the edge, so the read mux is one
  // AND-OR level after a flop and no single flop drives the ~680 mux bits:
  // - data: one copy a 64-bit group (8), cleared by made_ur or abort, so
  //   the mux also gives the zero data of a replaced head;
  // - header: one copy a 64-bit half (2), cleared by abort; made_ur then
  //   needs only its constant bits and masks (ur_from_completion);
  // - the rest (sop, eop, function, queue, handle): one copy, not cleared.
  // (* keep *) stops synthesis from merging the equal copies.
  localparam int DATA_COPIES = 8;
  localparam int HEADER_COPIES = 2;

  typedef struct packed {
    logic [DEPTH-1:0] plain;
    logic [DEPTH-1:0] header;
    logic [DEPTH-1:0] data;
  } selects_t;

  // both outcomes from registers and inputs, kept as nets as the verdicts are
  (* keep *) selects_t select_hold;
  (* keep *) selects_t select_pop;
  selects_t            select_next;

  // one-hot slot selects, written without a variable index into the
  // struct's fields, which Icarus (the four-state check) cannot elaborate
  assign select_hold.plain = DEPTH'(1) << read_pointer;
  assign select_hold.header = select_hold.plain & {DEPTH{!verdict_hold.abort}};
  assign select_hold.data = select_hold.header & {DEPTH{!verdict_hold.made_ur}};
  assign select_pop.plain = DEPTH'(1) << read_after;
  assign select_pop.header = select_pop.plain & {DEPTH{!verdict_pop.abort}};
  assign select_pop.data = select_pop.header & {DEPTH{!verdict_pop.made_ur}};

  assign select_next = pop ? select_pop : select_hold;

  (* keep *) logic [DEPTH-1:0]                    select_plain;
  (* keep *) logic [HEADER_COPIES-1:0][DEPTH-1:0] select_header;
  (* keep *) logic [DATA_COPIES-1:0][DEPTH-1:0]   select_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      // head slot 0, flags clear
      select_plain <= DEPTH'(1);
      select_header <= {HEADER_COPIES{DEPTH'(1)}};
      select_data <= {DATA_COPIES{DEPTH'(1)}};
    end else begin
      select_plain <= select_next.plain;
      select_header <= {HEADER_COPIES{select_next.header}};
      select_data <= {DATA_COPIES{select_next.data}};
    end
  end

  // PORT
  logic [127:0] header_read;
  slot_t        plain_read;

  // AND-OR over the slots. The terms are written in generate loops (constant
  // indices), which Icarus (the four-state check) can elaborate.
  logic [DEPTH-1:0][511:0]             data_term;
  logic [DEPTH-1:0][127:0]             header_term;
  logic [DEPTH-1:0][$bits(slot_t)-1:0] plain_term;

  for (genvar s = 0; s < DEPTH; s++) begin : g_read
    for (genvar g = 0; g < DATA_COPIES; g++) begin : g_data
      assign data_term[s][g*64 +: 64] = {64{select_data[g][s]}} & slot[s].data[g*64 +: 64];
    end
    for (genvar g = 0; g < HEADER_COPIES; g++) begin : g_header
      assign header_term[s][g*64 +: 64] = {64{select_header[g][s]}} & slot[s].header[g*64 +: 64];
    end
    assign plain_term[s] = {$bits(slot_t){select_plain[s]}} & slot[s];
  end

  always_comb begin
    out_data = '0;
    header_read = '0;
    plain_read = '0;
    for (int s = 0; s < DEPTH; s++) begin
      out_data |= data_term[s];
      header_read |= header_term[s];
      plain_read |= plain_term[s];
    end
  end

  // header_read is 0 under abort; a made_ur head is never an abort head
  assign out_header = head_made_ur ? ur_from_completion(header_read) : header_read;
  assign out_valid = head_present && !head_dead;
  assign out_sop = plain_read.sop || head_made_ur;
  assign out_eop = plain_read.eop || head_made_ur || head_abort;
  assign out_abort = head_abort;
  assign out_function = plain_read.function_number;
  assign out_queue = plain_read.queue;
  assign out_handle = plain_read.handle;

endmodule
