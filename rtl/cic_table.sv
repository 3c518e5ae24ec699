// Flow table with its pending-write buffer, serial write engine and age pass
//
// A lookup reads both macros at edge 2 and must see every table write decided before it, so the
// pending-write buffer overrides the read data at cycle 4, and one register holding the last decision is
// applied at cycle 5 for the op two behind it and at cycle 6 for the op right behind it. Slot bubbles are
// ordered with the descriptors in the same way: an age-pass read queues retirements, and an engine read
// commits or drops the retirement at the head, each at the bubble's own stage-6 edge. The engine writes
// an entry to the RAM by a read and a write in two slots, and the entry leaves the buffer one edge after
// the write, when every lookup that read the RAM before it has made its cycle-4 compare.
module cic_table
  import cic_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  input  logic        s1_valid,
  input  logic        s1_classify,
  input  logic [7:0]  s1_set,
  input  logic [23:0] s1_signature,
  input  logic [5:0]  s1_queue,
  input  logic        s1_slot,
  input  logic        s5_congested,
  input  logic [15:0] s5_share,
  input  logic [15:0] s5_estimate,
  input  logic [15:0] drained,
  input  logic [31:0] age_period,
  output logic        s6_isolated,
  output logic        s6_marker,
  output logic        s6_message,
  output logic        work_waiting,
  output logic        age_active,
  output logic [3:0]  pending_count,
  output logic        event_insert,
  output logic        event_refused,
  output logic        event_deferred,
  output logic        event_retired
);

  // Entry {signature, queue, age}; the flow is {signature, queue}
  localparam int ENTRY_BITS = 32;
  localparam int FLOW_BITS = SIGNATURE_BITS + QUEUE_BITS;
  localparam int POINTER_BITS = $clog2(PENDING_DEPTH);
  localparam logic [1:0] AGE_EMPTY = 2'd0;
  localparam logic [1:0] AGE_EXPIRED = 2'd1;
  localparam logic [1:0] AGE_FRESH = 2'd3;

  // What a lookup knows about its set, per way
  typedef struct packed {
    logic [WAYS-1:0] hit;
    logic [1:0]      hit_age;
    logic [WAYS-1:0] empty;
    logic [WAYS-1:0] candidate;
  } view_t;

  // Apply the last decision to a view taken before it
  function automatic view_t apply_last(
    input view_t      view,
    input logic       same_set,
    input logic       same_flow,
    input logic       insert,
    input logic       refresh,
    input logic       commit,
    input logic [1:0] way
  );
    logic [WAYS-1:0] touched;
    view_t           result;
    touched = same_set ? (WAYS'(1) << way) : '0;
    result = view;
    if (insert) begin
      result.empty = view.empty & ~touched;
      if (same_flow) begin
        result.hit = touched;
        result.hit_age = AGE_FRESH;
      end
    end
    if (refresh) begin
      if ((view.hit & touched) != '0) begin
        result.hit_age = AGE_FRESH;
      end
      result.candidate = view.candidate & ~touched;
    end
    if (commit) begin
      result.hit = view.hit & ~touched;
      result.empty = view.empty | touched;
    end
    return result;
  endfunction

  function automatic logic [1:0] lowest_way(input logic [WAYS-1:0] mask);
    logic [1:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (mask[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  // Way of the n-th set bit of mask, counting from way 0
  function automatic logic [1:0] nth_way(input logic [WAYS-1:0] mask, input logic [1:0] n);
    logic [1:0] way;
    logic [2:0] seen;
    way = '0;
    seen = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (mask[w]) begin
        if (seen == {1'b0, n}) begin
          way = 2'(w);
        end
        seen = seen + 3'd1;
      end
    end
    return way;
  endfunction

  // One age tick on a word of two entries: 3 to 2, 2 to 1, 1 and 0 stay
  function automatic logic [63:0] aged_word(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int lane = 0; lane < 2; lane++) begin
      result[ENTRY_BITS * lane + 1] = word[ENTRY_BITS * lane + 1] & word[ENTRY_BITS * lane];
      result[ENTRY_BITS * lane] = word[ENTRY_BITS * lane + 1] ^ word[ENTRY_BITS * lane];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- state

  // Pending-write buffer, a ring from head (oldest) to tail
  // A visible entry overrides its way in the RAM, with age 3, or with an empty way once cleared.
  // An entry that is not visible is a queued retirement, and only the port of its flow is kept.
  logic [PENDING_DEPTH-1:0]     entry_valid;
  logic [PENDING_DEPTH-1:0]     entry_visible;
  logic [PENDING_DEPTH-1:0]     entry_cleared;
  wire  [SET_BITS-1:0]          entry_set [PENDING_DEPTH];
  wire  [1:0]                   entry_way [PENDING_DEPTH];
  wire  [FLOW_BITS-1:0]         entry_flow [PENDING_DEPTH];
  logic [POINTER_BITS-1:0]      head;
  logic [POINTER_BITS-1:0]      tail;
  logic [POINTER_BITS:0]        count;

  // Engine and age pass
  logic                         engine_read_done;
  logic                         engine_written;
  logic [127:0]                 engine_word;
  logic                         age_due;
  logic                         age_write_due;
  logic [SET_BITS-1:0]          age_set;
  logic [31:0]                  age_timer;

  // Last decision, for the ops one and two behind
  logic                         last_insert;
  logic                         last_refresh;
  logic                         last_commit;
  logic [1:0]                   last_way;

  // Pipeline
  logic                         s2_lookup, s3_lookup, s4_lookup, s5_lookup;
  logic                         s2_age_read, s3_age_read, s4_age_read, s5_age_read;
  logic                         s2_engine_read, s3_engine_read, s4_engine_read, s5_engine_read;
  logic [SET_BITS-1:0]          s2_set, s3_set, s4_set, s5_set;
  logic [SIGNATURE_BITS-1:0]    s2_signature, s3_signature, s4_signature, s5_signature;
  logic [QUEUE_BITS-1:0]        s2_queue, s3_queue, s4_queue, s5_queue;
  logic [127:0]                 s3_word;
  view_t                        s4_view, s5_view;
  logic                         s4_same_set, s4_same_flow;
  logic                         s5_same_set, s5_same_flow;

  // ---------------------------------------------------------------- slot use and macro ports

  logic [SET_BITS-1:0]          head_set;
  logic [1:0]                   head_way;
  logic [FLOW_BITS-1:0]         head_flow;
  logic                         head_cleared;
  logic                         buffer_empty;
  logic                         slot_age_read;
  logic                         slot_age_write;
  logic                         slot_engine_read;
  logic                         slot_engine_write;
  logic [SET_BITS-1:0]          engine_set;

  assign head_set = entry_set[head];
  assign head_way = entry_way[head];
  assign head_flow = entry_flow[head];
  assign head_cleared = entry_cleared[head];
  assign buffer_empty = (count == '0);

  // An age-pass read needs an empty buffer, and its write takes the next slot
  assign slot_age_write = s1_slot & age_write_due;
  assign slot_engine_write = s1_slot & !age_write_due & engine_read_done;
  assign slot_engine_read = s1_slot & !age_write_due & !engine_read_done & !buffer_empty;
  assign slot_age_read = s1_slot & !age_write_due & buffer_empty & age_active;
  assign engine_set = (age_write_due || buffer_empty) ? age_set : head_set;

  logic [1:0]  macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data [2];
  logic [63:0] macro_read_data [2];

  always_comb begin
    macro_write = init_active | slot_age_write | slot_engine_write;
    macro_address = init_active ? init_index : (s1_slot ? engine_set : s1_set);
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = init_active | slot_age_read | slot_age_write
                      | ((slot_engine_read | slot_engine_write) & (head_way[1] == m[0]))
                      | (s1_valid & s1_classify);
      macro_write_data[m] = init_active ? '0 : engine_word[64 * m +: 64];
    end
  end

  // Ways 0 and 1 in macro 0, ways 2 and 3 in macro 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    cic_sram_1p_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (macro_enable[m]),
      .write_enable(macro_write),
      .address     (macro_address),
      .write_data  (macro_write_data[m]),
      .read_data   (macro_read_data[m])
    );
  end

  // ---------------------------------------------------------------- stages 2 and 3

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_lookup <= 1'b0;
      s3_lookup <= 1'b0;
      s2_age_read <= 1'b0;
      s3_age_read <= 1'b0;
      s2_engine_read <= 1'b0;
      s3_engine_read <= 1'b0;
    end else begin
      s2_lookup <= s1_valid & s1_classify;
      s3_lookup <= s2_lookup;
      s2_age_read <= slot_age_read;
      s3_age_read <= s2_age_read;
      s2_engine_read <= slot_engine_read;
      s3_engine_read <= s2_engine_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= macro_address;
    s2_signature <= s1_signature;
    s2_queue <= s1_queue;
    s3_set <= s2_set;
    s3_signature <= s2_signature;
    s3_queue <= s2_queue;
    s3_word <= {macro_read_data[1], macro_read_data[0]};
  end

  // ---------------------------------------------------------------- cycle 4: RAM and buffer

  // Entries that meet on one way are a cleared retirement and a later insert, so the live one wins
  logic [PENDING_DEPTH-1:0] entry_set_match;
  logic [PENDING_DEPTH-1:0] entry_flow_match;
  logic [WAYS-1:0]          way_override;
  logic [WAYS-1:0]          way_buffer_live;
  logic [WAYS-1:0]          way_buffer_hit;
  logic [WAYS-1:0]          way_hit;
  logic [WAYS-1:0]          way_empty;
  logic [WAYS-1:0]          way_candidate;
  logic [1:0]               way_hit_age;
  logic [ENTRY_BITS-1:0]    way_ram [WAYS];
  view_t                    view4;

  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      entry_set_match[i] = entry_visible[i] & (entry_set[i] == s3_set);
      entry_flow_match[i] = (entry_flow[i] == {s3_signature, s3_queue});
    end
    way_hit_age = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_override[w] = 1'b0;
      way_buffer_live[w] = 1'b0;
      way_buffer_hit[w] = 1'b0;
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (entry_set_match[i] && entry_way[i] == 2'(w)) begin
          way_override[w] = 1'b1;
          way_buffer_live[w] = way_buffer_live[w] | !entry_cleared[i];
          way_buffer_hit[w] = way_buffer_hit[w] | (!entry_cleared[i] & entry_flow_match[i]);
        end
      end
      way_ram[w] = s3_word[ENTRY_BITS * w +: ENTRY_BITS];
      if (way_override[w]) begin
        way_hit[w] = way_buffer_hit[w];
        way_empty[w] = !way_buffer_live[w];
      end else begin
        way_hit[w] = (way_ram[w][1:0] != AGE_EMPTY) && (way_ram[w][ENTRY_BITS-1:2] == {s3_signature, s3_queue});
        way_empty[w] = (way_ram[w][1:0] == AGE_EMPTY);
      end
      if (way_hit[w]) begin
        way_hit_age = way_hit_age | (way_override[w] ? AGE_FRESH : way_ram[w][1:0]);
      end
      // age-pass candidates come from the RAM alone, since a visible entry is never at age 1
      way_candidate[w] = s3_age_read && !way_override[w] && (way_ram[w][1:0] == AGE_EXPIRED)
                       && drained[way_ram[w][7:4]];
    end
  end

  assign view4 = {way_hit, way_hit_age, way_empty, way_candidate};

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_lookup <= 1'b0;
      s4_age_read <= 1'b0;
      s4_engine_read <= 1'b0;
    end else begin
      s4_lookup <= s3_lookup;
      s4_age_read <= s3_age_read;
      s4_engine_read <= s3_engine_read;
    end
  end

  always_ff @(posedge clk) begin
    s4_set <= s3_set;
    s4_signature <= s3_signature;
    s4_queue <= s3_queue;
    s4_view <= view4;
    s4_same_set <= (s3_set == s5_set);
    s4_same_flow <= (s3_set == s5_set) && ({s3_signature, s3_queue} == {s5_signature, s5_queue});
  end

  // The word read by an engine or age-pass bubble waits here for its write slot. It is aged as it is
  // taken, or gets the head entry one edge after the commit decision, so that the macros' write data
  // comes straight from flops.
  logic        engine_word_clk;
  logic        engine_merge;
  logic [31:0] head_entry;

  assign head_entry = head_cleared ? '0 : {head_flow, AGE_FRESH};

  cic_clock_gate u_engine_word_gate (
    .clk        (clk),
    .enable     (s3_age_read | s3_engine_read | engine_merge),
    .test_enable(scan_en),
    .gated_clk  (engine_word_clk)
  );

  always_ff @(posedge engine_word_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (engine_merge) begin
        if (head_way == {m[0], 1'b0}) begin
          engine_word[64 * m +: 32] <= head_entry;
        end
        if (head_way == {m[0], 1'b1}) begin
          engine_word[64 * m + 32 +: 32] <= head_entry;
        end
      end else if (s3_age_read) begin
        engine_word[64 * m +: 64] <= aged_word(s3_word[64 * m +: 64]);
      end else begin
        engine_word[64 * m +: 64] <= s3_word[64 * m +: 64];
      end
    end
  end

  // ---------------------------------------------------------------- cycle 5: decision two ahead

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_lookup <= 1'b0;
      s5_age_read <= 1'b0;
      s5_engine_read <= 1'b0;
    end else begin
      s5_lookup <= s4_lookup;
      s5_age_read <= s4_age_read;
      s5_engine_read <= s4_engine_read;
    end
  end

  always_ff @(posedge clk) begin
    s5_set <= s4_set;
    s5_signature <= s4_signature;
    s5_queue <= s4_queue;
    s5_view <= apply_last(s4_view, s4_same_set, s4_same_flow, last_insert, last_refresh, last_commit, last_way);
    s5_same_set <= (s4_set == s5_set);
    s5_same_flow <= (s4_set == s5_set) && ({s4_signature, s4_queue} == {s5_signature, s5_queue});
  end

  // ---------------------------------------------------------------- cycle 6: decision one ahead, then ours

  view_t                    view6;
  logic                     any_hit;
  logic                     expired;
  logic [1:0]               hit_way;
  logic                     any_free;
  logic [1:0]               new_way;
  logic                     admitted;
  logic                     room;
  logic [PENDING_DEPTH-1:0] retirement_match;
  logic                     convertible;
  logic                     do_insert;
  logic                     do_refresh;
  logic                     do_convert;
  logic                     do_append;
  logic                     refused;
  logic                     deferred;

  assign view6 = apply_last(s5_view, s5_same_set, s5_same_flow, last_insert, last_refresh, last_commit, last_way);
  assign any_hit = (view6.hit != '0);
  assign expired = any_hit && (view6.hit_age == AGE_EXPIRED);
  assign hit_way = lowest_way(s5_view.hit);
  assign any_free = (view6.empty != '0);
  assign new_way = any_hit ? hit_way : lowest_way(view6.empty);
  assign admitted = s5_congested && (s5_estimate > s5_share);
  assign room = !count[POINTER_BITS];

  // An expired hit on a queued retirement turns it into a refresh in place, without room. No other
  // entry can stand on the way of an expired hit, since a visible one would show age 3 or no entry.
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      retirement_match[i] = entry_valid[i] & (entry_set[i] == s5_set) & (entry_way[i] == hit_way);
    end
  end
  assign convertible = (retirement_match != '0);

  assign do_insert = s5_lookup && !any_hit && admitted && any_free && room;
  assign do_refresh = s5_lookup && expired && (convertible || room);
  assign do_convert = do_refresh && convertible;
  assign do_append = do_insert || (do_refresh && !convertible);
  assign refused = s5_lookup && !any_hit && admitted && !(any_free && room);
  assign deferred = s5_lookup && expired && !convertible && !room;

  // Retirement at the head, decided where the engine's read bubble stands among the descriptors
  logic head_pending;
  logic commit;
  logic drop;

  assign head_pending = !entry_visible[head];
  assign commit = s5_engine_read && head_pending && drained[head_flow[5:2]];
  assign drop = s5_engine_read && head_pending && !drained[head_flow[5:2]];

  // Retirements queued by an age-pass bubble, at most four, which always fit because the pass
  // reads a set only with the buffer empty and at most four decisions are in flight behind it
  logic [WAYS-1:0] retire_ways;
  logic [POINTER_BITS-1:0] retire_count;

  always_comb begin
    retire_ways = s5_age_read ? view6.candidate : '0;
    retire_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      retire_count = retire_count + POINTER_BITS'(retire_ways[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_isolated <= 1'b0;
      s6_marker <= 1'b0;
      s6_message <= 1'b0;
      event_insert <= 1'b0;
      event_refused <= 1'b0;
      event_deferred <= 1'b0;
      last_insert <= 1'b0;
      last_refresh <= 1'b0;
      last_commit <= 1'b0;
    end else begin
      s6_isolated <= s5_lookup && (any_hit || do_insert);
      s6_marker <= do_insert;
      s6_message <= do_insert || do_refresh;
      event_insert <= do_insert;
      event_refused <= refused;
      event_deferred <= deferred;
      last_insert <= do_insert;
      last_refresh <= do_refresh;
      last_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    last_way <= s5_engine_read ? head_way : new_way;
  end

  // ---------------------------------------------------------------- pending-write buffer

  logic                      pop;
  logic [POINTER_BITS:0]     allocated;
  logic [PENDING_DEPTH-1:0]  take_lookup;
  logic [PENDING_DEPTH-1:0]  take_retirement;
  logic [PENDING_DEPTH-1:0]  at_head;
  logic [PENDING_DEPTH-1:0]  entry_load;
  logic [1:0]                retire_way [PENDING_DEPTH];

  assign pop = drop | engine_written;
  assign allocated = s5_age_read ? {1'b0, retire_count} : {{POINTER_BITS{1'b0}}, do_append};

  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = POINTER_BITS'(i) - tail;
      retire_way[i] = nth_way(retire_ways, offset[1:0]);
      at_head[i] = (head == POINTER_BITS'(i));
      take_lookup[i] = do_append && tail == POINTER_BITS'(i);
      take_retirement[i] = offset < retire_count;
      // the free entry at the tail loads every lookup's data, and only a write makes it valid
      entry_load[i] = (!entry_valid[i] && tail == POINTER_BITS'(i) && s5_lookup) || take_retirement[i]
                    || (do_convert && retirement_match[i]);
    end
  end

  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [SET_BITS-1:0]  set_q;
    logic [1:0]           way_q;
    logic [FLOW_BITS-1:0] flow_q;

    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    // A conversion reloads the entry with the flow that hit it, which is the same flow
    always_ff @(posedge entry_clk) begin
      set_q <= s5_set;
      flow_q <= {s5_signature, s5_queue};
      if (s5_age_read) begin
        way_q <= retire_way[i];
        flow_q[5:2] <= engine_word[ENTRY_BITS * retire_way[i] + 4 +: 4];
      end else begin
        way_q <= new_way;
      end
    end

    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_flow[i] = flow_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_visible <= '0;
      entry_cleared <= '0;
    end else begin
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (take_lookup[i] || (do_convert && retirement_match[i])) begin
          entry_valid[i] <= 1'b1;
          entry_visible[i] <= 1'b1;
          entry_cleared[i] <= 1'b0;
        end else if (take_retirement[i]) begin
          entry_valid[i] <= 1'b1;
          entry_visible[i] <= 1'b0;
          entry_cleared[i] <= 1'b0;
        end else if (commit && at_head[i]) begin
          entry_visible[i] <= 1'b1;
          entry_cleared[i] <= 1'b1;
        end else if (pop && at_head[i]) begin
          entry_valid[i] <= 1'b0;
          entry_visible[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop);
      tail <= tail + allocated[POINTER_BITS-1:0];
      count <= count + allocated - (POINTER_BITS + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------- engine

  // The entry is written at the slot after its read and leaves one edge later. Slots are 64 cycles
  // apart, far more than the six edges from a read slot to the merge of its word.
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_read_done <= 1'b0;
      engine_written <= 1'b0;
      engine_merge <= 1'b0;
      event_retired <= 1'b0;
    end else begin
      engine_merge <= s5_engine_read;
      if (slot_engine_read) begin
        engine_read_done <= 1'b1;
      end else if (drop || slot_engine_write) begin
        engine_read_done <= 1'b0;
      end
      engine_written <= slot_engine_write;
      event_retired <= slot_engine_write && head_cleared;
    end
  end

  // ---------------------------------------------------------------- age pass

  logic age_period_end;

  assign age_period_end = ({1'b0, age_timer} + 33'd1) >= {1'b0, age_period};

  always_ff @(posedge clk) begin
    if (reset || age_period == '0) begin
      age_timer <= '0;
    end else if (age_period_end) begin
      age_timer <= '0;
    end else begin
      age_timer <= age_timer + 32'd1;
    end
  end

  logic age_start;

  assign age_start = !age_active && age_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_due <= 1'b0;
      age_active <= 1'b0;
      age_write_due <= 1'b0;
      age_set <= '0;
    end else begin
      if (age_period == '0) begin
        age_due <= 1'b0;
      end else if (age_period_end) begin
        age_due <= 1'b1;
      end else if (age_start) begin
        age_due <= 1'b0;
      end
      // age_set wraps to 0 at the end of each pass
      if (age_start) begin
        age_active <= 1'b1;
      end else if (slot_age_write) begin
        age_set <= age_set + 8'd1;
        if (age_set == 8'(SETS - 1)) begin
          age_active <= 1'b0;
        end
      end
      if (slot_age_read) begin
        age_write_due <= 1'b1;
      end else if (slot_age_write) begin
        age_write_due <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- status

  assign work_waiting = !buffer_empty || age_active;
  assign pending_count = count;

endmodule
