// Reference model of the classifier, stepped by the testbench at every core clock edge
package cic_model_pkg;

  import cic_hash_pkg::*;

  // Register map
  localparam bit [11:0] REG_CTRL            = 12'h000;
  localparam bit [11:0] REG_CONGEST_DEPTH   = 12'h001;
  localparam bit [11:0] REG_GRADIENT_MIN    = 12'h002;
  localparam bit [11:0] REG_XOFF_DEPTH      = 12'h003;
  localparam bit [11:0] REG_XON_DEPTH       = 12'h004;
  localparam bit [11:0] REG_SWEEP_PERIOD    = 12'h005;
  localparam bit [11:0] REG_AGE_PERIOD      = 12'h006;
  localparam bit [11:0] REG_RETIRE_DELAY    = 12'h007;
  localparam bit [11:0] REG_STATUS          = 12'h010;
  localparam bit [11:0] REG_PAUSE           = 12'h011;
  localparam bit [11:0] REG_DESCRIPTORS     = 12'h020;
  localparam bit [11:0] REG_ISOLATED        = 12'h021;
  localparam bit [11:0] REG_INSERTED        = 12'h022;
  localparam bit [11:0] REG_REFUSED         = 12'h023;
  localparam bit [11:0] REG_MESSAGES        = 12'h024;
  localparam bit [11:0] REG_MSG_DROPPED     = 12'h025;
  localparam bit [11:0] REG_DEFERRED        = 12'h026;
  localparam bit [11:0] REG_RETIRED         = 12'h027;
  localparam bit [11:0] REG_DEPTH_UPDATES   = 12'h028;
  localparam bit [11:0] REG_DEPTH_MALFORMED = 12'h029;

  localparam int COUNTERS = 10;

  // Status counter indices, in register order from DESCRIPTORS
  localparam int CNT_DESCRIPTORS = 0;
  localparam int CNT_ISOLATED    = 1;
  localparam int CNT_INSERTED    = 2;
  localparam int CNT_REFUSED     = 3;
  localparam int CNT_MESSAGES    = 4;
  localparam int CNT_MSG_DROPPED = 5;
  localparam int CNT_DEFERRED    = 6;
  localparam int CNT_RETIRED     = 7;
  localparam int CNT_UPDATES     = 8;
  localparam int CNT_MALFORMED   = 9;

  // Reset values and writable bits
  localparam bit [31:0] CTRL_RESET  = 32'h0000_3236;
  localparam bit [31:0] CTRL_MASK   = 32'h0000_F777;

  // Longest pass, in cycles, that still lets the next pass follow at once
  localparam longint SWEEP_CONTINUOUS = 128 * 64;
  localparam longint AGE_CONTINUOUS   = 512 * 64;

  // Edges relative to a maintenance slot where the outcome is not fixed by the specification
  localparam int RELEASE_AFTER   = 2;    // a written entry may still count this long after its slot
  localparam int RELEASE_BEFORE  = 3;    // and may stop counting this early for lookups that read before its write
  localparam int AVAILABLE_SURE  = 10;   // an entry decided this early before a slot is certainly served by it
  localparam int AVAILABLE_NEVER = 3;

  localparam int ACT_PASS     = 0;
  localparam int ACT_HIT      = 1;
  localparam int ACT_REFRESH  = 2;
  localparam int ACT_CONVERT  = 3;
  localparam int ACT_DEFERRED = 4;
  localparam int ACT_INSERT   = 5;
  localparam int ACT_REFUSED  = 6;

  localparam int KIND_INSERT  = 0;
  localparam int KIND_REFRESH = 1;
  localparam int KIND_RETIRE  = 2;

  localparam int PASS_IDLE   = 0;
  localparam int PASS_MAYBE  = 1;
  localparam int PASS_ACTIVE = 2;

  localparam int PHASE_UNKNOWN = 0;   // no reset seen yet
  localparam int PHASE_FALLING = 1;   // rst_n low, reset not yet certainly acting
  localparam int PHASE_RESET   = 2;
  localparam int PHASE_INIT    = 3;
  localparam int PHASE_RUN     = 4;

  typedef struct packed {
    bit [23:0] signature;
    bit [5:0]  queue;
    bit [1:0]  age;
  } entry_t;

  typedef struct packed {
    bit        enable;
    bit [1:0]  iso_class;
    bit [2:0]  unit_shift;
    bit [2:0]  share_shift;
    bit [3:0]  filter_shift;
    bit [23:0] congest_depth;
    bit [15:0] gradient_min;
    bit [23:0] xoff_depth;
    bit [23:0] xon_depth;
    bit [31:0] sweep_period;
    bit [31:0] age_period;
    bit [15:0] retire_delay;
  } config_t;

  // What the bench sees at one core edge: inputs as the edge samples them, outputs as they stood before it
  typedef struct packed {
    bit         rst_n;
    bit         desc_in_valid;
    bit         desc_in_ready;
    bit [175:0] desc_in_data;
    bit         depth_valid;
    bit         depth_ready;
    bit [63:0]  depth_data;
    bit         desc_out_valid;
    bit [183:0] desc_out_data;
    bit         cim_valid;
    bit         cim_ready;
    bit [143:0] cim_data;
    bit [15:0]  pause_xoff;
  } observation_t;

  typedef struct {
    longint     accepted;
    bit [175:0] data;
    bit [23:0]  signature;
    bit [7:0]   set;
    bit [5:0]   queue;
    bit [9:0]   row_index [5];
    bit         classify;
    bit [1:0]   iso_class;
    bit [15:0]  increment;
    bit [15:0]  estimate;
    bit         congested;
    bit [15:0]  share;
  } descriptor_t;

  typedef struct {
    bit isolated;
    bit marker;
    bit message;
    int action;
    int way;
  } outcome_t;

  typedef struct {
    int        id;
    int        kind;
    bit [7:0]  set;
    bit [1:0]  way;
    entry_t    value;
    longint    created;
    bit        read_done;
    longint    read_slot;
    bit        written;
    longint    write_slot;
    int        shift;          // slots by which another reading could have served it earlier
    int        late;           // slots by which an age pass that the model cannot place could have delayed it
  } pending_t;

  typedef struct {
    longint   slot;
    bit       retire;
    bit [7:0] set;
    bit [1:0] way;
    entry_t   previous;
    entry_t   updated;
    int       pending_id;
  } effect_t;

  typedef struct {
    longint   edge_number;
    bit [3:0] port;
    bit       clears;
  } port_event_t;

  typedef struct {
    longint     accepted;
    bit [63:0]  data;
  } update_t;

  typedef struct {
    longint edge_number;
    bit     slot;
    int     sweep_state;
    int     age_state;
  } window_t;

  // Hashes
  function automatic bit [9:0] row_index(bit [127:0] key, int row);
    bit [9:0] index;
    for (int b = 0; b < 10; b++) index[b] = ^(key & row_mask(row, b));
    return index;
  endfunction

  function automatic bit [23:0] signature_of(bit [127:0] key);
    bit [23:0] value;
    for (int b = 0; b < 24; b++) value[b] = ^(key & signature_mask(b));
    return value;
  endfunction

  function automatic bit [7:0] set_of(bit [127:0] key);
    bit [7:0] value;
    for (int b = 0; b < 8; b++) value[b] = ^(key & set_mask(b));
    return value;
  endfunction

  function automatic config_t config_reset();
    config_t c;
    c.enable        = CTRL_RESET[0];
    c.iso_class     = CTRL_RESET[2:1];
    c.unit_shift    = CTRL_RESET[6:4];
    c.share_shift   = CTRL_RESET[10:8];
    c.filter_shift  = CTRL_RESET[15:12];
    c.congest_depth = 24'h004000;
    c.gradient_min  = 16'h0000;
    c.xoff_depth    = 24'h010000;
    c.xon_depth     = 24'h008000;
    c.sweep_period  = 32'h0010_0000;
    c.age_period    = 32'h0002_0000;
    c.retire_delay  = 16'h0400;
    return c;
  endfunction

  function automatic bit [31:0] config_register(config_t c, bit [11:0] address);
    case (address)
      REG_CTRL:          return {16'd0, c.filter_shift, 1'b0, c.share_shift, 1'b0, c.unit_shift, 1'b0, c.iso_class, c.enable};
      REG_CONGEST_DEPTH: return {8'd0, c.congest_depth};
      REG_GRADIENT_MIN:  return {16'd0, c.gradient_min};
      REG_XOFF_DEPTH:    return {8'd0, c.xoff_depth};
      REG_XON_DEPTH:     return {8'd0, c.xon_depth};
      REG_SWEEP_PERIOD:  return c.sweep_period;
      REG_AGE_PERIOD:    return c.age_period;
      REG_RETIRE_DELAY:  return {16'd0, c.retire_delay};
      default:           return 32'd0;
    endcase
  endfunction

  function automatic bit is_config(bit [11:0] address);
    return address <= REG_RETIRE_DELAY;
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    return address <= REG_RETIRE_DELAY || address == REG_STATUS || address == REG_PAUSE
           || (address >= REG_DESCRIPTORS && address <= REG_DEPTH_MALFORMED);
  endfunction

  // Queue state arithmetic of one depth update
  function automatic bit signed [15:0] saturate16(longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return value[15:0];
  endfunction

  class cic_model;

    int        rows;
    config_t   config_now;
    int        phase;
    longint    edge_count;
    longint    fall_edge;
    longint    rise_edge;
    longint    ready_edge;     // first edge at which the ready outputs were high after initialisation
    bit        ready_seen_high;  // either ready output high at the edge before
    bit        reset_seen_acting;
    bit        strict_timing;  // an outcome that the specification leaves open is a bench error
    bit        trace;

    // Sketch
    bit [15:0] sketch [5][1024];
    int        sweep_state;
    int        sweep_step;
    longint    sweep_earliest;   // no pass can start before this edge
    longint    age_earliest;

    // Queue state as descriptors see it
    bit [23:0]        depth_now [64];
    bit [23:0]        depth_last [64];
    bit signed [15:0] gradient [64];
    bit               congested [64];
    bit [15:0]        share [64];
    bit [15:0]        pause;

    // Flow table as lookups see it, and the pending-write buffer
    entry_t    table_view [256][4];
    pending_t  buffer [$];
    pending_t  written [$];
    effect_t   effects [$];
    int        next_pending_id;
    bit        engine_read_done;
    int        age_state;
    int        age_set;
    bit        age_read_done;
    bit        age_position_uncertain;
    bit        engine_uncertain;
    bit        engine_late;
    longint    age_visits [256];
    longint    born [256][4];

    // Retirement bookkeeping per port
    bit        drained [16];
    longint    last_departure [16];      // edge at which the latest isolated departure cleared drained
    longint    previous_departure [16];
    port_event_t port_events [$];

    // Message queue
    bit [143:0] messages [$];
    bit         pop_pending;
    bit         pop_seen;

    // Streams that the model works through a few edges behind the bench
    descriptor_t accepted_queue [$];
    descriptor_t sketch_queue [$];
    update_t     update_queue [$];
    longint      slot_queue [$];
    longint      slot_history [$];
    window_t     window_queue [$];

    // Status counters, now and over the last edges
    longint    counters [COUNTERS];
    longint    counter_history [64][COUNTERS];

    // Results for the bench
    string     errors [$];
    string     notes [$];
    longint    descriptors_checked;
    longint    messages_checked;
    longint    outcome_count [7];
    longint    ambiguous_count;

    function new(int sketch_rows);
      rows = sketch_rows;
      strict_timing = 1;
      trace = 0;
      fall_edge = -1;
      rise_edge = -1;
      ready_edge = 0;
      phase = PHASE_UNKNOWN;
      edge_count = 0;
      descriptors_checked = 0;
      messages_checked = 0;
      ambiguous_count = 0;
      foreach (outcome_count[i]) outcome_count[i] = 0;
      clear_state();
    endfunction

    function void error(string text);
      errors.push_back($sformatf("edge %0d: %s", edge_count, text));
    endfunction

    // Everything that a core reset clears
    function void clear_state();
      config_now = config_reset();
      foreach (sketch[r, i]) sketch[r][i] = 0;
      sweep_state = PASS_MAYBE;
      sweep_step = 0;
      sweep_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      age_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (depth_now[q]) begin
        depth_now[q] = 0;
        depth_last[q] = 0;
        gradient[q] = 0;
        congested[q] = 0;
        share[q] = 0;
      end
      pause = 0;
      foreach (table_view[s, w]) table_view[s][w] = '0;
      buffer.delete();
      written.delete();
      effects.delete();
      next_pending_id = 0;
      engine_read_done = 0;
      age_state = PASS_MAYBE;
      age_set = 0;
      age_read_done = 0;
      age_position_uncertain = 0;
      engine_uncertain = 0;
      engine_late = 0;
      foreach (age_visits[i]) age_visits[i] = 0;
      foreach (born[i, w]) born[i][w] = 0;
      foreach (drained[p]) begin
        drained[p] = 1;
        last_departure[p] = -1000000;
        previous_departure[p] = -1000000;
      end
      port_events.delete();
      messages.delete();
      pop_pending = 0;
      accepted_queue.delete();
      sketch_queue.delete();
      update_queue.delete();
      slot_queue.delete();
      slot_history.delete();
      window_queue.delete();
      foreach (counters[i]) counters[i] = 0;
      foreach (counter_history[t, i]) counter_history[t][i] = 0;
    endfunction

    // ------------------------------------------------------------------ register side
    function void write_register(bit [11:0] address, bit [31:0] data);
      config_t previous = config_now;
      case (address)
        REG_CTRL: begin
          config_now.enable       = data[0];
          config_now.iso_class    = data[2:1];
          config_now.unit_shift   = data[6:4];
          config_now.share_shift  = data[10:8];
          config_now.filter_shift = data[15:12];
        end
        REG_CONGEST_DEPTH: config_now.congest_depth = data[23:0];
        REG_GRADIENT_MIN:  config_now.gradient_min  = data[15:0];
        REG_XOFF_DEPTH:    config_now.xoff_depth    = data[23:0];
        REG_XON_DEPTH:     config_now.xon_depth     = data[23:0];
        REG_SWEEP_PERIOD: begin
          config_now.sweep_period = data;
          if (data != 0 && sweep_earliest > edge_count) sweep_earliest = edge_count;
          if (sweep_state == PASS_IDLE && data != 0) sweep_state = PASS_MAYBE;
        end
        REG_AGE_PERIOD: begin
          config_now.age_period = data;
          if (data != 0 && age_earliest > edge_count) age_earliest = edge_count;
          if (age_state == PASS_IDLE && data != 0) age_state = PASS_MAYBE;
        end
        REG_RETIRE_DELAY:  config_now.retire_delay  = data[15:0];
        default: ;
      endcase
    endfunction

    function bit [31:0] config_value(bit [11:0] address);
      return config_register(config_now, address);
    endfunction

    function longint counter_now(int index);
      return counters[index];
    endfunction

    // Counter value some edges ago (at most 63)
    function longint counter_before(int index, int edges_ago);
      return counter_history[(edge_count - edges_ago) & 63][index];
    endfunction

    function int messages_queued();
      return messages.size();
    endfunction

    function bit maintenance_idle();
      return sweep_state == PASS_IDLE && age_state == PASS_IDLE && buffer.size() == 0 && written.size() == 0;
    endfunction

    // Filtered gradient that an update of queue q to depth d would leave
    function bit signed [15:0] gradient_after(bit [5:0] q, bit [23:0] d);
      longint raw = (longint'(d) - longint'(depth_last[q])) >>> 1;
      bit signed [15:0] raw16 = saturate16(raw);
      return saturate16(longint'(gradient[q]) + ((longint'(raw16) - longint'(gradient[q])) >>> config_now.filter_shift));
    endfunction

    function bit [15:0] estimate_of(bit [127:0] key);
      bit [15:0] estimate = 16'hFFFF;
      for (int r = 0; r < rows; r++) begin
        bit [9:0] index = row_index(key, r);
        if (sketch[r][index] < estimate) estimate = sketch[r][index];
      end
      return estimate;
    endfunction

    // Age of the flow's entry as lookups see it now, 0 when it has none
    function int age_of(bit [127:0] key, bit [5:0] queue);
      bit [23:0] signature = signature_of(key);
      bit [7:0]  set = set_of(key);
      for (int w = 0; w < 4; w++)
        if (table_view[set][w].age != 0 && table_view[set][w].signature == signature && table_view[set][w].queue == queue)
          return table_view[set][w].age;
      return 0;
    endfunction

    function int live_ways(bit [7:0] set);
      int count = 0;
      for (int w = 0; w < 4; w++) if (table_view[set][w].age != 0) count++;
      return count;
    endfunction

    function bit retirement_queued(bit [7:0] set);
      foreach (buffer[i]) if (buffer[i].kind == KIND_RETIRE && buffer[i].set == set) return 1;
      return 0;
    endfunction

    function int pending_count();
      return buffer.size();
    endfunction

    function bit running();
      return phase == PHASE_RUN;
    endfunction

    // Phase of an acceptance edge within the 64-cycle slot frame; a slot has phase 63
    function int frame_phase(longint edge_number);
      if (phase != PHASE_RUN) return -1;
      return int'((edge_number - ready_edge) % 64);
    endfunction

    // ------------------------------------------------------------------ one core edge
    function void step(observation_t o);
      edge_count++;

      // reset tracking: the reset acts within five edges of the first edge that sees rst_n low
      if (!o.rst_n) begin
        case (phase)
          PHASE_RUN: begin
            phase = PHASE_FALLING;
            fall_edge = edge_count;
            ready_seen_high = 1;
            reset_seen_acting = 0;
          end
          PHASE_UNKNOWN: if (fall_edge < 0) fall_edge = edge_count;
          PHASE_INIT: begin
            phase = PHASE_RESET;
            rise_edge = -1;
            clear_state();
          end
          default: ;
        endcase
      end
      if (phase == PHASE_UNKNOWN && fall_edge < 0) begin
        record_history();
        return;
      end
      if ((phase == PHASE_FALLING || phase == PHASE_UNKNOWN) && edge_count >= fall_edge + 5) begin
        phase = PHASE_RESET;
        fall_edge = -1;
        rise_edge = -1;
        clear_state();
      end
      if (phase == PHASE_RESET && o.rst_n) begin
        phase = PHASE_INIT;
        rise_edge = edge_count;
      end

      case (phase)
        PHASE_UNKNOWN, PHASE_FALLING: step_falling(o);
        PHASE_RESET, PHASE_INIT:      step_reset(o);
        PHASE_RUN:                    step_run(o);
        default: ;
      endcase
      record_history();
    endfunction

    function void record_history();
      foreach (counters[i]) counter_history[edge_count & 63][i] = counters[i];
    endfunction

    // rst_n has fallen; the reset acts within five edges, until then the outputs may still be valid
    function void step_falling(observation_t o);
      bit cleared;
      // an output that the reset clears shows the edge at which it acts; ready must have fallen an edge before
      cleared = (pause != 0 && o.pause_xoff == 0) || (messages.size() > int'(pop_pending) && !o.cim_valid)
                || (accepted_queue.size() > 0 && accepted_queue[0].accepted == edge_count - 8 && !o.desc_out_valid);
      if (phase == PHASE_FALLING && cleared && !reset_seen_acting) begin
        reset_seen_acting = 1;
        if (ready_seen_high) error("the core reset acted at an edge at which desc_in_ready or depth_ready was still high");
      end
      ready_seen_high = o.desc_in_ready || o.depth_ready;
      if (edge_count >= fall_edge + 4 && (o.desc_in_ready || o.depth_ready))
        error($sformatf("ready outputs still high %0d edges after rst_n fell (desc_in_ready %0b, depth_ready %0b)",
                        edge_count - fall_edge + 1, o.desc_in_ready, o.depth_ready));
      if (phase == PHASE_FALLING) begin
        // descriptors and updates accepted now are discarded, so the model drops them
        work_streams(o, 1);
      end
    endfunction

    function void step_reset(observation_t o);
      if (o.desc_out_valid) error("desc_out_valid high while the core is in reset or initialising");
      if (o.cim_valid) error("cim_valid high while the core is in reset or initialising");
      if (o.pause_xoff != 0) error($sformatf("pause_xoff = %h while the core is in reset or initialising", o.pause_xoff));
      if (phase == PHASE_RESET) begin
        if (o.desc_in_ready || o.depth_ready) error("ready outputs high while rst_n is low");
        return;
      end
      if (o.desc_in_ready != o.depth_ready)
        error($sformatf("desc_in_ready %0b and depth_ready %0b differ at the end of initialisation", o.desc_in_ready, o.depth_ready));
      if (o.desc_in_ready || o.depth_ready) begin
        if (edge_count < rise_edge + 256)
          error($sformatf("ready rose %0d edges after rst_n rose, before a 256-cycle initialisation could end", edge_count - rise_edge));
        phase = PHASE_RUN;
        ready_edge = edge_count;
        rise_edge = -1;
        if (config_now.sweep_period != 0) sweep_earliest = edge_count + config_now.sweep_period - 300;
        if (config_now.age_period != 0) age_earliest = edge_count + config_now.age_period - 300;
        step_run(o);
      end else if (edge_count > rise_edge + 300) begin
        error($sformatf("ready still low %0d edges after rst_n rose", edge_count - rise_edge));
        rise_edge = edge_count;
      end
    endfunction

    // ------------------------------------------------------------------ normal operation
    function void step_run(observation_t o);
      int  frame;
      bit  slot;
      frame = frame_phase(edge_count);
      if (!o.depth_ready) error("depth_ready low after initialisation");
      slot = 0;
      if (!o.desc_in_ready) begin
        if (frame != 63) error($sformatf("desc_in_ready low at frame position %0d; slots are only at position 63", frame));
        else slot = 1;
      end
      if (frame == 63) window_queue.push_back('{edge_count, slot, 0, 0});
      if (slot) begin
        slot_queue.push_back(edge_count);
        slot_history.push_back(edge_count);
        if (slot_history.size() > 16) void'(slot_history.pop_front());
      end
      work_streams(o, 0);
    endfunction

    // The descriptor, update, slot and message streams; discard drops what is accepted while rst_n falls
    function void work_streams(observation_t o, bit discard);
      longint now = edge_count;

      // pause as it stood before this edge, then updates accepted four edges ago
      if (pause != o.pause_xoff && !(phase == PHASE_FALLING && o.pause_xoff == 0))
        error($sformatf("pause_xoff = %h, expected %h", o.pause_xoff, pause));
      while (update_queue.size() > 0 && update_queue[0].accepted <= now - 4)
        apply_update(update_queue.pop_front());

      // handshakes at this edge
      if (o.desc_in_valid && o.desc_in_ready && !discard) accept_descriptor(o.desc_in_data);
      if (o.depth_valid && o.depth_ready && !discard) begin
        update_queue.push_back('{now, o.depth_data});
        if (o.depth_data[63:30] != 0) counters[CNT_MALFORMED]++;
        else counters[CNT_UPDATES]++;
      end

      // sketch and slots, three edges behind; a frame end without a slot shows that nothing was waiting
      foreach (window_queue[i]) begin
        if (window_queue[i].edge_number == now - 3) begin
          window_queue[i].sweep_state = (sweep_state == PASS_MAYBE && now - 3 < sweep_earliest) ? PASS_IDLE : sweep_state;
          window_queue[i].age_state = (age_state == PASS_MAYBE && now - 3 < age_earliest) ? PASS_IDLE : age_state;
          if (!window_queue[i].slot && sweep_state == PASS_MAYBE && config_now.sweep_period == 0) sweep_state = PASS_IDLE;
          if (!window_queue[i].slot && age_state == PASS_MAYBE && config_now.age_period == 0) age_state = PASS_IDLE;
        end
      end
      while (slot_queue.size() > 0 && slot_queue[0] <= now - 3) process_slot(slot_queue.pop_front());
      while (sketch_queue.size() > 0 && sketch_queue[0].accepted <= now - 3) sketch_descriptor();

      // windows whose ready value can now be judged
      while (window_queue.size() > 0 && window_queue[0].edge_number <= now - 9) judge_window(window_queue.pop_front());

      // descriptor eight edges back, with its message pushed at the edge before this one
      decide_and_check(o);
    endfunction

    function void accept_descriptor(bit [175:0] data);
      descriptor_t d;
      bit [13:0] length;
      d.accepted  = edge_count;
      d.data      = data;
      d.signature = signature_of(data[127:0]);
      d.set       = set_of(data[127:0]);
      d.queue     = data[149:144];
      for (int r = 0; r < 5; r++) d.row_index[r] = r < rows ? row_index(data[127:0], r) : 10'd0;
      d.classify  = config_now.enable && data[145:144] != config_now.iso_class;
      d.iso_class = config_now.iso_class;
      length      = data[163:150];
      d.increment = 16'((32'(length) + (32'd1 << config_now.unit_shift) - 1) >> config_now.unit_shift);
      d.estimate  = 0;
      d.congested = congested[d.queue];
      d.share     = share[d.queue];
      sketch_queue.push_back(d);
      counters[CNT_DESCRIPTORS]++;
    endfunction

    function void sketch_descriptor();
      descriptor_t d = sketch_queue.pop_front();
      bit [15:0] estimate = 16'hFFFF;
      for (int r = 0; r < rows; r++) begin
        int unsigned sum = sketch[r][d.row_index[r]] + d.increment;
        sketch[r][d.row_index[r]] = sum > 65535 ? 16'hFFFF : sum[15:0];
        if (sketch[r][d.row_index[r]] < estimate) estimate = sketch[r][d.row_index[r]];
      end
      d.estimate = estimate;
      accepted_queue.push_back(d);
    endfunction

    function void apply_update(update_t u);
      bit [23:0]  d = u.data[23:0];
      bit [5:0]   q = u.data[29:24];
      longint     raw, filtered;
      bit signed [15:0] raw16;
      int         shift;
      if (u.data[63:30] != 0) return;
      raw = (longint'(d) - longint'(depth_last[q])) >>> 1;
      raw16 = saturate16(raw);
      filtered = longint'(gradient[q]) + ((longint'(raw16) - longint'(gradient[q])) >>> config_now.filter_shift);
      gradient[q] = saturate16(filtered);
      depth_last[q] = depth_now[q];
      depth_now[q] = d;
      congested[q] = d > config_now.congest_depth && $signed(gradient[q]) > $signed(config_now.gradient_min);
      shift = config_now.unit_shift + config_now.share_shift;
      share[q] = (d >> shift) > 65535 ? 16'hFFFF : 16'(d >> shift);
      if (q[1:0] == config_now.iso_class) begin
        if (d > config_now.xoff_depth) pause[q[5:2]] = 1;
        else if (d < config_now.xon_depth) pause[q[5:2]] = 0;
        if (d == 0) depth_zero(q[5:2], u.accepted);
      end
    endfunction

    // A depth-0 update accepted at u sets drained at u + 1 when RETIRE_DELAY has passed since the last departure
    function void depth_zero(bit [3:0] port, longint accepted);
      longint last = last_departure[port] <= accepted ? last_departure[port] : previous_departure[port];
      if (last_departure[port] > accepted) return;
      if (accepted - last >= config_now.retire_delay) begin
        if (!drained[port]) port_events.push_back('{accepted + 1, port, 0});
        drained[port] = 1;
      end
    endfunction

    function void note_ambiguous(string text);
      ambiguous_count++;
      if (strict_timing) error({"stimulus in a window that the specification leaves open: ", text});
      else if (notes.size() < 20) notes.push_back(text);
    endfunction

    // ------------------------------------------------------------------ maintenance slots
    function bit entry_waiting(longint edge_number, bit sure);
      foreach (buffer[i])
        if (buffer[i].created <= edge_number - (sure ? AVAILABLE_SURE : 6)) return 1;
      return 0;
    endfunction

    function void process_slot(longint slot);
      bit buffer_sure, buffer_possible;
      buffer_sure = entry_waiting(slot, 1) || engine_read_done;
      buffer_possible = entry_waiting(slot, 0) || engine_read_done;

      // a slot that other work explains hides the start of a sweep pass, which the sketch needs
      if (sweep_state == PASS_MAYBE && config_now.sweep_period != 0 && slot >= sweep_earliest && (buffer_possible || age_state == PASS_ACTIVE))
        note_ambiguous("a sweep pass may have started at a slot that other maintenance work explains");

      // a slot that nothing known explains starts a pass that may have begun
      if (!buffer_possible && sweep_state != PASS_ACTIVE && age_state != PASS_ACTIVE) begin
        if (sweep_state == PASS_MAYBE && age_state != PASS_MAYBE && config_now.sweep_period != 0) begin
          sweep_state = PASS_ACTIVE;
          sweep_step = 0;
        end else if (age_state == PASS_MAYBE && sweep_state != PASS_MAYBE && config_now.age_period != 0) begin
          age_state = PASS_ACTIVE;
          age_set = 0;
          age_read_done = 0;
        end
      end

      // sweep step, ordered between the descriptors before and after the slot
      if (sweep_state == PASS_ACTIVE) begin
        for (int r = 0; r < rows; r++)
          for (int j = 0; j < 8; j++) sketch[r][sweep_step * 8 + j] = sketch[r][sweep_step * 8 + j] >> 1;
        sweep_step++;
        if (sweep_step == 128) begin
          sweep_step = 0;
          if (config_now.sweep_period == 0) sweep_state = PASS_IDLE;
          else if (config_now.sweep_period > SWEEP_CONTINUOUS / 2) sweep_state = PASS_MAYBE;
        end
      end

      table_slot(slot);
    endfunction

    // One table operation a slot: the age write owed by the last age read, an entry's write, an entry's read, an age read
    function void table_slot(longint slot);
      bit available;
      bit ambiguous;
      if (trace)
        $display("model %0d: slot %0d buffer %0d head created %0d read_done %0b age %0d set %0d read %0b sweep %0d step %0d",
                 edge_count, slot, buffer.size(), buffer.size() > 0 ? buffer[0].created : -1, engine_read_done,
                 age_state, age_set, age_read_done, sweep_state, sweep_step);
      if (age_read_done) begin
        age_write(slot);
        return;
      end
      if (engine_read_done) begin
        engine_write(slot);
        return;
      end
      available = buffer.size() > 0 && buffer[0].created <= slot - AVAILABLE_SURE;
      ambiguous = buffer.size() > 0 && buffer[0].created > slot - AVAILABLE_SURE && buffer[0].created <= slot - AVAILABLE_NEVER;

      // a slot that only this entry can explain shows that it was waiting
      if (ambiguous && sweep_state != PASS_ACTIVE && sweep_state != PASS_MAYBE && age_state == PASS_IDLE) begin
        available = 1;
        ambiguous = 0;
      end
      if (ambiguous) begin
        engine_uncertain = 1;
        if (age_state != PASS_IDLE) age_position_uncertain = 1;
      end
      // an age pass that the model cannot place may hold the engine back by one set
      if (available && age_state == PASS_MAYBE) engine_late = 1;
      if (available) engine_read(slot);
      else if (age_state == PASS_ACTIVE) age_read(slot);
    endfunction

    // A retirement takes effect at its read if drained is still set, else it is dropped without a write
    function void engine_read(longint slot);
      pending_t e;
      bit [3:0] port;
      buffer[0].read_done = 1;
      buffer[0].read_slot = slot;
      if (engine_uncertain) buffer[0].shift = (age_state != PASS_IDLE) ? 2 : 1;
      if (engine_late) buffer[0].late = 1;
      engine_read_done = 1;
      if (buffer[0].kind != KIND_RETIRE) return;
      e = buffer[0];
      port = e.value.queue[5:2];
      if (drained_unsettled(port, slot, e.value)) note_ambiguous($sformatf("drained flag of port %0d changes at the retirement read of set %0d", port, e.set));
      if (drained[port]) begin
        effects.push_back('{slot, 1, e.set, e.way, table_view[e.set][e.way], entry_t'('0), e.id});
        table_view[e.set][e.way] = '0;
        return;
      end
      foreach (accepted_queue[i])
        if (accepted_queue[i].accepted < slot && accepted_queue[i].set == e.set)
          note_ambiguous($sformatf("lookup of set %0d just ahead of a dropped retirement", e.set));
      void'(buffer.pop_front());
      engine_read_done = 0;
      e.written = 1;
      e.write_slot = slot;
      written.push_back(e);
      engine_done();
    endfunction

    // RETIRED counts retirements when they are written
    function void engine_write(longint slot);
      pending_t e = buffer.pop_front();
      engine_read_done = 0;
      if (e.kind == KIND_RETIRE) counters[CNT_RETIRED]++;
      e.written = 1;
      e.write_slot = slot;
      written.push_back(e);
      engine_done();
    endfunction

    function void engine_done();
      if (buffer.size() == 0) begin
        engine_uncertain = 0;
        engine_late = 0;
      end
    endfunction

    function void age_read(longint slot);
      age_read_done = 1;
      for (int w = 0; w < 4; w++) begin
        entry_t e = table_view[age_set][w];
        bit [3:0] port = e.queue[5:2];
        if (e.age != 1) continue;
        if (pending_for(age_set[7:0], w[1:0]) >= 0) begin
          if (drained[port]) note_ambiguous($sformatf("age read of set %0d with a write of way %0d still pending", age_set, w));
          continue;
        end
        if (drained_unsettled(port, slot, e)) note_ambiguous($sformatf("drained flag of port %0d changes at the age read of set %0d", port, age_set));
        if (!drained[port]) continue;
        if (age_position_uncertain) note_ambiguous("retirement queued while the age pass position is uncertain");
        buffer.push_back('{next_pending_id, KIND_RETIRE, age_set[7:0], w[1:0], e, slot, 0, 0, 0, 0, 0, 0});
        next_pending_id++;
      end
    endfunction

    // The age write does not lower a way that still has a buffer entry
    function void age_write(longint slot);
      age_read_done = 0;
      for (int w = 0; w < 4; w++) begin
        entry_t previous = table_view[age_set][w];
        entry_t updated = previous;
        if (previous.age == 0) continue;
        if (pending_for(age_set[7:0], w[1:0]) >= 0) continue;
        if (previous.age > 1) updated.age = previous.age - 1;
        if (updated.age == 1 && previous.age == 2 && age_position_uncertain)
          note_ambiguous("hold-off expiry while the age pass position is uncertain");
        if (updated != previous) begin
          effects.push_back('{slot, 0, age_set[7:0], w[1:0], previous, updated, -1});
          table_view[age_set][w] = updated;
        end
      end
      age_visits[age_set]++;
      age_set++;
      if (age_set == 256) begin
        age_set = 0;
        if (config_now.age_period == 0) age_state = PASS_IDLE;
        else if (config_now.age_period > AGE_CONTINUOUS / 2) age_state = PASS_MAYBE;
      end
      while (effects.size() > 0 && effects[0].slot < slot - 200) void'(effects.pop_front());
    endfunction

    function int pending_for(bit [7:0] set, bit [1:0] way);
      foreach (buffer[i]) if (buffer[i].set == set && buffer[i].way == way) return i;
      return -1;
    endfunction

    function bit retire_pending(bit [7:0] set, bit [1:0] way);
      foreach (buffer[i]) if (buffer[i].set == set && buffer[i].way == way && buffer[i].kind == KIND_RETIRE) return 1;
      return 0;
    endfunction

    // The slot samples drained at an edge that the specification leaves open, so it must not change nearby.
    // A descriptor of the entry's own flow just ahead is left out: it hits and refreshes the entry first.
    function bit drained_unsettled(bit [3:0] port, longint at, entry_t entry);
      foreach (port_events[i])
        if (port_events[i].port == port && port_events[i].edge_number >= at - 3 && port_events[i].edge_number <= at + 6) return 1;
      foreach (accepted_queue[i])
        if (accepted_queue[i].queue[5:2] == port && accepted_queue[i].accepted >= at - 10 && accepted_queue[i].accepted < at
            && !(accepted_queue[i].signature == entry.signature && accepted_queue[i].queue == entry.queue)) return 1;
      foreach (update_queue[i])
        if (update_queue[i].data[63:30] == 0 && update_queue[i].data[23:0] == 0 && update_queue[i].data[29:26] == port
            && update_queue[i].data[25:24] == config_now.iso_class && update_queue[i].accepted <= at + 5) return 1;
      return 0;
    endfunction

    // Bounds on the entries that count towards the 8 for the descriptor accepted at edge k
    function void count_bounds(longint k, output int low, output int high);
      low = 0;
      high = 0;
      foreach (buffer[i]) begin
        pending_t e = buffer[i];
        if (e.kind == KIND_RETIRE && k < e.created) continue;
        high++;
        if (e.shift > 0 && e.read_done && e.read_slot + RELEASE_AFTER < k) continue;
        if (e.read_done && e.read_slot + 64 - RELEASE_BEFORE <= k) continue;
        low++;
      end
      foreach (written[i]) begin
        pending_t e = written[i];
        longint early = e.write_slot;
        longint late = e.write_slot + 64 * e.late;
        if (e.shift > 0) early = slot_before(e.write_slot, e.shift);
        if (e.kind == KIND_RETIRE && k < e.created) continue;
        if (k >= late + RELEASE_AFTER + 1) continue;
        high++;
        if (k < early - RELEASE_BEFORE) low++;
      end
    endfunction

    function longint slot_before(longint slot, int count);
      int index = -1;
      foreach (slot_history[i]) if (slot_history[i] == slot) index = i;
      if (index < 0) return slot - 64 * count;
      if (index - count < 0) return slot - 64 * count;
      return slot_history[index - count];
    endfunction

    // ------------------------------------------------------------------ slot-frame check of desc_in_ready
    function void judge_window(window_t w);
      bit certain, possible;
      longint n = w.edge_number;
      certain = 0;
      possible = 0;
      foreach (buffer[i]) begin
        if (buffer[i].created <= n - AVAILABLE_SURE && buffer[i].shift == 0) certain = 1;
        if (buffer[i].created <= n - 6) possible = 1;
      end
      foreach (written[i]) begin
        if (written[i].write_slot >= n && written[i].created <= n - AVAILABLE_SURE && written[i].shift == 0) certain = 1;
        if (written[i].write_slot + 64 * written[i].late >= n && written[i].created <= n - 6) possible = 1;
      end
      if (w.sweep_state == PASS_ACTIVE || w.age_state == PASS_ACTIVE) certain = 1;
      if (w.sweep_state != PASS_IDLE || w.age_state != PASS_IDLE) possible = 1;
      if (w.slot && !possible) error($sformatf("maintenance slot at edge %0d with no maintenance work waiting", n));
      if (!w.slot && certain) error($sformatf("no maintenance slot at edge %0d although maintenance work was waiting", n));
      while (written.size() > 0 && written[0].write_slot < edge_count - 80) void'(written.pop_front());
    endfunction

    // ------------------------------------------------------------------ table decision
    function outcome_t decide(descriptor_t d, entry_t view [4], bit full, bit pending_retire [4]);
      outcome_t o;
      o.isolated = 0;
      o.marker = 0;
      o.message = 0;
      o.action = ACT_PASS;
      o.way = 0;
      if (!d.classify) return o;
      for (int w = 0; w < 4; w++) begin
        if (view[w].age != 0 && view[w].signature == d.signature && view[w].queue == d.queue) begin
          o.isolated = 1;
          o.way = w;
          if (pending_retire[w]) begin
            o.action = ACT_CONVERT;
            o.message = 1;
          end else if (view[w].age == 1) begin
            if (full) o.action = ACT_DEFERRED;
            else begin
              o.action = ACT_REFRESH;
              o.message = 1;
            end
          end else o.action = ACT_HIT;
          return o;
        end
      end
      if (!(d.congested && d.estimate > d.share)) return o;
      for (int w = 0; w < 4; w++) begin
        if (view[w].age == 0) begin
          if (full) begin
            o.action = ACT_REFUSED;
            return o;
          end
          o.action = ACT_INSERT;
          o.way = w;
          o.isolated = 1;
          o.marker = 1;
          o.message = 1;
          return o;
        end
      end
      o.action = ACT_REFUSED;
      return o;
    endfunction

    // A retirement waits from its age read until the slot of its engine read
    function bit retire_waiting(pending_t e, longint accepted);
      return e.kind == KIND_RETIRE && e.created < accepted && !(e.read_done && e.read_slot < accepted);
    endfunction

    function bit same_outcome(outcome_t a, outcome_t b);
      return a.isolated == b.isolated && a.marker == b.marker && a.message == b.message
             && a.action == b.action && a.way == b.way;
    endfunction

    function void decide_and_check(observation_t o);
      descriptor_t d;
      outcome_t    candidates [$];
      outcome_t    chosen;
      entry_t      view [4];
      bit          retire_now [4];
      int          low, high;
      int          picked;
      bit          has_descriptor;
      bit          message_seen_known;
      bit          pushed;
      bit [183:0]  expected;
      bit [5:0]    queue_select;
      int          held;
      longint      now = edge_count;

      has_descriptor = accepted_queue.size() > 0 && accepted_queue[0].accepted == now - 8;
      if (accepted_queue.size() > 0 && accepted_queue[0].accepted < now - 8) begin
        error("model lost track of a descriptor");
        void'(accepted_queue.pop_front());
      end

      // pop at the edge before, then this descriptor's push at that edge
      held = messages.size();
      if (pop_pending) begin
        void'(messages.pop_front());
        pop_pending = 0;
      end

      if (!has_descriptor) begin
        if (o.desc_out_valid) error("desc_out_valid high with no descriptor due");
        check_messages(o);
        return;
      end
      d = accepted_queue.pop_front();

      // the table as this lookup sees it: what the slots after it did is undone
      for (int w = 0; w < 4; w++) begin
        view[w] = table_view[d.set][w];
        retire_now[w] = 0;
      end
      for (int i = effects.size() - 1; i >= 0; i--)
        if (effects[i].set == d.set && effects[i].slot > d.accepted) view[effects[i].way] = effects[i].previous;
      foreach (buffer[i])
        if (retire_waiting(buffer[i], d.accepted) && buffer[i].set == d.set) retire_now[buffer[i].way] = 1;

      // an age pass that the model cannot place may have expired an old entry
      if (age_state == PASS_MAYBE && d.classify)
        for (int w = 0; w < 4; w++)
          if (view[w].age > 1 && view[w].signature == d.signature && view[w].queue == d.queue
              && born[d.set][w] < d.accepted - AGE_CONTINUOUS + 64)
            note_ambiguous($sformatf("hit on an entry of set %0d old enough to have expired in an age pass that the model cannot place", d.set));

      count_bounds(d.accepted, low, high);
      candidates.push_back(decide(d, view, low >= 8, retire_now));
      if (high >= 8 && low < 8) candidates.push_back(decide(d, view, 1, retire_now));

      // pick the candidate that the outputs show; differences in the message alone need an empty queue
      picked = 0;
      if (candidates.size() > 1) begin
        bit distinct = 0;
        foreach (candidates[i]) if (!same_outcome(candidates[i], candidates[0])) distinct = 1;
        if (distinct) begin
          int fitting [$];
          ambiguous_count++;
          message_seen_known = messages.size() == 0;
          foreach (candidates[i]) begin
            if (o.desc_out_valid && o.desc_out_data[182] == candidates[i].isolated && o.desc_out_data[183] == candidates[i].marker
                && (!message_seen_known || o.cim_valid == candidates[i].message))
              fitting.push_back(i);
          end
          if (fitting.size() == 0) picked = 0;
          else begin
            picked = fitting[0];
            foreach (fitting[i])
              if (!same_outcome(candidates[fitting[i]], candidates[picked])) begin
                if (candidates[fitting[i]].action != candidates[picked].action || candidates[fitting[i]].message != candidates[picked].message)
                  note_ambiguous($sformatf("outcome of the descriptor accepted at edge %0d cannot be told from the outputs", d.accepted));
              end
          end
        end
      end
      chosen = candidates[picked];
      if (trace)
        $display("model %0d: desc %0d set %0d sig %h queue %0d classify %0b est %0d share %0d congested %0b count %0d..%0d candidates %0d action %0d way %0d",
                 now, d.accepted, d.set, d.signature, d.queue, d.classify, d.estimate, d.share, d.congested, low, high,
                 candidates.size(), chosen.action, chosen.way);
      apply_outcome(d, chosen);
      outcome_count[chosen.action]++;

      // the output register, loaded at edge 7
      queue_select = chosen.isolated ? {d.queue[5:2], d.iso_class} : d.queue;
      expected = {chosen.marker, chosen.isolated, queue_select, d.data};
      if (!o.desc_out_valid) begin
        if (phase != PHASE_FALLING)
          error($sformatf("descriptor accepted at edge %0d did not appear 8 cycles later", d.accepted));
      end else if (o.desc_out_data != expected) begin
        error($sformatf("descriptor accepted at edge %0d (key %h, queue %0d): out marker %0b isolated %0b select %0d, expected %0b %0b %0d%s",
                        d.accepted, d.data[127:0], d.queue, o.desc_out_data[183], o.desc_out_data[182], o.desc_out_data[181:176],
                        chosen.marker, chosen.isolated, queue_select,
                        o.desc_out_data[175:0] != d.data ? " (descriptor bits changed)" : ""));
      end else begin
        descriptors_checked++;
      end

      // departure: drained of the port clears at edge 8
      if (chosen.isolated) begin
        counters[CNT_ISOLATED]++;
        depart(d.queue[5:2], now);
      end

      // message push at edge 7, dropped when the queue held 8 in the cycle before
      pushed = 0;
      if (chosen.message) begin
        if (held >= 8) counters[CNT_MSG_DROPPED]++;
        else begin
          messages.push_back(d.data[143:0]);
          counters[CNT_MESSAGES]++;
          pushed = 1;
        end
      end
      check_messages(o);
    endfunction

    function void check_messages(observation_t o);
      bit expected_valid = messages.size() > 0;
      if (phase == PHASE_FALLING) begin
        if (o.cim_valid && !expected_valid) error("cim_valid high with the message queue empty");
        if (o.cim_valid && o.cim_ready && o.cim_data != messages[0])
          error($sformatf("cim_data %h taken, expected %h", o.cim_data, messages[0]));
        if (o.cim_valid && o.cim_ready) pop_pending = 1;
        return;
      end
      if (o.cim_valid != expected_valid)
        error($sformatf("cim_valid %0b with %0d messages queued", o.cim_valid, messages.size()));
      // the head is on cim_data in every cycle, taken or not
      if (o.cim_valid && expected_valid && o.cim_data != messages[0])
        error($sformatf("cim_data %h with ready %0b, expected %h", o.cim_data, o.cim_ready, messages[0]));
      if (o.cim_valid && o.cim_ready && expected_valid) begin
        messages_checked++;
        pop_pending = 1;
      end
    endfunction

    // An isolated descriptor accepted at edge 0 clears drained of its port at edge 8
    function void depart(bit [3:0] port, longint at);
      previous_departure[port] = last_departure[port];
      last_departure[port] = at;
      if (drained[port]) port_events.push_back('{at, port, 1});
      drained[port] = 0;
      while (port_events.size() > 0 && port_events[0].edge_number < at - 200) void'(port_events.pop_front());
    endfunction

    function void apply_outcome(descriptor_t d, outcome_t chosen);
      int index;
      case (chosen.action)
        ACT_INSERT: begin
          table_view[d.set][chosen.way] = '{d.signature, d.queue, 2'd3};
          born[d.set][chosen.way] = d.accepted;
          buffer.push_back('{next_pending_id, KIND_INSERT, d.set, chosen.way[1:0], table_view[d.set][chosen.way], d.accepted,
                             0, 0, 0, 0, 0, 0});
          next_pending_id++;
          counters[CNT_INSERTED]++;
        end
        ACT_REFRESH: begin
          table_view[d.set][chosen.way].age = 3;
          born[d.set][chosen.way] = d.accepted;
          buffer.push_back('{next_pending_id, KIND_REFRESH, d.set, chosen.way[1:0], table_view[d.set][chosen.way], d.accepted,
                             0, 0, 0, 0, 0, 0});
          next_pending_id++;
        end
        ACT_CONVERT: begin
          index = -1;
          foreach (buffer[i])
            if (retire_waiting(buffer[i], d.accepted) && buffer[i].set == d.set && buffer[i].way == chosen.way) index = i;
          // a retirement that took effect in a slot after this lookup is undone
          if (buffer[index].read_done)
            for (int i = effects.size() - 1; i >= 0; i--)
              if (effects[i].retire && effects[i].pending_id == buffer[index].id) effects.delete(i);
          buffer[index].kind = KIND_REFRESH;
          buffer[index].value.age = 3;
          table_view[d.set][chosen.way] = buffer[index].value;
          born[d.set][chosen.way] = d.accepted;
        end
        ACT_DEFERRED: counters[CNT_DEFERRED]++;
        ACT_REFUSED:  counters[CNT_REFUSED]++;
        default: ;
      endcase
    endfunction

  endclass

endpackage
