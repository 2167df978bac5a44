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

  typedef struct packed {
    logic         valid;
    logic         dead;
    logic         sop;
    logic         eop;
    logic         abort;
    logic         read;
    logic         host_completion;
    logic         ur;
    logic         tracked;
    logic         cancel;
    logic [8:0]   tag;
    logic [7:0]   function_number;
    logic [9:0]   queue;
    logic [9:0]   handle;
    logic [127:0] header;
    logic [511:0] data;
  } beat_t;

  typedef struct packed {
    beat_t beat;
    logic  drop_rest;
    logic  killed;
    logic  returned;
    logic  made_ur;
  } kill_t;

  // KILL MARKS
  // Each entry keeps a kill mark: set when its function is frozen in a cycle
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
  function automatic kill_t check(input beat_t beat, input logic frozen_beat, input logic drop_rest);
    kill_t result;
    result.beat = beat;
    result.drop_rest = drop_rest;
    result.killed = 1'b0;
    result.returned = 1'b0;
    result.made_ur = 1'b0;
    if (beat.valid && !beat.dead && !beat.abort && !beat.ur) begin
      if (drop_rest) begin
        result.beat.dead = 1'b1;
        result.drop_rest = !beat.eop;
      end else if (frozen_beat && beat.sop && beat.host_completion) begin
        result.beat.header = ur_from_completion(beat.header);
        result.beat.data = '0;
        result.beat.ur = 1'b1;
        result.beat.tracked = 1'b1;
        result.beat.sop = 1'b1;
        result.beat.eop = 1'b1;
        result.killed = 1'b1;
        result.made_ur = 1'b1;
      end else if (frozen_beat && beat.sop) begin
        result.beat.dead = 1'b1;
        result.drop_rest = !beat.eop;
        result.killed = 1'b1;
        // a tag issued again in this cycle is not yet marked in the beat
        result.returned = beat.read && !beat.cancel && !(issue_valid && issue_index == beat.tag);
      end else if (frozen_beat) begin
        result.beat.header = '0;
        result.beat.data = '0;
        result.beat.abort = 1'b1;
        result.beat.eop = 1'b1;
        result.drop_rest = !beat.eop;
        result.killed = 1'b1;
      end
    end
    check = result;
  endfunction

  // ENTRIES
  beat_t [DEPTH-1:0] entry;
  logic  [DEPTH-1:0] entry_frozen;
  beat_t incoming;
  logic  drop_rest;
  logic  take;
  logic  pop;

  always_comb begin
    incoming.valid = in_valid;
    incoming.dead = 1'b0;
    incoming.sop = in_sop;
    incoming.eop = in_eop;
    incoming.abort = 1'b0;
    incoming.read = in_read;
    incoming.host_completion = in_host_completion;
    incoming.ur = in_ur;
    incoming.tracked = in_tracked;
    incoming.cancel = 1'b0;
    incoming.tag = in_tag;
    incoming.function_number = in_function;
    incoming.queue = in_queue;
    incoming.handle = in_handle;
    incoming.header = in_header;
    incoming.data = in_data;
  end

  assign take = entry[0].valid && !entry[0].dead && out_ready;
  assign pop = take || (entry[0].valid && entry[0].dead);

  // head candidates without and with a pop
  // Each source looks up its frozen bit before the count selects it.
  kill_t head_hold;
  kill_t head_pop;
  logic  frozen_first;
  logic  frozen_second;
  logic  frozen_incoming;

  always_comb begin
    beat_t hold;
    beat_t next;
    logic  hold_frozen;
    logic  next_frozen;
    frozen_first = entry_frozen[0];
    frozen_second = entry_frozen[1];
    frozen_incoming = in_frozen;
    hold = (count >= 2'd1) ? entry[0] : incoming;
    hold_frozen = (count >= 2'd1) ? frozen_first : frozen_incoming;
    if (count >= 2'd2) begin
      next = entry[1];
      next_frozen = frozen_second;
    end else if (count == 2'd1) begin
      next = incoming;
      next_frozen = frozen_incoming;
    end else begin
      next = '0;
      next_frozen = 1'b0;
    end
    head_hold = check(hold, hold_frozen, drop_rest);
    head_pop = check(next, next_frozen, drop_rest);
  end

  // marks of the entries after this edge: the source's mark or its function frozen now
  logic [DEPTH-1:0] entry_frozen_next;

  always_comb begin
    logic [DEPTH-1:0] source_frozen;
    logic             incoming_frozen;
    for (int j = 0; j < DEPTH; j++) begin
      source_frozen[j] = entry_frozen[j] | frozen_any[entry[j].function_number];
    end
    incoming_frozen = in_frozen | frozen_any[in_function];
    if (pop) begin
      entry_frozen_next[0] = (count >= 2'd2) ? source_frozen[1] : incoming_frozen;
    end else begin
      entry_frozen_next[0] = (count >= 2'd1) ? source_frozen[0] : incoming_frozen;
    end
    for (int i = 1; i < DEPTH; i++) begin
      int source;
      source = pop ? i + 1 : i;
      if (int'(count) > source && source < DEPTH) begin
        entry_frozen_next[i] = source_frozen[source];
      end else begin
        entry_frozen_next[i] = incoming_frozen;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_t [DEPTH-1:0] shifted;
    kill_t head;
    head = pop ? head_pop : head_hold;
    for (int i = 1; i < DEPTH; i++) begin
      int source;
      source = pop ? i + 1 : i;
      if (int'(count) > source && source < DEPTH) begin
        shifted[i] = entry[source];
      end else if (int'(count) == source) begin
        shifted[i] = incoming;
      end else begin
        shifted[i] = '0;
      end
    end
    shifted[0] = head.beat;
    if (rst) begin
      entry_frozen <= '0;
    end else begin
      entry_frozen <= entry_frozen_next;
    end
    for (int i = 0; i < DEPTH; i++) begin
      beat_t item;
      item = shifted[i];
      if (issue_valid && item.read && item.tag == issue_index) begin
        item.cancel = 1'b1;
      end
      if (rst) begin
        item.valid = 1'b0;
      end
      shifted[i] = item;
    end
    entry <= shifted;
    killed <= head.killed;
    return_valid <= head.returned;
    return_index <= head.beat.tag;
    tracked_made <= head.made_ur;
    taken_ur <= take && entry[0].ur;
    left_tracked <= pop && entry[0].tracked;
    if (rst) begin
      count <= '0;
      drop_rest <= 1'b0;
      killed <= 1'b0;
      return_valid <= 1'b0;
      tracked_made <= 1'b0;
      taken_ur <= 1'b0;
      left_tracked <= 1'b0;
    end else begin
      count <= count - 2'(pop) + 2'(in_valid);
      drop_rest <= head.drop_rest;
    end
  end

  // PORT
  assign out_valid = entry[0].valid && !entry[0].dead;
  assign out_data = entry[0].data;
  assign out_header = entry[0].header;
  assign out_sop = entry[0].sop;
  assign out_eop = entry[0].eop;
  assign out_abort = entry[0].abort;
  assign out_function = entry[0].function_number;
  assign out_queue = entry[0].queue;
  assign out_handle = entry[0].handle;

endmodule
