// Self-checking top-level testbench of the classifier
`timescale 1ns/1ps

module cic_tb;

  import cic_hash_pkg::*;
  import cic_model_pkg::*;

  // Must follow the default of the top's SKETCH_ROWS, which the bench may not override
  localparam int SKETCH_ROWS = 5;

  localparam bit [1:0] RING_READ     = 2'd0;
  localparam bit [1:0] RING_WRITE    = 2'd1;
  localparam bit [1:0] RING_RESPONSE = 2'd2;
  localparam bit [1:0] RING_OTHER    = 2'd3;

  localparam bit [1:0] STATUS_DONE     = 2'd0;
  localparam bit [1:0] STATUS_NO_CORE  = 2'd1;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd2;
  localparam bit [1:0] STATUS_BUSY     = 2'd3;

  // ---------------------------------------------------------------- design ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         desc_in_valid;
  logic         desc_in_ready;
  logic [175:0] desc_in_data;
  logic         depth_valid;
  logic         depth_ready;
  logic [63:0]  depth_data;
  logic         desc_out_valid;
  logic [183:0] desc_out_data;
  logic         cim_valid;
  logic         cim_ready;
  logic [143:0] cim_data;
  logic [15:0]  pause_xoff;
  logic [575:0] pass_in;
  logic [575:0] pass_out;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_in_valid  (desc_in_valid),
    .desc_in_ready  (desc_in_ready),
    .desc_in_data   (desc_in_data),
    .depth_valid    (depth_valid),
    .depth_ready    (depth_ready),
    .depth_data     (depth_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .cim_valid      (cim_valid),
    .cim_ready      (cim_ready),
    .cim_data       (cim_data),
    .pause_xoff     (pause_xoff),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  cic_model model;

  // ---------------------------------------------------------------- run control
  string  test_name;
  int     seed;
  int     error_count;
  bit     finished;
  real    clk_high_ns;
  real    clk_low_ns;
  real    ring_half_ns;
  bit     clk_enable;
  bit     ring_clk_enable;
  bit     clocks_ready;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 12) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", model.edge_count);
    $display("descriptors checked %0d, messages checked %0d, outcomes pass %0d hit %0d refresh %0d convert %0d deferred %0d insert %0d refused %0d, open outcomes %0d",
             model.descriptors_checked, model.messages_checked, model.outcome_count[ACT_PASS], model.outcome_count[ACT_HIT],
             model.outcome_count[ACT_REFRESH], model.outcome_count[ACT_CONVERT], model.outcome_count[ACT_DEFERRED],
             model.outcome_count[ACT_INSERT], model.outcome_count[ACT_REFUSED], model.ambiguous_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------- random streams
  // The bench draws from generators of its own, one for the test and one for
  // each driver process, so that its stimulus follows +seed alone. Verilator
  // serves $urandom to every process from one generator, so the order of the
  // draws would follow the compiled model's order of events, which differs
  // between the RTL and a netlist.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_CORE = 1;
  localparam int STREAM_RING = 2;

  bit [63:0] stream_state [3];

  function automatic void seed_streams(int value);
    foreach (stream_state[i]) stream_state[i] = {32'(value), 32'(i)};
  endfunction

  // splitmix64
  function automatic bit [31:0] draw_from(int stream);
    bit [63:0] z;
    stream_state[stream] += 64'h9E3779B97F4A7C15;
    z = stream_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return 32'((z ^ (z >> 31)) >> 32);
  endfunction

  // Uniform over 0 to limit, as $urandom_range(limit)
  function automatic int unsigned draw_range_from(int stream, int unsigned limit);
    return int'((64'(draw_from(stream)) * (64'(limit) + 1)) >> 32);
  endfunction

  function automatic bit [31:0] draw();
    return draw_from(STREAM_TEST);
  endfunction

  function automatic int unsigned draw_range(int unsigned limit);
    return draw_range_from(STREAM_TEST, limit);
  endfunction

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 0;
    wait (clocks_ready);
    forever begin
      if (clk_enable) clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(clk_low_ns);
    end
  end

  // ring_clk starts at a phase that is no multiple of the core period
  initial begin
    ring_clk = 0;
    wait (clocks_ready);
    #0.377;
    forever begin
      if (ring_clk_enable) ring_clk = 1;
      #(ring_half_ns);
      ring_clk = 0;
      #(ring_half_ns);
    end
  end

  // ---------------------------------------------------------------- traffic manager and frame generator
  // A queue entry of all ones offers nothing for one cycle
  localparam bit [175:0] IDLE_CYCLE = '1;

  bit [175:0] desc_fifo [$];
  bit [63:0]  depth_fifo [$];
  bit         desc_taken;
  bit         depth_taken;
  int         desc_gap_percent;
  int         depth_gap_percent;
  bit         guard_enable;
  bit         depth_guard_enable;
  int         guard_low;
  int         guard_high;
  int         cim_ready_percent;
  longint     cim_ready_edge;       // with cim_ready_percent < 0: ready only for this edge
  bit         pass_random;
  bit [575:0] pass_history [4];
  longint     pass_checked;

  // workload statistics
  bit         measure;
  longint     offered_cycles;
  longint     accepted_count;

  function automatic bit offer_allowed();
    int position;
    if (!guard_enable || !model.running()) return 1;
    position = model.frame_phase(model.edge_count + 1);
    return position >= guard_low && position <= guard_high;
  endfunction

  always @(posedge clk) begin
    #0.1;
    if (desc_taken && desc_fifo.size() > 0) void'(desc_fifo.pop_front());
    if (depth_taken && depth_fifo.size() > 0) void'(depth_fifo.pop_front());
    desc_taken = 0;
    depth_taken = 0;

    // descriptors: a pending offer stays up, a new one may wait a cycle
    if (desc_fifo.size() > 0 && desc_fifo[0] == IDLE_CYCLE) begin
      void'(desc_fifo.pop_front());
      desc_in_valid = 0;
      desc_in_data = {draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE)};
    end else if (desc_fifo.size() > 0 && offer_allowed()
        && (desc_in_valid || desc_gap_percent == 0 || draw_range_from(STREAM_CORE, 99) >= desc_gap_percent)) begin
      desc_in_valid = 1;
      desc_in_data = desc_fifo[0];
    end else begin
      desc_in_valid = 0;
      desc_in_data = {draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE), draw_from(STREAM_CORE)};
    end

    if (depth_fifo.size() > 0 && (!depth_guard_enable || offer_allowed())
        && (depth_valid || depth_gap_percent == 0 || draw_range_from(STREAM_CORE, 99) >= depth_gap_percent)) begin
      depth_valid = 1;
      depth_data = depth_fifo[0];
    end else begin
      depth_valid = 0;
      depth_data = {draw_from(STREAM_CORE), draw_from(STREAM_CORE)};
    end

    if (cim_ready_percent < 0) cim_ready = (model.edge_count + 1 == cim_ready_edge);
    else cim_ready = draw_range_from(STREAM_CORE, 99) < cim_ready_percent;

    if (pass_random) for (int i = 0; i < 18; i++) pass_in[i*32 +: 32] = draw_from(STREAM_CORE);
    scan_in = 16'(draw_from(STREAM_CORE));
  end

  // ---------------------------------------------------------------- core-side monitor
  always @(negedge clk) begin
    observation_t o;
    if (model != null && !finished) begin
      o.rst_n          = rst_n;
      o.desc_in_valid  = desc_in_valid;
      o.desc_in_ready  = desc_in_ready;
      o.desc_in_data   = desc_in_data;
      o.depth_valid    = depth_valid;
      o.depth_ready    = depth_ready;
      o.depth_data     = depth_data;
      o.desc_out_valid = desc_out_valid;
      o.desc_out_data  = desc_out_data;
      o.cim_valid      = cim_valid;
      o.cim_ready      = cim_ready;
      o.cim_data       = cim_data;
      o.pause_xoff     = pause_xoff;
      model.step(o);
      while (model.errors.size() > 0) fail(model.errors.pop_front());

      desc_taken = desc_in_valid && desc_in_ready;
      depth_taken = depth_valid && depth_ready;
      if (measure) begin
        if (desc_in_valid) offered_cycles++;
        if (desc_taken) accepted_count++;
      end

      // pass-through: two register stages, no reset
      if (model.edge_count > 3 && pass_out !== pass_history[(model.edge_count - 2) & 3])
        fail($sformatf("pass_out differs from pass_in two cycles earlier (bits %h)",
                       pass_out ^ pass_history[(model.edge_count - 2) & 3]));
      else if (model.edge_count > 3) pass_checked++;
      pass_history[model.edge_count & 3] = pass_in;

      if (error_count >= 8) finish_run();
    end
  end

  // ---------------------------------------------------------------- configuration ring
  typedef struct {
    bit        active;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  allowed;      // status codes that may come back
    bit        immediate;    // the station must answer in place of the request's own words
    bit        lost;         // a ring reset took it
    bit        answered;
    bit [1:0]  status;
    bit [31:0] response_data;
    longint    arrived;
    longint    answered_at;
  } access_t;

  access_t    accesses [256];
  bit [7:0]   next_tag;
  bit [31:0]  ring_tx_data [$];
  bit         ring_tx_valid [$];
  longint     ring_cycle;
  bit         ring_expect_valid [8];
  bit [31:0]  ring_expect_data [8];
  bit         ring_exempt [8];
  bit         ring_in_header;        // next valid input word is a header
  bit         ring_in_consume;       // the frame now entering is for this station
  bit         ring_in_request;
  bit [31:0]  ring_in_first;
  bit [7:0]   ring_out_tag;
  bit         ring_out_in_frame;
  longint     ring_reset_fall;
  longint     ring_reset_rise;
  longint     core_ready_since;      // core edge from which the station certainly sees the core ready
  longint     core_down_since;
  longint     responses_seen;
  longint     words_forwarded;

  always @(posedge ring_clk) begin
    #0.5;
    if (ring_tx_data.size() > 0) begin
      ring_in_valid = ring_tx_valid.pop_front();
      ring_in_data = ring_tx_data.pop_front();
    end else begin
      ring_in_valid = 0;
      ring_in_data = draw_from(STREAM_RING);
    end
  end

  // Core readiness as the ring sees it, with a margin for the synchronizers
  function automatic bit [3:0] core_status_allowed(bit mapped_done);
    longint now = model.edge_count;
    bit [3:0] normal = mapped_done ? 4'b0001 : 4'b0100;
    if (model.running() && core_ready_since >= 0 && now - core_ready_since >= 24) return normal;
    if (!model.running() && core_down_since >= 0 && now - core_down_since >= 24) return 4'b0010;
    return normal | 4'b0010;
  endfunction

  always @(negedge clk) begin
    if (model != null) begin
      if (model.running()) begin
        if (core_ready_since < 0) core_ready_since = model.edge_count;
        core_down_since = -1;
      end else begin
        if (core_down_since < 0) begin
          core_down_since = model.edge_count;
          foreach (accesses[t]) if (accesses[t].active && !accesses[t].answered) accesses[t].allowed |= 4'b0010;
        end
        core_ready_since = -1;
      end
    end
  end

  always @(negedge ring_clk) begin
    int slot_now;
    bit forwarded;
    bit [31:0] word;
    if (model != null && !finished) begin
      ring_cycle++;
      slot_now = int'(ring_cycle & 7);

      // ring reset window: frames in the station are lost, the output is idle
      if (!ring_rst_n && ring_reset_fall < 0) begin
        ring_reset_fall = ring_cycle;
        ring_reset_rise = -1;
      end
      if (ring_reset_fall >= 0 && ring_cycle == ring_reset_fall + 5)
        foreach (accesses[t]) if (accesses[t].active && !accesses[t].answered) accesses[t].lost = 1;
      if (ring_rst_n && ring_reset_fall >= 0 && ring_reset_rise < 0) ring_reset_rise = ring_cycle;

      // output side: the word due from three cycles ago, else idle or a response
      forwarded = ring_expect_valid[slot_now];
      if (ring_reset_fall >= 0 && ring_cycle >= ring_reset_fall + 5 && (ring_reset_rise < 0 || ring_cycle <= ring_reset_rise + 2)) begin
        if (ring_out_valid) fail("ring_out_valid high during a ring reset");
        ring_out_in_frame = 0;
      end else if (ring_exempt[slot_now]) begin
        // around a ring reset and before the first one acts, only a well-formed response is taken
        if (ring_out_valid && !forwarded) begin
          if (ring_out_in_frame || (ring_out_data[31:24] == {RING_RESPONSE, 6'd0} && accesses[ring_out_data[11:4]].active
                                    && !accesses[ring_out_data[11:4]].answered))
            check_response_word(ring_out_data, 1);
        end else ring_out_in_frame = 0;
      end else if (forwarded) begin
        if (ring_out_in_frame) fail("response frame split by a forwarded word");
        ring_out_in_frame = 0;
        if (!ring_out_valid || ring_out_data != ring_expect_data[slot_now])
          fail($sformatf("ring word %h forwarded as %0b/%h", ring_expect_data[slot_now], ring_out_valid, ring_out_data));
        else words_forwarded++;
      end else if (ring_out_valid) begin
        check_response_word(ring_out_data, 0);
      end else if (ring_out_in_frame) begin
        fail("response frame without its data word");
        ring_out_in_frame = 0;
      end
      if (ring_reset_rise >= 0 && ring_cycle > ring_reset_rise + 8) begin
        ring_reset_fall = -1;
        ring_reset_rise = -1;
      end

      // input side: what must come out three cycles from now
      slot_now = int'((ring_cycle + 3) & 7);
      ring_expect_valid[slot_now] = 0;
      ring_exempt[slot_now] = !ring_rst_n || (ring_reset_fall >= 0 && (ring_reset_rise < 0 || ring_cycle <= ring_reset_rise + 4));
      if (!ring_rst_n || ring_exempt[slot_now]) begin
        ring_in_header = 1;
      end else if (!ring_in_valid) begin
        // a header with no data word ends its frame; one for this station gets no answer
        ring_in_header = 1;
      end else begin
        word = ring_in_data;
        if (ring_in_header) begin
          ring_in_first = word;
          ring_in_request = word[31:30] == RING_READ || word[31:30] == RING_WRITE;
          ring_in_consume = ring_in_request && word[29:24] == 0;
          if (ring_in_request && !ring_in_consume) word[29:24] = word[29:24] - 1;
          ring_in_header = 0;
        end else begin
          if (ring_in_consume) arrive_request(ring_in_first, word, ring_cycle - 1);
          ring_in_header = 1;
        end
        if (!ring_in_consume) begin
          ring_expect_valid[slot_now] = 1;
          ring_expect_data[slot_now] = word;
        end
      end
    end
  end

  function automatic void arrive_request(bit [31:0] header, bit [31:0] data, longint header_cycle);
    bit [7:0] tag = header[11:4];
    bit [11:0] address = header[23:12];
    bit write = header[31:30] == RING_WRITE;
    bit [3:0] allowed;
    bit busy = 0;
    bit recent = 0;
    foreach (accesses[t])
      if (accesses[t].active && !accesses[t].answered && !accesses[t].lost && t != tag) begin
        busy = 1;
        if (ring_cycle - accesses[t].arrived <= 3) recent = 1;
      end
    allowed = core_status_allowed(is_mapped(address) && !(write && !is_config(address)));
    accesses[tag].immediate = allowed == 4'b0010;
    if (recent) allowed = 4'b1000;
    else if (busy) allowed |= 4'b1000;
    if (recent) accesses[tag].immediate = 1;
    accesses[tag].allowed = allowed;
    accesses[tag].arrived = header_cycle;
  endfunction

  function automatic void check_response_word(bit [31:0] word, bit lenient);
    if (!ring_out_in_frame) begin
      bit [7:0] tag = word[11:4];
      ring_out_tag = tag;
      ring_out_in_frame = 1;
      if (word[31:30] != RING_RESPONSE || word[29:24] != 0) begin
        fail($sformatf("ring word %h on ring_out is neither forwarded nor a response header", word));
        return;
      end
      if (!accesses[tag].active || accesses[tag].answered) begin
        fail($sformatf("response with tag %0d that no request awaits", tag));
        return;
      end
      if (accesses[tag].lost && !lenient) fail($sformatf("response with tag %0d after a ring reset took the access", tag));
      if (word[23:12] != accesses[tag].address)
        fail($sformatf("response with tag %0d carries address %h, expected %h", tag, word[23:12], accesses[tag].address));
      if (!accesses[tag].allowed[word[1:0]])
        fail($sformatf("response to %s of %h (tag %0d) has status %0d, allowed %b", accesses[tag].write ? "write" : "read",
                       accesses[tag].address, tag, word[1:0], accesses[tag].allowed));
      if (word[3:2] != 0) fail($sformatf("response with tag %0d has reserved bits %b", tag, word[3:2]));
      // busy answers, and answers while the core is certainly down, take the place of the request's words
      if ((accesses[tag].immediate || word[1:0] == STATUS_BUSY) && !lenient && ring_cycle != accesses[tag].arrived + 3)
        fail($sformatf("immediate answer with tag %0d left %0d cycles after its request, not 3", tag, ring_cycle - accesses[tag].arrived));
      accesses[tag].status = word[1:0];

      // the configuration changes before the response leaves the station
      if (word[1:0] == STATUS_DONE && accesses[tag].write && is_config(accesses[tag].address))
        model.write_register(accesses[tag].address, accesses[tag].data);
    end else begin
      ring_out_in_frame = 0;
      if (accesses[ring_out_tag].active && !accesses[ring_out_tag].answered) begin
        accesses[ring_out_tag].response_data = word;
        accesses[ring_out_tag].answered = 1;
        accesses[ring_out_tag].answered_at = ring_cycle;
        responses_seen++;
        if (accesses[ring_out_tag].write && word != accesses[ring_out_tag].data)
          fail($sformatf("write response (tag %0d) returns %h, not the request's data %h", ring_out_tag, word, accesses[ring_out_tag].data));
        if (!accesses[ring_out_tag].write && accesses[ring_out_tag].status != STATUS_DONE && word != 0)
          fail($sformatf("read not performed (tag %0d) returns data %h, not 0", ring_out_tag, word));
      end
    end
  endfunction

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_tx_valid.push_back(0);
      ring_tx_data.push_back(draw());
    end
  endtask

  function automatic void ring_frame(bit [31:0] header, bit [31:0] data);
    ring_tx_valid.push_back(1);
    ring_tx_data.push_back(header);
    ring_tx_valid.push_back(1);
    ring_tx_data.push_back(data);
  endfunction

  function automatic bit [7:0] ring_request(bit write, bit [11:0] address, bit [31:0] data, bit [5:0] hop = 0);
    bit [7:0] tag = next_tag;
    next_tag++;
    if (hop == 0) begin
      accesses[tag] = '{1, write, address, data, 4'b1111, 0, 0, 0, 0, 0, -1, -1};
    end
    ring_frame({write ? RING_WRITE : RING_READ, hop, address, tag, 2'((draw_range(3))), 2'((draw_range(3)))}, data);
    return tag;
  endfunction

  task automatic ring_wait(bit [7:0] tag, int limit, bit must_answer = 1);
    int waited = 0;
    while (!accesses[tag].answered && !(accesses[tag].lost && !must_answer) && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    #0.01;
    if (!accesses[tag].answered && must_answer && !accesses[tag].lost)
      fail($sformatf("no response to the %s of %h (tag %0d) within %0d ring cycles", accesses[tag].write ? "write" : "read",
                     accesses[tag].address, tag, limit));
  endtask

  task automatic ring_access(bit write, bit [11:0] address, bit [31:0] data, output bit [1:0] status, output bit [31:0] value);
    bit [7:0] tag = ring_request(write, address, data);
    ring_wait(tag, 600);
    status = accesses[tag].status;
    value = accesses[tag].response_data;
    accesses[tag].active = 0;
  endtask

  task automatic ring_write(bit [11:0] address, bit [31:0] data);
    bit [1:0] status;
    bit [31:0] value;
    ring_access(1, address, data, status, value);
    if (status != STATUS_DONE) fail($sformatf("write of %h to %h answered with status %0d", data, address, status));
  endtask

  // Read a register and compare it with what the model allows over the access
  task automatic ring_check(bit [11:0] address);
    bit [1:0]  status;
    bit [31:0] value;
    longint    low [COUNTERS];
    bit [15:0] pause_before;
    int        queued_before;
    bit        idle_before;
    for (int i = 0; i < COUNTERS; i++) low[i] = model.counter_before(i, 12);
    pause_before = model.pause;
    queued_before = model.messages_queued();
    idle_before = model.maintenance_idle();
    ring_access(0, address, 0, status, value);
    repeat (12) @(negedge clk);
    #0.01;
    if (!is_mapped(address)) begin
      if (status != STATUS_UNMAPPED) fail($sformatf("read of unmapped %h answered with status %0d", address, status));
      return;
    end
    if (status != STATUS_DONE) begin
      fail($sformatf("read of %h answered with status %0d", address, status));
      return;
    end
    if (is_config(address)) begin
      if (value != model.config_value(address)) fail($sformatf("register %h reads %h, expected %h", address, value, model.config_value(address)));
    end else if (address >= REG_DESCRIPTORS) begin
      int index = int'(address - REG_DESCRIPTORS);
      if (value < low[index] || value > model.counter_now(index))
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, low[index], model.counter_now(index)));
    end else if (address == REG_PAUSE) begin
      if (pause_before == model.pause && value != {16'd0, model.pause})
        fail($sformatf("PAUSE reads %h, expected %h", value, model.pause));
    end else if (address == REG_STATUS) begin
      if (!value[0]) fail("STATUS ready bit is 0 with the core running");
      if (value[31:11] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
      if (value[6:3] > 8 || value[10:7] > 8) fail($sformatf("STATUS counts beyond 8: %h", value));
      if (model.sweep_state != PASS_MAYBE && value[1] != (model.sweep_state == PASS_ACTIVE))
        fail($sformatf("STATUS sweep bit %0b, expected %0b", value[1], model.sweep_state == PASS_ACTIVE));
      if (idle_before && model.maintenance_idle() && (value[2] || value[6:3] != 0)) fail($sformatf("STATUS %h with no maintenance work", value));
      if (queued_before == model.messages_queued() && cim_ready_percent == 0 && value[10:7] != model.messages_queued())
        fail($sformatf("STATUS shows %0d messages, expected %0d", value[10:7], model.messages_queued()));
    end
  endtask

  // ---------------------------------------------------------------- descriptors, updates and keys
  function automatic bit [175:0] descriptor(bit [127:0] key, bit [5:0] queue, bit [13:0] length);
    bit [12:0] ingress = 13'(draw());
    bit [2:0]  priority_code = 3'(draw());
    bit [11:0] tag = 12'(draw());
    return {tag, length, queue, priority_code, ingress, key};
  endfunction

  function automatic bit [63:0] depth_update(bit [5:0] queue, bit [23:0] depth);
    return {34'd0, queue, depth};
  endfunction

  function automatic bit [127:0] random_key();
    return {draw(), draw(), draw(), draw()};
  endfunction

  // A random key whose set keeps a free way for it after the keys in taken
  function automatic bit [127:0] key_with_room(bit [127:0] taken [$]);
    bit [127:0] key;
    int         ways;
    do begin
      key = random_key();
      ways = model.live_ways(set_of(key));
      foreach (taken[i]) if (set_of(taken[i]) == set_of(key)) ways++;
    end while (ways >= 4);
    return key;
  endfunction

  // A random key that meets parity equations over GF(2): the hashes are linear in the key
  function automatic bit [127:0] solve_key(bit [127:0] masks [$], bit values [$]);
    bit [127:0] rows_left [$];
    bit         rhs [$];
    int         pivots [$];
    int         row;
    bit [127:0] key;
    rows_left = masks;
    rhs = values;
    row = 0;
    for (int column = 0; column < 128 && row < rows_left.size(); column++) begin
      int found = -1;
      for (int i = row; i < rows_left.size(); i++) if (rows_left[i][column]) begin found = i; break; end
      if (found < 0) continue;
      begin
        bit [127:0] mask_swap = rows_left[found];
        bit         value_swap = rhs[found];
        rows_left[found] = rows_left[row];
        rhs[found] = rhs[row];
        rows_left[row] = mask_swap;
        rhs[row] = value_swap;
      end
      for (int i = 0; i < rows_left.size(); i++)
        if (i != row && rows_left[i][column]) begin
          rows_left[i] ^= rows_left[row];
          rhs[i] ^= rhs[row];
        end
      pivots.push_back(column);
      row++;
    end
    for (int i = row; i < rows_left.size(); i++) if (rhs[i]) $display("note: key equations have no solution");
    key = random_key();
    for (int i = row - 1; i >= 0; i--) begin
      bit [127:0] others = rows_left[i];
      others[pivots[i]] = 0;
      key[pivots[i]] = rhs[i] ^ (^(others & key));
    end
    return key;
  endfunction

  function automatic bit [127:0] key_in_set(bit [7:0] set);
    bit [127:0] masks [$];
    bit values [$];
    for (int b = 0; b < 8; b++) begin
      masks.push_back(set_mask(b));
      values.push_back(set[b]);
    end
    return solve_key(masks, values);
  endfunction

  // Every row's counter for this key lies in sketch word w, so one sweep step halves them all
  function automatic bit [127:0] key_in_word(bit [6:0] word, int set = -1);
    bit [127:0] masks [$];
    bit values [$];
    for (int r = 0; r < SKETCH_ROWS; r++)
      for (int b = 3; b < 10; b++) begin
        masks.push_back(row_mask(r, b));
        values.push_back(word[b-3]);
      end
    if (set >= 0)
      for (int b = 0; b < 8; b++) begin
        masks.push_back(set_mask(b));
        values.push_back(set[b]);
      end
    return solve_key(masks, values);
  endfunction

  // Another flow on exactly the same counters as key
  function automatic bit [127:0] twin_key(bit [127:0] key);
    bit [127:0] masks [$];
    bit values [$];
    bit [127:0] twin;
    for (int r = 0; r < SKETCH_ROWS; r++) begin
      bit [9:0] index = row_index(key, r);
      for (int b = 0; b < 10; b++) begin
        masks.push_back(row_mask(r, b));
        values.push_back(index[b]);
      end
    end
    do twin = solve_key(masks, values); while (signature_of(twin) == signature_of(key));
    return twin;
  endfunction

  // A key that shares only row 0's counter with key
  function automatic bit [127:0] neighbour_key(bit [127:0] key);
    bit [127:0] masks [$];
    bit values [$];
    bit [9:0] index = row_index(key, 0);
    bit [127:0] other;
    for (int b = 0; b < 10; b++) begin
      masks.push_back(row_mask(0, b));
      values.push_back(index[b]);
    end
    do other = solve_key(masks, values); while (row_index(other, 1) == row_index(key, 1));
    return other;
  endfunction

  // ---------------------------------------------------------------- common steps
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
    #0.01;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
    #0.01;
  endtask

  task automatic send(bit [127:0] key, bit [5:0] queue, bit [13:0] length);
    desc_fifo.push_back(descriptor(key, queue, length));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) desc_fifo.push_back(IDLE_CYCLE);
  endtask

  task automatic update(bit [5:0] queue, bit [23:0] depth);
    depth_fifo.push_back(depth_update(queue, depth));
  endtask

  // Everything offered has been accepted and has left the pipeline
  task automatic drain(int extra = 12);
    int waited = 0;
    while ((desc_fifo.size() > 0 || depth_fifo.size() > 0) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 20000) fail("traffic manager queue did not drain");
    cycles(extra);
  endtask

  // The pending-write buffer is empty and its last write can no longer count
  task automatic wait_buffer_empty(int limit = 4000);
    int waited = 0;
    drain();
    while ((model.pending_count() > 0 || model.written.size() > 0 && model.written[$].write_slot > model.edge_count - 16) && waited < limit) begin
      cycles(8);
      waited += 8;
    end
    if (waited >= limit) fail("pending-write buffer did not empty");
  endtask

  // A depth update accepted at exactly this edge
  task automatic update_at(longint edge_number, bit [5:0] queue, bit [23:0] depth);
    while (model.edge_count < edge_number - 1) cycles(1);
    if (model.edge_count != edge_number - 1) fail("update_at scheduled too late");
    update(queue, depth);
  endtask

  task automatic wait_accept_phase(int position);
    int waited = 0;
    while (model.frame_phase(model.edge_count + 1) != position && waited < 200) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic wait_running(int limit = 400);
    int waited = 0;
    while (!model.running() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!model.running()) fail("core did not become ready after reset");
  endtask

  function automatic bit [31:0] ctrl_word(bit enable, bit [1:0] iso_class, bit [2:0] unit_shift, bit [2:0] share_shift, bit [3:0] filter_shift);
    return {16'd0, filter_shift, 1'b0, share_shift, 1'b0, unit_shift, 1'b0, iso_class, enable};
  endfunction

  // Write both pass periods to 0 and wait until no pass can be running
  task automatic quiesce_passes();
    int waited = 0;
    ring_write(REG_SWEEP_PERIOD, 0);
    ring_write(REG_AGE_PERIOD, 0);
    while ((model.sweep_state != PASS_IDLE || model.age_state != PASS_IDLE) && waited < 70000) begin
      cycles(64);
      waited += 64;
    end
    if (waited >= 70000) fail("maintenance passes did not stop after both periods were written to 0");
  endtask

  task automatic start_sweep(bit [31:0] period);
    int waited = 0;
    wait_buffer_empty();
    ring_write(REG_SWEEP_PERIOD, period);
    while (model.sweep_state != PASS_ACTIVE && waited < int'(period) + 600) begin
      cycles(8);
      waited += 8;
    end
    if (model.sweep_state != PASS_ACTIVE) fail($sformatf("no sweep pass started within %0d cycles of SWEEP_PERIOD = %0d", waited, period));
  endtask

  task automatic start_age(bit [31:0] period);
    int waited = 0;
    wait_buffer_empty();
    ring_write(REG_AGE_PERIOD, period);
    while (model.age_state != PASS_ACTIVE && waited < int'(period) + 600) begin
      cycles(8);
      waited += 8;
    end
    if (model.age_state != PASS_ACTIVE) fail($sformatf("no age pass started within %0d cycles of AGE_PERIOD = %0d", waited, period));
  endtask

  task automatic core_reset(int length);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(draw_range(300) / 1000.0);
    rst_n = 1;
  endtask

  // Both resets held from time 0, released in a random order, then the passes stopped
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (12 + draw_range(4)) @(posedge clk);
        #(draw_range(300) / 1000.0);
        rst_n = 1;
      end
      begin
        repeat (8 + draw_range(3)) @(posedge ring_clk);
        #(draw_range(1500) / 1000.0);
        ring_rst_n = 1;
      end
    join
    wait_running();
    ring_cycles(12);
    quiesce_passes();
  endtask

  // Every lossless queue congested with share 0, so every new flow is admitted
  task automatic admit_everything(bit [2:0] unit_shift = 3, bit [2:0] share_shift = 2);
    ring_write(REG_CTRL, ctrl_word(1, 3, unit_shift, share_shift, 3));
    ring_write(REG_CONGEST_DEPTH, 0);
    ring_write(REG_GRADIENT_MIN, 32'h8000);
    for (int q = 0; q < 64; q++) if (q % 4 != 3) update(6'(q), 1);
    drain();
  endtask

  // A directed step must have reached its case, so that the run cannot pass without it
  function automatic void reached(bit condition, string text);
    if (!condition) fail({"directed case not reached: ", text});
  endfunction

  task automatic counters_check();
    for (int address = REG_DESCRIPTORS; address <= REG_DEPTH_MALFORMED; address++) ring_check(12'(address));
    ring_check(REG_STATUS);
    ring_check(REG_PAUSE);
  endtask

  // ---------------------------------------------------------------- run: sustained workload
  typedef struct {
    bit [127:0] key;
    bit [5:0]   queue;
    int         weight;
    bit [13:0]  length;
  } flow_t;

  task automatic test_workload();
    flow_t     flows [$];
    int        total_weight;
    bit [23:0] depth [64];
    int        trend [64];
    longint    start_edge;
    longint    offered, accepted;
    int        permille;

    power_on();
    ring_write(REG_CTRL, ctrl_word(1, 3, 3, 2, 3));
    ring_write(REG_CONGEST_DEPTH, 24'h004000);
    ring_write(REG_GRADIENT_MIN, 16'h0010);
    ring_write(REG_XOFF_DEPTH, 24'h010000);
    ring_write(REG_XON_DEPTH, 24'h008000);
    start_sweep(64);
    ring_write(REG_AGE_PERIOD, 64);
    cycles(200);

    // a few elephants among many mice, on the 48 lossless queues
    total_weight = 0;
    for (int i = 0; i < 240; i++) begin
      flow_t f;
      int port = draw_range(15);
      f.key = random_key();
      f.queue = {4'(port), 2'(draw_range(2))};
      f.weight = i < 24 ? 40 : 2;
      f.length = i < 24 ? 14'(1200 + draw_range(7800)) : 14'(64 + draw_range(900));
      flows.push_back(f);
      total_weight += f.weight;
    end
    for (int q = 0; q < 64; q++) begin
      depth[q] = 24'(draw_range(20000));
      trend[q] = (q % 5 == 0) ? 90 : -20;
    end

    pass_random = 1;
    cim_ready_percent = 90;
    desc_gap_percent = 0;
    depth_gap_percent = 15;
    measure = 1;
    offered_cycles = 0;
    accepted_count = 0;
    start_edge = model.edge_count;
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    for (int cycle = 0; cycle < 6000; cycle++) begin
      if (desc_fifo.size() < 4)
        for (int n = 0; n < 4; n++) begin
          int pick = draw_range(total_weight - 1);
          int i = 0;
          while (pick >= flows[i].weight) begin
            pick -= flows[i].weight;
            i++;
          end
          send(flows[i].key, flows[i].queue, 14'(flows[i].length + draw_range(40)));
        end
      if (depth_fifo.size() < 2) begin
        int q = draw_range(63);
        int step = trend[q] + $signed(draw_range(400)) - 200;
        if (q % 4 == 3) step = $signed(draw_range(12000)) - 6000;
        if (int'(depth[q]) + step < 0) depth[q] = 0;
        else if (int'(depth[q]) + step > 200000) depth[q] = 200000;
        else depth[q] = 24'(int'(depth[q]) + step);
        if (draw_range(99) < 2) trend[q] = -trend[q];
        update(6'(q), depth[q]);
      end
      cycles(1);
    end
    measure = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    offered = offered_cycles;
    accepted = accepted_count;
    drain();
    permille = offered > 0 ? int'(accepted * 1000 / offered) : 0;
    $display("workload: %0d descriptors accepted in %0d cycles of offer, %0d cycles in all", accepted, offered, model.edge_count - start_edge);
    $display("FIGURE throughput_permille %0d", permille);
    $display("FIGURE latency_cycles %0d", model.descriptors_checked > 0 ? 8 : 0);
    if (permille < 981) fail($sformatf("throughput %0d per 1000 cycles, below 981", permille));
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: sketch
  bit [5:0] probe_low_queue;
  bit [5:0] probe_high_queue;

  // Two flows on the key's counters pin its estimate: one must be admitted, the other not
  task automatic probe_estimate(bit [127:0] key);
    bit [15:0] estimate;
    wait_buffer_empty();
    estimate = model.estimate_of(key);
    if (estimate >= 2) update(probe_low_queue, 24'(estimate) - 1);
    update(probe_high_queue, 24'(estimate));
    drain();
    if (estimate >= 2) send(twin_key(key), probe_low_queue, 0);
    send(twin_key(key), probe_high_queue, 0);
    drain();
  endtask

  // ---------------------------------------------------------------- exact estimates by row and lane
  int lane_minimum [SKETCH_ROWS][8];

  // A key on one given counter in every row, and in a given set unless set is negative
  function automatic bit [127:0] key_on_counters(bit [9:0] index [SKETCH_ROWS], int set = -1);
    bit [127:0] masks [$];
    bit values [$];
    for (int r = 0; r < SKETCH_ROWS; r++)
      for (int b = 0; b < 10; b++) begin
        masks.push_back(row_mask(r, b));
        values.push_back(index[r][b]);
      end
    if (set >= 0)
      for (int b = 0; b < 8; b++) begin
        masks.push_back(set_mask(b));
        values.push_back(set[b]);
      end
    return solve_key(masks, values);
  endfunction

  // A new flow on these counters, in a set that still has a free way
  function automatic bit [127:0] probe_flow(bit [9:0] index [SKETCH_ROWS]);
    int set;
    do set = draw_range(255); while (model.live_ways(8'(set)) > 2);
    return key_on_counters(index, set);
  endfunction

  // Admitted at share = estimate - 1 and refused at share = estimate; the low depth is one byte short of the next share
  task automatic probe_exact(bit [127:0] key);
    bit [9:0]  index [SKETCH_ROWS];
    bit [15:0] estimate;
    int        shift;
    int        least_row;
    int        least_count;
    longint    inserted;
    longint    passed;
    wait_buffer_empty();
    for (int r = 0; r < SKETCH_ROWS; r++) index[r] = row_index(key, r);
    estimate = model.estimate_of(key);
    if (estimate < 2) return;
    least_row = 0;
    least_count = 0;
    for (int r = 0; r < SKETCH_ROWS; r++)
      if (model.sketch[r][index[r]] == estimate) begin
        least_row = r;
        least_count++;
      end
    if (least_count == 1) lane_minimum[least_row][index[least_row][2:0]]++;
    shift = model.config_now.unit_shift + model.config_now.share_shift;
    update(probe_low_queue, 24'((longint'(estimate) << shift) - 1));
    update(probe_high_queue, 24'(longint'(estimate) << shift));
    drain();
    inserted = model.outcome_count[ACT_INSERT];
    passed = model.outcome_count[ACT_PASS];
    send(probe_flow(index), probe_low_queue, 0);
    send(probe_flow(index), probe_high_queue, 0);
    drain();
    reached(model.outcome_count[ACT_INSERT] - inserted == 1 && model.outcome_count[ACT_PASS] - passed == 1,
            "probe admitted at share = estimate - 1 and refused at share = estimate");
  endtask

  // Eight keys on the eight lanes of one sketch word in one row, each with its other rows loaded far
  // above, so that a probe reads that row alone; every row in turn. With across_step the additions
  // straddle the slot whose sweep step halves that word.
  task automatic estimate_lanes(bit [5:0] queue, bit across_step);
    foreach (lane_minimum[r, l]) lane_minimum[r][l] = 0;
    for (int row = 0; row < SKETCH_ROWS; row++) begin
      bit [6:0]   word;
      bit [127:0] lane_key [8];
      int         order [$];
      bit         loaded;
      // a word whose counters earlier heavy flows left low
      do begin
        word = 7'(draw());
        loaded = 0;
        for (int lane = 0; lane < 8; lane++) if (model.sketch[row][{word, 3'(lane)}] > 4096) loaded = 1;
      end while (loaded);
      for (int lane = 0; lane < 8; lane++) begin
        bit [9:0]   index [SKETCH_ROWS];
        bit [127:0] heavy;
        for (int r = 0; r < SKETCH_ROWS; r++) index[r] = 10'(draw());
        index[row] = {word, 3'(lane)};
        lane_key[lane] = key_on_counters(index);
        do index[row] = 10'(draw()); while (index[row][9:3] == word);
        heavy = key_on_counters(index);
        repeat (3) send(heavy, queue, 14'd16383);
        order.push_back(lane);
      end

      if (across_step) begin
        int waited = 0;
        drain(2);
        while (model.sweep_step != word && waited < 20000) begin
          cycles(4);
          waited += 4;
        end
        reached(model.sweep_state == PASS_ACTIVE && model.sweep_step == word, "sweep step of the lanes' word ahead");
        wait_accept_phase(36 + draw_range(8));
        // six rounds of all lanes, so that every lane meets the step's slot at many distances
        repeat (6) begin
          order.shuffle();
          foreach (order[i]) send(lane_key[order[i]], queue, 14'(40 + draw_range(200)));
          if (draw_range(1) == 0) idle_cycles(1);
        end
      end else begin
        // every lane once back to back, then at random distances with gaps
        order.shuffle();
        foreach (order[i]) send(lane_key[order[i]], queue, 14'(40 + draw_range(600)));
        for (int i = 0; i < 16; i++) begin
          send(lane_key[draw_range(7)], queue, 14'(40 + draw_range(600)));
          if (draw_range(2) == 0) idle_cycles(1 + draw_range(3));
        end
      end
      drain();

      order.shuffle();
      foreach (order[i]) probe_exact(lane_key[order[i]]);
    end
    foreach (lane_minimum[r, l])
      if (lane_minimum[r][l] == 0) reached(0, $sformatf("estimate probe with row %0d lane %0d as the only minimum", r, l));
  endtask

  task automatic test_sketch();
    bit [127:0] a, b, c, s, keys [$];
    bit [5:0]   quiet_queue;

    power_on();
    ring_write(REG_CTRL, ctrl_word(1, 3, 0, 0, 3));
    ring_write(REG_CONGEST_DEPTH, 0);
    ring_write(REG_GRADIENT_MIN, 32'h8000);
    probe_low_queue = {4'd15, 2'd0};
    probe_high_queue = {4'd15, 2'd1};
    quiet_queue = {4'd0, 2'd0};
    cim_ready_percent = 100;

    // same counter at distances 1 to 3, and a neighbour on one row only
    a = random_key();
    b = neighbour_key(a);
    send(a, quiet_queue, 100);
    send(a, quiet_queue, 200);
    send(b, quiet_queue, 300);
    send(a, quiet_queue, 400);
    send(random_key(), quiet_queue, 7);
    send(b, quiet_queue, 500);
    send(a, quiet_queue, 600);
    send(random_key(), quiet_queue, 9);
    send(random_key(), quiet_queue, 11);
    send(a, quiet_queue, 700);
    send(b, quiet_queue, 800);
    send(b, quiet_queue, 900);
    probe_estimate(a);
    probe_estimate(b);

    // saturation at 65,535
    s = random_key();
    repeat (5) send(s, quiet_queue, 14'd16383);
    probe_estimate(s);
    send(s, quiet_queue, 14'd16383);
    send(s, quiet_queue, 1);
    probe_estimate(s);

    // every row and lane as the minimum, without the sweep
    estimate_lanes(quiet_queue, 0);

    // sweep steps against descriptors on the same word, before and after the slot
    start_sweep(64);
    for (int trial = 0; trial < 3; trial++) begin
      bit [6:0] word;
      wait_accept_phase(10);
      word = 7'(model.sweep_step + 2);
      c = key_in_word(word);
      send(c, quiet_queue, 14'(3000 + trial * 1000));
      send(c, quiet_queue, 14'(2000));
      drain(2);
      while (model.sweep_step != word) cycles(16);
      wait_accept_phase(60 - trial);
      for (int i = 0; i < 3 + trial; i++) send(c, quiet_queue, 14'(100 + 10 * i));
      send(twin_key(c), probe_low_queue, 0);
      drain();
      probe_estimate(c);
    end

    // every row and lane again, with the word's sweep step among the additions
    estimate_lanes(quiet_queue, 1);

    // random traffic on shared counters with the sweep running
    ring_write(REG_CTRL, ctrl_word(1, 3, 2, 0, 3));
    for (int i = 0; i < 12; i++) keys.push_back(i % 3 == 2 ? neighbour_key(keys[i-1]) : random_key());
    for (int i = 0; i < 600; i++) send(keys[draw_range(keys.size() - 1)], quiet_queue, 14'(draw_range(16383)));
    drain();
    foreach (keys[i]) probe_estimate(keys[i]);
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: every hash output bit
  function automatic bit [127:0] key_with_row(int row, bit [9:0] index);
    bit [127:0] masks [$];
    bit values [$];
    for (int b = 0; b < 10; b++) begin
      masks.push_back(row_mask(row, b));
      values.push_back(index[b]);
    end
    return solve_key(masks, values);
  endfunction

  // Heavy flows on the key's other rows leave this row the minimum, so a probe reads it alone
  task automatic boost_other_rows(bit [127:0] key, int row, bit [5:0] queue);
    for (int j = 0; j < SKETCH_ROWS; j++) begin
      bit [127:0] heavy;
      if (j == row) continue;
      do heavy = key_with_row(j, row_index(key, j)); while (row_index(heavy, row) == row_index(key, row));
      send(heavy, queue, 14'd12000);
      send(heavy, queue, 14'd12000);
    end
  endtask

  task automatic test_hash();
    bit [5:0]   quiet_queue;
    bit [127:0] pairs [$];
    bit [127:0] sets [$];
    bit [7:0]   used [$];

    power_on();
    ring_write(REG_CTRL, ctrl_word(1, 3, 0, 0, 3));
    ring_write(REG_CONGEST_DEPTH, 0);
    ring_write(REG_GRADIENT_MIN, 32'h8000);
    for (int q = 0; q < 64; q++) if (q % 4 != 3 && q != 0) update(6'(q), 1);
    probe_low_queue = {4'd15, 2'd0};
    probe_high_queue = {4'd15, 2'd1};
    quiet_queue = {4'd0, 2'd0};
    cim_ready_percent = 100;

    // a counter index one bit away must not share the counter, in any row, bank or lane
    for (int r = 0; r < SKETCH_ROWS; r++)
      for (int b = 0; b < 10; b++) begin
        bit [127:0] light = random_key();
        bit [127:0] heavy;
        do heavy = key_with_row(r, row_index(light, r) ^ (10'd1 << b)); while (row_index(heavy, (r + 1) % SKETCH_ROWS) == row_index(light, (r + 1) % SKETCH_ROWS));
        repeat (3) send(heavy, quiet_queue, 14'd16000);
        boost_other_rows(light, r, quiet_queue);
        send(light, quiet_queue, 14'(200 + draw_range(500)));
        probe_estimate(light);
      end

    // two flows whose signatures differ in one bit are two flows
    for (int b = 0; b < 24; b++) begin
      bit [127:0] first;
      bit [127:0] masks [$];
      bit values [$];
      bit [23:0] signature;
      bit [7:0] set;
      do first = random_key(); while (model.live_ways(set_of(first)) > 1 || set_of(first) inside {used});
      used.push_back(set_of(first));
      signature = signature_of(first) ^ (24'd1 << b);
      set = set_of(first);
      for (int i = 0; i < 24; i++) begin
        masks.push_back(signature_mask(i));
        values.push_back(signature[i]);
      end
      for (int i = 0; i < 8; i++) begin
        masks.push_back(set_mask(i));
        values.push_back(set[i]);
      end
      pairs.push_back(first);
      pairs.push_back(solve_key(masks, values));
    end
    insert_flows(pairs, {4'd3, 2'd0});

    // a set index one bit away is another set, so a fifth flow still finds a way
    for (int b = 0; b < 8; b++) begin
      bit [7:0] set;
      do set = 8'(draw());
      while (model.live_ways(set) != 0 || model.live_ways(set ^ (8'd1 << b)) != 0 || set inside {used} || (set ^ (8'd1 << b)) inside {used});
      used.push_back(set);
      used.push_back(set ^ (8'd1 << b));
      for (int i = 0; i < 4; i++) sets.push_back(key_in_set(set));
      sets.push_back(key_in_set(set ^ (8'd1 << b)));
    end
    insert_flows(sets, {4'd4, 2'd1});
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: flow table, buffer and messages
  task automatic test_table();
    bit [127:0] a, k, f [$], fill [$], none [$];
    bit [7:0]   set;
    longint     accepted_at;
    longint     base_insert, base_hit, base_refused, base_pass;

    power_on();
    admit_everything();
    guard_enable = 1;
    guard_low = 12;
    guard_high = 50;
    cim_ready_percent = 100;

    // one new flow back to back: insert with marker, then hits
    base_insert = model.outcome_count[ACT_INSERT];
    base_hit = model.outcome_count[ACT_HIT];
    a = random_key();
    repeat (4) send(a, {4'd1, 2'd0}, 300);
    // one key to two ports is two flows
    k = random_key();
    send(k, {4'd2, 2'd0}, 300);
    send(k, {4'd9, 2'd1}, 300);
    send(k, {4'd2, 2'd0}, 300);
    send(k, {4'd9, 2'd1}, 300);
    // descriptors of the isolation class always pass
    send(random_key(), {4'd3, 2'd3}, 300);
    wait_buffer_empty();
    reached(model.outcome_count[ACT_INSERT] - base_insert == 3 && model.outcome_count[ACT_HIT] - base_hit == 5,
            "insert then hits for one flow, and two flows for one key");

    // R1: the last free way of a set goes to the first of two new flows
    do set = 8'(draw()); while (model.live_ways(set) != 0);
    for (int i = 0; i < 6; i++) f.push_back(key_in_set(set));
    for (int i = 0; i < 3; i++) send(f[i], {4'(i), 2'd1}, 500);
    wait_buffer_empty();
    reached(model.live_ways(set) == 3, "three live ways in the set");
    base_refused = model.outcome_count[ACT_REFUSED];
    send(f[3], {4'd7, 2'd2}, 500);
    send(f[4], {4'd8, 2'd2}, 500);
    send(f[4], {4'd8, 2'd2}, 500);
    wait_buffer_empty();
    send(f[5], {4'd8, 2'd0}, 500);
    send(f[3], {4'd7, 2'd2}, 500);
    wait_buffer_empty();
    reached(model.live_ways(set) == 4 && model.outcome_count[ACT_REFUSED] - base_refused == 3, "the last free way taken once, then refusals");

    // a full pending-write buffer refuses the ninth insert, then takes it once a write is done
    for (int i = 0; i < 9; i++) fill.push_back(key_with_room(fill));
    base_refused = model.outcome_count[ACT_REFUSED];
    foreach (fill[i]) send(fill[i], {4'(i), 2'd2}, 700);
    drain();
    reached(model.outcome_count[ACT_REFUSED] - base_refused == 1 && model.age_of(fill[8], {4'd8, 2'd2}) == 0, "ninth insert refused on a full buffer");
    cycles(200);
    send(fill[8], {4'd8, 2'd2}, 700);
    wait_buffer_empty();
    reached(model.age_of(fill[8], {4'd8, 2'd2}) == 3, "refused flow inserted once the buffer has room");

    // a full message queue drops the ninth message, also when ready meets the push
    cim_ready_percent = 0;
    fill.delete();
    for (int i = 0; i < 8; i++) begin
      fill.push_back(key_with_room(fill));
      send(fill[i], {4'(15 - i), 2'd0}, 900);
    end
    wait_buffer_empty();
    send(key_with_room(none), {4'd4, 2'd1}, 900);
    wait_buffer_empty();
    wait_accept_phase(20);
    send(key_with_room(none), {4'd5, 2'd1}, 900);
    while (desc_fifo.size() > 0) cycles(1);
    accepted_at = model.edge_count;
    cim_ready_edge = accepted_at + 7;
    cim_ready_percent = -1;
    cycles(20);
    counters_check();
    reached(model.counter_now(CNT_MSG_DROPPED) == 2, "two messages dropped on a full queue, one as ready met the push");
    cim_ready_percent = 100;
    cycles(30);

    // a flow two cycles behind its own insert: back to back, one apart, a gap, and a slot between
    wait_buffer_empty();
    guard_enable = 0;
    begin
      bit [127:0] flow [$];
      bit [127:0] other;
      longint     inserted = model.outcome_count[ACT_INSERT];
      for (int i = 0; i < 4; i++) flow.push_back(key_with_room(flow));
      other = key_with_room(flow);
      wait_accept_phase(20);
      repeat (3) send(flow[0], {4'd10, 2'd0}, 300);
      send(flow[1], {4'd10, 2'd1}, 300);
      send(other, {4'd2, 2'd2}, 300);
      send(flow[1], {4'd10, 2'd1}, 300);
      send(flow[2], {4'd11, 2'd1}, 300);
      idle_cycles(1);
      send(flow[2], {4'd11, 2'd1}, 300);
      drain();
      wait_accept_phase(62);
      send(flow[3], {4'd11, 2'd2}, 300);
      send(flow[3], {4'd11, 2'd2}, 300);
      wait_buffer_empty();
      reached(model.outcome_count[ACT_INSERT] - inserted == 5, "one insert for each flow two behind its insert, across a gap and a slot");
    end

    // a flow every cycle across its insert's engine read and RAM write
    begin
      bit [127:0] flow = key_with_room(none);
      longint     inserted = model.outcome_count[ACT_INSERT];
      repeat (220) send(flow, {4'd12, 2'd0}, 300);
      wait_buffer_empty();
      reached(model.outcome_count[ACT_INSERT] - inserted == 1, "one insert for a flow sent through its write window");
    end
    guard_enable = 1;

    // clearing ENABLE passes an isolated flow, and the isolation class can move
    guard_enable = 0;
    drain();
    cycles(20);
    ring_write(REG_CTRL, ctrl_word(0, 3, 3, 2, 3));
    base_pass = model.outcome_count[ACT_PASS];
    send(a, {4'd1, 2'd0}, 300);
    drain();
    reached(model.outcome_count[ACT_PASS] - base_pass == 1, "an isolated flow passes with ENABLE cleared");
    ring_write(REG_CTRL, ctrl_word(1, 3, 3, 2, 3));
    send(a, {4'd1, 2'd0}, 300);
    drain();
    ring_write(REG_CTRL, ctrl_word(1, 1, 3, 2, 3));
    for (int q = 0; q < 64; q++) if (q % 4 == 3) update(6'(q), 1);
    drain();
    guard_enable = 1;
    send(random_key(), {4'd6, 2'd3}, 300);
    send(random_key(), {4'd6, 2'd1}, 300);
    send(a, {4'd1, 2'd0}, 300);
    wait_buffer_empty();

    // dense random traffic over a few sets
    guard_enable = 0;
    cim_ready_percent = 70;
    model.strict_timing = 0;
    begin
      bit [127:0] pool [$];
      for (int i = 0; i < 40; i++) pool.push_back(key_in_set(8'(draw_range(5))));
      for (int i = 0; i < 1500; i++) send(pool[draw_range(pool.size() - 1)], {4'(draw_range(15)), 2'(draw_range(2))}, 14'(draw_range(3000)));
    end
    drain();
    cim_ready_percent = 100;
    wait_buffer_empty();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: queue state and pause
  task automatic test_queue();
    bit [5:0] iso_queue;
    bit [23:0] depths [$];

    power_on();
    ring_write(REG_CTRL, ctrl_word(1, 3, 0, 0, 3));
    ring_write(REG_CONGEST_DEPTH, 1000);
    ring_write(REG_GRADIENT_MIN, 0);
    ring_write(REG_XOFF_DEPTH, 5000);
    ring_write(REG_XON_DEPTH, 2000);
    cim_ready_percent = 100;

    // hysteresis on one port, spaced and back to back
    iso_queue = {4'd3, 2'd3};
    depths = '{1000, 3000, 6000, 3000, 1500, 5001, 5000, 2000, 1999, 5001, 2000, 1999, 0, 7000, 4999, 2001};
    foreach (depths[i]) begin
      update(iso_queue, depths[i]);
      cycles(6);
    end
    foreach (depths[i]) update(iso_queue, depths[i]);
    foreach (depths[i]) update({4'(i), 2'd3}, depths[i]);
    drain();
    // malformed updates change nothing
    depth_fifo.push_back(64'h0000_0004_0300_FFFF | (64'd1 << 40));
    depth_fifo.push_back(64'h8000_0000_0F00_FFFF);
    update({4'd7, 2'd3}, 6000);
    depth_fifo.push_back(depth_update({4'd7, 2'd3}, 0) | (64'd1 << 63));
    drain();

    // back-to-back updates of one queue; GRADIENT_MIN set at the gradient that the last one leaves pins it
    for (int round = 0; round < 48; round++) begin
      bit [5:0]  q = {4'(draw_range(15)), 2'(draw_range(2))};
      int        count = 1 + draw_range(5);
      bit [23:0] last_depth = 24'(2000 + draw_range(9000));
      bit signed [15:0] predicted;
      ring_write(REG_CTRL, ctrl_word(1, 3, 3'(round % 3), 3'(round % 4), 4'(round % 16)));
      if (round % 8 == 0) ring_write(REG_CONGEST_DEPTH, 24'(1000 + draw_range(1000)));
      for (int i = 0; i < count; i++) update(q, 24'(draw_range(12000)));
      if (draw_range(3) == 0) update({4'(draw_range(15)), 2'(draw_range(2))}, 24'(draw_range(9000)));
      drain(6);
      if (round % 5 == 4) last_depth = model.config_now.congest_depth + 24'(round % 2);
      predicted = model.gradient_after(q, last_depth);
      ring_write(REG_GRADIENT_MIN, {16'd0, 16'(predicted - 16'sd1 + 16'(round % 2))});
      update(q, last_depth);
      drain(6);
      for (int edge_case = 0; edge_case < 2; edge_case++) begin
        bit [127:0] key = random_key();
        int base = model.estimate_of(key);
        int target = model.share[q] + edge_case - base;
        if (target < 0) target = 0;
        target = target << model.config_now.unit_shift;
        if (target > 16383) target = 16383;
        send(key, q, 14'(target));
      end
      wait_buffer_empty();
    end
    ring_write(REG_CTRL, ctrl_word(1, 3, 0, 0, 3));
    ring_write(REG_GRADIENT_MIN, 0);

    // every cycle, all queues, with a few malformed ones
    for (int i = 0; i < 1500; i++) begin
      bit [63:0] u = depth_update(6'(draw_range(63)), 24'(draw_range(12000)));
      if (draw_range(99) < 5) u[30 + draw_range(33)] = 1;
      depth_fifo.push_back(u);
      if (i % 50 == 0) send(random_key(), 6'(draw_range(63)), 14'(draw_range(16383)));
    end
    drain();

    // the isolation class moves: pause follows the new class
    ring_write(REG_CTRL, ctrl_word(1, 0, 0, 0, 3));
    for (int p = 0; p < 16; p++) update({4'(p), 2'd0}, 24'(p % 2 ? 6000 : 100));
    for (int p = 0; p < 16; p++) update({4'(p), 2'd3}, 24'(p % 2 ? 100 : 6000));
    drain();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: hold-off
  task automatic send_in_window(bit [127:0] key, bit [5:0] queue, int count = 1);
    wait_accept_phase(16);
    repeat (count) send(key, queue, 600);
    drain();
  endtask

  // Insert flows a few at a time, so that none is refused for a full buffer
  task automatic insert_each(bit [127:0] keys [$], bit [5:0] queues [$]);
    for (int attempt = 0; attempt < 3; attempt++) begin
      int sent = 0;
      wait_buffer_empty(8000);
      foreach (keys[i]) begin
        if (model.age_of(keys[i], queues[i]) != 0) continue;
        if (sent == 6) begin
          wait_buffer_empty(8000);
          sent = 0;
        end
        if (sent == 0) wait_accept_phase(16);
        send(keys[i], queues[i], 600);
        sent++;
      end
      drain();
    end
    wait_buffer_empty(8000);
    foreach (keys[i]) if (model.age_of(keys[i], queues[i]) == 0) fail("a flow could not be inserted");
  endtask

  task automatic insert_flows(bit [127:0] keys [$], bit [5:0] queue);
    bit [5:0] queues [$];
    foreach (keys[i]) queues.push_back(queue);
    insert_each(keys, queues);
  endtask

  task automatic wait_age(bit [127:0] key, bit [5:0] queue, int age, int limit = 120000);
    int waited = 0;
    while (model.age_of(key, queue) != age && waited < limit) begin
      cycles(64);
      waited += 64;
    end
    if (model.age_of(key, queue) != age) fail($sformatf("flow did not reach age %0d", age));
  endtask

  task automatic wait_visits(bit [7:0] set, longint visits, int limit = 200000);
    int waited = 0;
    while (model.age_visits[set] < visits && waited < limit) begin
      cycles(64);
      waited += 64;
    end
  endtask

  task automatic test_holdoff();
    bit [127:0] burst_key, group [$], lone, fill [$];
    bit [5:0]   burst_queue, group_queue, lone_queue;
    longint     visits;

    power_on();
    admit_everything();
    guard_enable = 1;
    guard_low = 12;
    guard_high = 50;
    cim_ready_percent = 100;
    start_age(1000);

    // an insert decided between the age read and the age write of its set keeps age 3 through the pass
    begin
      bit [127:0] flow = key_in_set(8'd6);
      while (!(model.age_set == 6 && model.age_read_done)) cycles(1);
      send_in_window(flow, {4'd6, 2'd0});
      guard_enable = 0;
      repeat (300) send(flow, {4'd6, 2'd0}, 600);
      drain();
      guard_enable = 1;
      reached(model.age_visits[6] == 1 && model.age_of(flow, {4'd6, 2'd0}) == 3, "insert between the age read and write of its set stays at age 3");
      reached(model.outcome_count[ACT_INSERT] == 1, "one insert for the flow");
    end

    // flows in sets that the pass reaches early
    burst_key = key_in_set(8'd12);
    burst_queue = {4'd2, 2'd0};
    lone = key_in_set(8'd14);
    lone_queue = {4'd3, 2'd1};
    group_queue = {4'd4, 2'd2};
    for (int i = 0; i < 9; i++) group.push_back(key_in_set(8'(30 + i / 3)));
    insert_flows('{burst_key}, burst_queue);
    insert_flows('{lone}, lone_queue);
    insert_flows(group, group_queue);
    visits = model.age_visits[12];

    // a burst on every third tick sends one message per burst
    for (int burst = 1; burst <= 2; burst++) begin
      longint messages_before;
      wait_visits(8'd12, visits + 3 * burst);
      reached(model.age_of(burst_key, burst_queue) == 1, "bursting flow expired at its third tick");
      messages_before = model.counter_now(CNT_MESSAGES);
      send_in_window(burst_key, burst_queue, 12);
      send_in_window(burst_key, burst_queue, 3);
      reached(model.counter_now(CNT_MESSAGES) - messages_before == 1, "one message for a burst");
      if (burst == 1) begin
        // nine expired flows at once: eight refreshes fill the buffer, the ninth is deferred
        foreach (group[i]) wait_age(group[i], group_queue, 1);
        wait_buffer_empty(8000);
        wait_accept_phase(14);
        foreach (group[i]) send(group[i], group_queue, 600);
        send(group[8], group_queue, 600);
        drain();
        reached(model.counter_now(CNT_DEFERRED) == 2 && model.age_of(group[8], group_queue) == 1, "ninth expired flow deferred twice");
        cycles(64 * 3);
        send_in_window(group[8], group_queue, 2);
        reached(model.age_of(group[8], group_queue) == 3, "deferred refresh taken once the buffer has room");

        // a full message queue drops the refresh's message, and the refresh stands
        wait_buffer_empty(8000);
        cim_ready_percent = 0;
        for (int i = 0; i < 8; i++) begin
          fill.push_back(random_key());
          send(fill[i], {4'(i), 2'd1}, 900);
        end
        wait_buffer_empty(8000);
        wait_age(lone, lone_queue, 1);
        send_in_window(lone, lone_queue);
        reached(model.counter_now(CNT_MSG_DROPPED) == 1 && model.age_of(lone, lone_queue) == 3, "refresh stands when its message is dropped");
        wait_buffer_empty(8000);
        cim_ready_percent = 100;
        cycles(40);
        send_in_window(lone, lone_queue, 2);
      end
    end
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: retirement
  // One flow per port, four to a set. Each port's isolation queue reports empty one edge before
  // RETIRE_DELAY after its last departure, and on even ports again at RETIRE_DELAY, so the next
  // age pass retires the even ports' flows, four from one read in the first set.
  task automatic test_retire();
    bit [127:0] flow [16];
    bit [127:0] port_flow [16];
    bit [127:0] newcomer, neighbour, fill [$];
    longint     base_pass, base_refused, base_messages, base_deferred;

    power_on();
    admit_everything();
    ring_write(REG_RETIRE_DELAY, 64);
    guard_enable = 1;
    guard_low = 12;
    guard_high = 50;
    cim_ready_percent = 100;
    start_age(1000);

    for (int p = 0; p < 16; p++) begin
      int set = p < 8 ? 60 + (p % 2) : 62 + (p % 2);
      flow[p] = key_in_set(8'(set));
      port_flow[p] = key_in_set(8'(100 + p));
    end
    for (int p = 0; p < 16; p++) begin
      insert_flows('{flow[p]}, {4'(p), 2'd0});
      insert_flows('{port_flow[p]}, {4'(p), 2'd1});
    end
    for (int p = 0; p < 16; p++) wait_age(flow[p], {4'(p), 2'd0}, 1, 150000);
    newcomer = key_in_set(8'd60);
    update({4'd0, 2'd0}, 0);

    // each port's last departure, then empty reports one edge short of RETIRE_DELAY and exactly at it
    while (model.age_set < 70 || model.age_set > 200) cycles(64);
    for (int p = 0; p < 16; p++) begin
      send_in_window(port_flow[p], {4'(p), 2'd1});
      update_at(model.last_departure[p] + 64 - 1, {4'(p), 2'd3}, 0);
      update_at(model.last_departure[p] + 64, {4'(p), 2'd3}, 24'(p % 2 ? 5 : 0));
    end
    drain();

    // four retirements from one read; a way stays taken until the engine reads its retirement
    while (!model.retirement_queued(8'd60)) cycles(16);
    reached(model.buffer.size() == 4, "four retirements queued by one age read");
    cycles(16);
    base_refused = model.outcome_count[ACT_REFUSED];
    send_in_window(newcomer, {4'd3, 2'd2});
    reached(model.outcome_count[ACT_REFUSED] - base_refused == 1, "new flow refused while the set's retirements are queued");

    // a hit on the third turns only that one into a refresh
    base_messages = model.counter_now(CNT_MESSAGES);
    send_in_window(flow[4], {4'd4, 2'd0});
    reached(model.outcome_count[ACT_CONVERT] == 1, "hit turns a queued retirement into a refresh");

    // from the engine's read on the first flow is gone, also for lookups that read the RAM before its write
    while (!(model.buffer.size() > 0 && model.buffer[0].set == 60 && model.buffer[0].way == 0 && model.buffer[0].read_done)) cycles(1);
    guard_enable = 0;
    base_pass = model.outcome_count[ACT_PASS];
    repeat (80) send(flow[0], {4'd0, 2'd0}, 600);
    drain();
    reached(model.outcome_count[ACT_PASS] - base_pass == 80, "retired flow passes from the slot of its engine read");

    // the refreshed flow every cycle sends no further message
    repeat (200) send(flow[4], {4'd4, 2'd0}, 600);
    drain();
    guard_enable = 1;
    reached(model.counter_now(CNT_MESSAGES) - base_messages == 1, "one message for the refreshed flow");

    // another flow of port 10 leaves isolated after the read, so that retirement is dropped
    while (!model.retirement_queued(8'd62)) cycles(16);
    send_in_window(port_flow[10], {4'd10, 2'd1});
    wait_buffer_empty(8000);
    cycles(64 * 4);
    reached(model.counter_now(CNT_RETIRED) == 6, "retirements of ports 0, 2, 6, 8, 12 and 14 written, 10 dropped");

    // retired flows go back to their original queue, the others stay isolated
    ring_write(REG_CONGEST_DEPTH, 40000);
    for (int p = 0; p < 16; p++) update({4'(p), 2'd0}, 1);
    drain();
    base_pass = model.outcome_count[ACT_PASS];
    for (int p = 0; p < 16; p++) if (p != 10) send_in_window(flow[p], {4'(p), 2'd0});
    reached(model.outcome_count[ACT_PASS] - base_pass == 6, "six retired flows back on their original queue");

    // next pass: port 10's flow drains, and its retirement meets a full buffer and a hit just before the engine reads it
    ring_write(REG_CONGEST_DEPTH, 0);
    neighbour = key_in_set(8'd62);
    update({4'd14, 2'd2}, 0);
    while (model.age_set < 70 || model.age_set > 200) cycles(64);
    update({4'd10, 2'd3}, 0);
    drain();
    reached(model.drained[10] && model.age_of(flow[10], {4'd10, 2'd0}) == 1, "port 10 drained with its flow expired");
    base_messages = model.counter_now(CNT_MESSAGES);
    base_deferred = model.counter_now(CNT_DEFERRED);
    while (!model.retirement_queued(8'd62)) cycles(1);
    wait_accept_phase(12);
    for (int i = 0; i < 7; i++) begin
      fill.push_back(key_in_set(8'(150 + i)));
      send(fill[i], {4'd15, 2'd1}, 600);
    end
    update({4'd14, 2'd2}, 1);
    drain();
    reached(model.buffer.size() == 8, "retirement and seven inserts fill the buffer");
    guard_enable = 0;
    wait_accept_phase(62);
    cycles(2);
    wait_accept_phase(62);
    send(flow[10], {4'd10, 2'd0}, 600);
    drain(2);
    // the flow in the eight cycles before each of the next four slots, a new flow of the set between
    wait_accept_phase(0);
    repeat (4) begin
      repeat (51) send(neighbour, {4'd14, 2'd2}, 600);
      idle_cycles(4);
      repeat (8) send(flow[10], {4'd10, 2'd0}, 600);
    end
    drain();
    guard_enable = 1;
    wait_buffer_empty(8000);
    reached(model.counter_now(CNT_MESSAGES) - base_messages >= 2 && model.counter_now(CNT_DEFERRED) == base_deferred
            && model.age_of(flow[10], {4'd10, 2'd0}) == 3,
            "hit just before the engine reads the retirement refreshes in place, never deferred");
    counters_check();
    retire_boundaries();
  endtask

  // ---------------------------------------------------------------- retirement timing after a core reset
  // Three groups of four sets hold a flow of every port, one port to a way. Before the age pass reaches
  // a group, every port leaves a descriptor isolated and reports its isolation queue empty one edge
  // short of RETIRE_DELAY, and the group's chosen ports report again exactly at it. Each set of the
  // group then retires one to four entries from one read, and some hits turn them into refreshes.
  localparam int BOUNDARY_SETS [3] = '{64, 128, 192};
  localparam int PORT_FLOW_SET = 4;

  function automatic bit retirement_unread(int set, int way);
    foreach (model.buffer[i])
      if (model.buffer[i].kind == KIND_RETIRE && model.buffer[i].set == set && model.buffer[i].way == way && !model.buffer[i].read_done)
        return 1;
    return 0;
  endfunction

  task automatic wait_age_set(int low, int high);
    int waited = 0;
    while (!(model.age_state == PASS_ACTIVE && model.age_set >= low && model.age_set <= high) && waited < 80000) begin
      cycles(8);
      waited += 8;
    end
    reached(waited < 80000, $sformatf("age pass between sets %0d and %0d", low, high));
  endtask

  // Departures of four ports two cycles apart, then each port's empty reports around RETIRE_DELAY
  task automatic empty_reports(bit [127:0] port_flow [16], int first, bit [15:0] drain_mask);
    longint    start = model.edge_count;
    longint    edges [$];
    bit [5:0]  queues [$];
    bit [23:0] depths [$];
    wait_accept_phase(14);
    for (int p = first; p < first + 4; p++) begin
      send(port_flow[p], {4'(p), 2'd1}, 600);
      idle_cycles(1);
    end
    while (desc_fifo.size() > 0) cycles(1);
    cycles(10);
    for (int p = first; p < first + 4; p++) begin
      longint at = model.last_departure[p] + model.config_now.retire_delay;
      reached(model.last_departure[p] > start, $sformatf("departure of port %0d before its empty reports", p));
      edges.push_back(at - 1);
      queues.push_back({4'(p), 2'd3});
      depths.push_back(0);
      edges.push_back(at);
      queues.push_back({4'(p), 2'd3});
      depths.push_back(drain_mask[p] ? 24'd0 : 24'd5);
    end
    // ports leave in order and two edges apart, so the reports are in edge order
    foreach (edges[i]) update_at(edges[i], queues[i], depths[i]);
  endtask

  task automatic retire_boundaries();
    bit [15:0]  delay [3] = '{16'h0027, 16'h0053, 16'h0400};
    bit [15:0]  drain_mask [3] = '{16'hFE38, 16'h2BA1, 16'hD4F6};
    bit [15:0]  hit_mask [3] = '{16'h0400, 16'h0081, 16'h9000};
    bit [127:0] port_flow [16];
    bit [127:0] flow [3][16];
    bit [127:0] keys [$];
    bit [5:0]   queues [$];
    longint     base_retired;
    int         expected;

    drain();
    core_reset(12);
    desc_fifo.delete();
    depth_fifo.delete();
    wait_running();

    // the first empty reports after the reset, from four edges before RETIRE_DELAY to three after
    for (int i = 0; i < 8; i++) update_at(model.ready_edge + model.config_now.retire_delay - 4 + i, {4'(i), 2'd3}, 0);
    drain();
    ring_cycles(12);
    quiesce_passes();
    admit_everything();
    guard_enable = 1;
    guard_low = 12;
    guard_high = 50;
    cim_ready_percent = 100;

    for (int p = 0; p < 16; p++) begin
      port_flow[p] = key_in_set(8'(PORT_FLOW_SET + p / 4));
      keys.push_back(port_flow[p]);
      queues.push_back({4'(p), 2'd1});
    end
    for (int g = 0; g < 3; g++)
      for (int p = 0; p < 16; p++) begin
        flow[g][p] = key_in_set(8'(BOUNDARY_SETS[g] + p / 4));
        keys.push_back(flow[g][p]);
        queues.push_back({4'(p), 2'd2});
      end
    insert_each(keys, queues);
    for (int g = 0; g < 3; g++)
      for (int p = 0; p < 16; p++)
        reached(model.table_view[BOUNDARY_SETS[g] + p / 4][p % 4].queue == {4'(p), 2'd2}, "one port to a way in the boundary sets");
    start_age(1000);
    foreach (keys[i]) wait_age(keys[i], queues[i], 1, 150000);

    base_retired = model.counter_now(CNT_RETIRED);
    expected = 0;
    for (int g = 0; g < 3; g++) begin
      wait_age_set(BOUNDARY_SETS[g] - 56, BOUNDARY_SETS[g] - 40);
      ring_write(REG_RETIRE_DELAY, delay[g]);
      for (int first = 0; first < 16; first += 4) empty_reports(port_flow, first, drain_mask[g]);
      reached(model.age_set < BOUNDARY_SETS[g], "empty reports done before the age pass reaches their sets");
      if (g == 2) ring_write(REG_AGE_PERIOD, 0);

      // hits on waiting retirements, before the engine reads them
      for (int k = 0; k < 4; k++) begin
        bit [3:0] hits = hit_mask[g][4 * k +: 4];
        int waited = 0;
        if (hits == 0) continue;
        while (waited < 20000) begin
          bit all_waiting = 1;
          for (int w = 0; w < 4; w++) if (hits[w] && !retirement_unread(BOUNDARY_SETS[g] + k, w)) all_waiting = 0;
          if (all_waiting) break;
          cycles(1);
          waited++;
        end
        reached(waited < 20000, "retirements waiting for the hits");
        wait_accept_phase(16);
        for (int w = 0; w < 4; w++) if (hits[w]) send(flow[g][4 * k + w], {4'(4 * k + w), 2'd2}, 600);
        drain();
      end
      while (model.age_set <= BOUNDARY_SETS[g] + 3) cycles(16);
      wait_buffer_empty(8000);

      for (int p = 0; p < 16; p++) begin
        bit retired = drain_mask[g][p] && !hit_mask[g][p];
        if (retired) expected++;
        reached((model.age_of(flow[g][p], {4'(p), 2'd2}) == 0) == retired,
                $sformatf("RETIRE_DELAY %h: flow of port %0d %s", delay[g], p, retired ? "retired" : "kept"));
      end
    end
    reached(model.counter_now(CNT_RETIRED) - base_retired == expected, "retirements of the boundary groups");

    // every group flow once more, after the port flows in keys: the retired ones are new inserts, the others hits or refreshes
    for (int i = 16; i < keys.size(); i += 6) begin
      wait_buffer_empty(8000);
      wait_accept_phase(16);
      for (int j = i; j < i + 6 && j < keys.size(); j++) send(keys[j], queues[j], 600);
    end
    wait_buffer_empty(8000);
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: ring and registers
  task automatic test_ring();
    bit [1:0]  status;
    bit [31:0] value;
    bit [7:0]  first, second;
    bit [11:0] unmapped [$];

    // reset values straight after reset, before any write
    rst_n = 0;
    ring_rst_n = 0;
    cycles(12);
    rst_n = 1;
    ring_cycles(2);
    ring_rst_n = 1;
    wait_running();
    ring_cycles(12);
    for (int address = 0; address <= REG_RETIRE_DELAY; address++) ring_check(12'(address));
    counters_check();

    // every configuration register, random values, reserved bits read 0
    repeat (3)
      for (int address = 0; address <= REG_RETIRE_DELAY; address++) begin
        ring_write(12'(address), draw());
        ring_check(12'(address));
      end
    quiesce_passes();

    // status registers do not take writes
    for (int address = REG_STATUS; address <= REG_DEPTH_MALFORMED; address++) begin
      if (!is_mapped(12'(address))) continue;
      ring_access(1, 12'(address), draw(), status, value);
      if (status != STATUS_UNMAPPED) fail($sformatf("write to status register %h answered with status %0d", address, status));
    end
    counters_check();

    // unmapped addresses
    unmapped = '{12'h008, 12'h00F, 12'h012, 12'h01F, 12'h02A, 12'h030, 12'h100, 12'h800, 12'hFFF};
    foreach (unmapped[i]) begin
      ring_check(unmapped[i]);
      ring_access(1, unmapped[i], draw(), status, value);
      if (status != STATUS_UNMAPPED) fail($sformatf("write to unmapped %h answered with status %0d", unmapped[i], status));
    end

    // a second request while one is in progress is answered busy and not performed
    ring_write(REG_XON_DEPTH, 32'h000123);
    first = ring_request(1, REG_CONGEST_DEPTH, 32'h00ABCD);
    second = ring_request(1, REG_XON_DEPTH, 32'h000777);
    ring_wait(first, 600);
    ring_wait(second, 600);
    if (accesses[second].status != STATUS_BUSY) fail($sformatf("second request answered with status %0d, not busy", accesses[second].status));
    if (accesses[first].status != STATUS_DONE) fail($sformatf("first request answered with status %0d", accesses[first].status));
    accesses[first].active = 0;
    accesses[second].active = 0;
    ring_check(REG_XON_DEPTH);
    ring_check(REG_CONGEST_DEPTH);
    first = ring_request(0, REG_CTRL, 0);
    second = ring_request(0, REG_RETIRE_DELAY, 0);
    ring_wait(first, 600);
    ring_wait(second, 600);
    if (accesses[second].status != STATUS_BUSY) fail("second read while busy not answered busy");
    if (accesses[first].response_data != model.config_value(REG_CTRL)) fail("read under a busy answer returned wrong data");
    accesses[first].active = 0;
    accesses[second].active = 0;

    // other stations' frames pass, requests with a hop count are forwarded one hop less
    for (int i = 0; i < 60; i++) begin
      case (draw_range(3))
        0: void'(ring_request(draw_range(1), 12'(draw()), draw(), 6'(1 + draw_range(62))));
        1: ring_frame({RING_RESPONSE, 6'(draw()), 24'(draw())}, draw());
        2: ring_frame({RING_OTHER, 6'(draw()), 24'(draw())}, draw());
        default: ring_idle(draw_range(3));
      endcase
    end
    ring_cycles(140);

    // a header with no data word: forwarded when it is for another station, dropped unanswered when it is ours
    ring_frame({RING_OTHER, 6'd5, 24'(draw())}, draw());
    ring_tx_valid.push_back(1);
    ring_tx_data.push_back({RING_READ, 6'd4, REG_CTRL, 8'(next_tag + 100), 4'd0});
    ring_idle(2);
    ring_tx_valid.push_back(1);
    ring_tx_data.push_back({RING_READ, 6'd0, REG_CTRL, 8'(next_tag + 101), 4'd0});
    ring_idle(2);
    ring_check(REG_CTRL);
    ring_cycles(40);

    // a response waits for the first free pair of output cycles
    begin
      bit [7:0] tag = ring_request(0, REG_AGE_PERIOD, 0);
      repeat (30) ring_frame({RING_OTHER, 6'(draw()), 24'(draw())}, draw());
      ring_idle(1);
      repeat (10) ring_frame({RING_RESPONSE, 6'(draw()), 24'(draw())}, draw());
      ring_wait(tag, 600);
      if (accesses[tag].response_data != model.config_value(REG_AGE_PERIOD)) fail("read behind forwarded traffic returned wrong data");
      accesses[tag].active = 0;
    end
    ring_cycles(20);

    // counters while traffic runs
    admit_everything();
    cim_ready_percent = 80;
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          send(random_key(), 6'(draw_range(63)), 14'(draw_range(4000)));
          if (i % 3 == 0) update(6'(draw_range(63)), 24'(draw_range(100)));
          if (desc_fifo.size() > 8) cycles(4);
        end
      end
      begin
        cycles(100);
        counters_check();
      end
    join
    drain();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: core reset
  task automatic random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      send(random_key(), 6'(draw_range(63)), 14'(draw_range(4000)));
      if (i % 2 == 0) update(6'(draw_range(63)), 24'(draw_range(100)));
    end
  endtask

  task automatic test_reset_core();
    bit [7:0] tag;
    int       response_time;

    power_on();
    admit_everything();
    cim_ready_percent = 60;

    // alone, in mid-traffic and mid-handshake, at the minimum length, with pause and messages up
    for (int trial = 0; trial < 6; trial++) begin
      bit [127:0] kept [$];
      for (int p = 0; p < 16; p += 1 + trial) update({4'(p), 2'd3}, 24'h020000);
      random_traffic(200);
      cycles(30 + draw_range(60));
      cim_ready_percent = 0;
      cycles(10);
      #(draw_range(400) / 1000.0);
      core_reset(12);
      cim_ready_percent = 60;
      desc_fifo.delete();
      depth_fifo.delete();
      // an access in the first cycle after the reset ends
      send(random_key(), {4'd1, 2'd0}, 100);
      update({4'd1, 2'd0}, 1);
      wait_running();
      drain();
      ring_check(REG_CTRL);
      ring_check(REG_DESCRIPTORS);
      admit_everything();
      // the cleared table takes new flows in the first and last sets
      kept = '{key_in_set(8'd0), key_in_set(8'd255), key_in_set(8'(draw()))};
      insert_flows(kept, {4'(trial), 2'd1});
      foreach (kept[i]) send(kept[i], {4'(trial), 2'd1}, 200);
      drain();
    end

    // a core reset in each cycle of a ring-to-core write
    for (int offset = 0; offset < 44; offset++) begin
      bit [1:0] status;
      bit [31:0] value;
      wait_running();
      ring_cycles(2);
      tag = ring_request(1, REG_XOFF_DEPTH, 32'h00BEEF);
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      #0.2;
      core_reset(12);
      ring_wait(tag, 600);
      accesses[tag].active = 0;
      wait_running();
      ring_cycles(8);
      ring_access(0, REG_XOFF_DEPTH, 0, status, value);
      if (status == STATUS_DONE && value != 32'h010000) fail($sformatf("write cut by a core reset at offset %0d left XOFF_DEPTH = %h", offset, value));
    end

    // a ring frame in the first ring cycle after rst_n rises, and one when ready rises
    core_reset(12);
    tag = ring_request(0, REG_CTRL, 0);
    ring_wait(tag, 600);
    if (accesses[tag].status != STATUS_NO_CORE) fail($sformatf("request during initialisation answered with status %0d", accesses[tag].status));
    accesses[tag].active = 0;
    while (!model.running()) @(negedge clk);
    tag = ring_request(0, REG_CTRL, 0);
    ring_wait(tag, 600);
    accesses[tag].active = 0;

    // the core reset needs no ring_clk edge
    ring_cycles(4);
    ring_clk_enable = 0;
    core_reset(12);
    wait_running();
    ring_clk_enable = 1;
    ring_cycles(12);
    admit_everything();
    random_traffic(300);
    drain();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: ring reset
  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #0.8;
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #(draw_range(1500) / 1000.0);
    ring_rst_n = 1;
  endtask

  task automatic test_reset_ring();
    bit [7:0]  tag;
    bit [1:0]  status;
    bit [31:0] value;

    power_on();
    admit_everything();
    cim_ready_percent = 80;

    // alone, with traffic running in the core and frames on the ring
    fork
      random_traffic(800);
      begin
        for (int i = 0; i < 40; i++) ring_frame({RING_OTHER, 6'(draw()), 24'(draw())}, draw());
        ring_cycles(30);
        ring_reset(8);
        ring_tx_data.delete();
        ring_tx_valid.delete();
        ring_cycles(10);
      end
    join
    drain();
    ring_check(REG_CTRL);

    // an access cut by a ring reset is answered never and performed at most once
    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] old_value = model.config_value(REG_CONGEST_DEPTH);
      bit [31:0] new_value = 32'(offset + 1);
      tag = ring_request(1, REG_CONGEST_DEPTH, new_value);
      ring_cycles(offset);
      ring_reset(8);
      // an access in the first ring cycle after the reset ends, which may be lost
      begin
        bit [7:0] early = ring_request(1, REG_GRADIENT_MIN, 32'(offset));
        ring_wait(early, 200, 0);
        if (accesses[early].answered && accesses[early].status == STATUS_DONE) model.write_register(REG_GRADIENT_MIN, 32'(offset));
        accesses[early].active = 0;
      end
      accesses[tag].active = 0;
      ring_cycles(10);
      ring_access(0, REG_CONGEST_DEPTH, 0, status, value);
      if (status != STATUS_DONE) fail($sformatf("read after a ring reset answered with status %0d", status));
      else if (value != old_value && value != new_value) fail($sformatf("write cut by a ring reset left %h", value));
      else model.write_register(REG_CONGEST_DEPTH, value);
      // a write straight after must not be undone by the old one
      ring_write(REG_CONGEST_DEPTH, 0);
      ring_check(REG_CONGEST_DEPTH);
      ring_check(REG_GRADIENT_MIN);
    end

    // the ring reset needs no clk edge
    clk_enable = 0;
    ring_reset(8);
    ring_cycles(4);
    clk_enable = 1;
    cycles(20);
    ring_check(REG_CTRL);
    random_traffic(200);
    drain();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: both resets from a random start
  task automatic test_reset_random();
    power_on();
    for (int trial = 0; trial < 6; trial++) begin
      bit ring_first = draw_range(1);
      int core_length = 12 + draw_range(6);
      int ring_length = 8 + draw_range(3);
      admit_everything();
      cim_ready_percent = 50 + draw_range(50);
      random_traffic(150);
      for (int i = 0; i < 10; i++) ring_frame({RING_OTHER, 6'(draw()), 24'(draw())}, draw());
      cycles(30 + draw_range(80));
      fork
        begin
          if (ring_first) #(draw_range(20000) / 1000.0);
          core_reset(core_length);
        end
        begin
          if (!ring_first) #(draw_range(20000) / 1000.0);
          ring_reset(ring_length);
        end
      join
      desc_fifo.delete();
      depth_fifo.delete();
      send(random_key(), {4'd2, 2'd1}, 100);
      wait_running();
      ring_cycles(12);
      drain();
      ring_check(REG_CTRL);
      ring_check(REG_XOFF_DEPTH);
      quiesce_passes();
    end
    admit_everything();
    random_traffic(300);
    drain();
    counters_check();
  endtask

  // ---------------------------------------------------------------- run: long random traffic with ageing and retirement
  // Descriptors keep clear of the slots, so that the model places every age tick and retirement exactly.
  task automatic test_random();
    flow_t     flows [$];
    int        active [$];
    bit [23:0] depth [64];

    power_on();
    guard_enable = 1;
    depth_guard_enable = 1;
    guard_low = 12;
    guard_high = 50;
    ring_write(REG_CTRL, ctrl_word(1, 3, 3, 2, 3));
    ring_write(REG_CONGEST_DEPTH, 2000);
    ring_write(REG_GRADIENT_MIN, 32'hFF9C);
    ring_write(REG_XOFF_DEPTH, 30000);
    ring_write(REG_XON_DEPTH, 10000);
    ring_write(REG_RETIRE_DELAY, 300);
    start_age(2000);

    // sixty flows on twelve sets, so that sets fill and the buffer sees pressure
    for (int i = 0; i < 60; i++) begin
      flow_t f;
      f.key = key_in_set(8'(draw_range(11) * 3));
      f.queue = {4'(draw_range(7)), 2'(draw_range(2))};
      f.weight = 0;
      f.length = 14'(200 + draw_range(3000));
      flows.push_back(f);
    end
    // whole ports fall quiet for a while, so that their isolation queues drain and flows retire
    for (int p = 0; p < 8; p++) active.push_back(p < 2 ? 1 : draw_range(1));
    foreach (depth[q]) depth[q] = 24'(draw_range(5000));
    cim_ready_percent = 100;
    desc_gap_percent = 30;
    depth_gap_percent = 40;

    for (int cycle = 0; cycle < 110000; cycle += 8) begin
      if (cycle % 4096 == 0)
        foreach (active[p]) if (p > 1 && draw_range(99) < 30) active[p] = !active[p];
      if (cycle == 15000) begin
        active[0] = 0;
        active[1] = 0;
      end
      if (desc_fifo.size() < 6)
        repeat (4) begin
          int i = draw_range(flows.size() - 1);
          if (active[flows[i].queue[5:2]]) send(flows[i].key, flows[i].queue, 14'(flows[i].length + draw_range(200)));
        end
      if (depth_fifo.size() < 3) begin
        int q = draw_range(31);
        longint since = model.edge_count + 1 - model.last_departure[q / 4] - 300;
        // an empty report at the RETIRE_DELAY boundary has no defined outcome
        if (q % 4 == 3 && (!active[q / 4] || draw_range(3) == 0) && (since < -12 || since > 12)) depth[q] = 0;
        else depth[q] = 24'(1 + draw_range(q % 4 == 3 ? 40000 : 9000));
        update(6'(q), depth[q]);
      end
      cycles(8);
    end
    drain();
    foreach (model.notes[i]) if (i < 5) $display("open outcome: %s", model.notes[i]);
    $display("random: %0d retirements, %0d deferred refreshes", model.counter_now(CNT_RETIRED), model.counter_now(CNT_DEFERRED));
    counters_check();
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    real period;
    longint limit_ns;

    error_count = 0;
    finished = 0;
    desc_taken = 0;
    depth_taken = 0;
    desc_gap_percent = 0;
    depth_gap_percent = 0;
    guard_enable = 0;
    depth_guard_enable = 0;
    guard_low = 0;
    guard_high = 63;
    cim_ready_percent = 100;
    cim_ready_edge = -1;
    pass_random = 1;
    pass_checked = 0;
    measure = 0;
    offered_cycles = 0;
    accepted_count = 0;
    next_tag = 0;
    ring_cycle = 0;
    ring_in_header = 1;
    ring_in_consume = 0;
    ring_in_request = 0;
    ring_in_first = 0;
    ring_out_tag = 0;
    ring_out_in_frame = 0;
    ring_reset_fall = -1;
    ring_reset_rise = -1;
    core_ready_since = -1;
    core_down_since = -1;
    responses_seen = 0;
    words_forwarded = 0;
    foreach (ring_expect_valid[i]) begin
      ring_expect_valid[i] = 0;
      ring_expect_data[i] = 0;
      ring_exempt[i] = 1;
    end
    foreach (accesses[t]) accesses[t] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1, -1};
    foreach (pass_history[i]) pass_history[i] = 0;
    desc_fifo.delete();
    depth_fifo.delete();
    ring_tx_data.delete();
    ring_tx_valid.delete();

    rst_n = 0;
    ring_rst_n = 0;
    desc_in_valid = 0;
    desc_in_data = 0;
    depth_valid = 0;
    depth_data = 0;
    cim_ready = 0;
    pass_in = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    seed_streams(seed);
    clk_high_ns = $floor(period * 1000.0 / 2.0) / 1000.0;
    clk_low_ns = period - clk_high_ns;
    ring_half_ns = 2.0;
    clk_enable = 1;
    ring_clk_enable = 1;
    model = new(SKETCH_ROWS);
    model.trace = $test$plusargs("trace");
    clocks_ready = 1;

    limit_ns = 400000;
    if (test_name == "holdoff" || test_name == "retire" || test_name == "random") limit_ns = 600000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);
    case (test_name)
      "workload":     test_workload();
      "sketch":       test_sketch();
      "table":        test_table();
      "queue":        test_queue();
      "holdoff":      test_holdoff();
      "retire":       test_retire();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_random": test_reset_random();
      "random":       test_random();
      "hash":         test_hash();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(40);
    ring_cycles(20);
    $display("pass-through cycles checked %0d, ring words forwarded %0d, responses %0d", pass_checked, words_forwarded, responses_seen);
    foreach (model.notes[i]) $display("note: %s", model.notes[i]);
    finish_run();
  end

endmodule
