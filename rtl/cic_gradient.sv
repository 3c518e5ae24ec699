// Gradient monitor: queue state, pause and drained flags
//
// Each depth update reads its queue's word (depth, last depth, filtered gradient) from the
// store, forms the new word and writes it back, and the congested flag and share of that queue
// are kept in flops for the descriptor lookup. We forward every result that the store cannot
// return yet, so back-to-back updates of one queue see each other. The gradient filter is the
// only loop, from the result register back into itself in one cycle.
module cic_gradient
  import cic_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  input  logic        update_valid,
  input  logic [63:0] update_data,
  input  cic_config_t config_in,
  input  logic [5:0]  s0_queue,
  output logic        s1_congested,
  output logic [15:0] s1_share,
  input  logic        depart_valid,
  input  logic [3:0]  depart_port,
  output logic [15:0] pause_xoff,
  output logic [15:0] drained,
  output logic        event_update,
  output logic        event_malformed
);

  typedef struct packed {
    logic signed [15:0] gradient;
    logic [23:0]        last;
    logic [23:0]        depth;
  } queue_word_t;

  // input register
  logic        in_valid;
  logic        in_malformed;
  logic [5:0]  in_queue;
  logic [23:0] in_depth;
  logic        reserved_set;

  assign reserved_set = |update_data[63:UPDATE_RESERVED_LSB];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_malformed <= 1'b0;
    end else begin
      in_valid <= update_valid & ~reserved_set;
      in_malformed <= update_valid & reserved_set;
    end
    in_queue <= update_data[UPDATE_QUEUE_LSB +: 6];
    in_depth <= update_data[DEPTH_BITS-1:0];
  end

  assign event_update = in_valid;
  assign event_malformed = in_malformed;

  // stage registers, named by the step of the update they hold
  logic        read_valid;
  logic [5:0]  read_queue;
  logic [23:0] read_depth;
  logic [4:0]  read_source;
  logic        fetch_valid;
  logic [5:0]  fetch_queue;
  logic [23:0] fetch_depth;
  logic [23:0] fetch_last;
  logic [23:0] fetch_rise;
  logic [15:0] fetch_gradient;
  logic [1:0]  fetch_source;
  logic        filter_valid;
  logic [5:0]  filter_queue;
  logic [23:0] filter_depth;
  logic [23:0] filter_last;
  logic [15:0] filter_gradient;
  logic        filter_chain;
  logic [15:0] filter_scaled;
  logic [15:0] filter_low;
  logic [3:0]  filter_shift;
  logic [15:0] filter_mask;
  logic        result_valid;
  logic [5:0]  result_queue;
  queue_word_t result_word;
  queue_word_t history_word;

  // store
  queue_word_t stored;

  cic_sram_2p_64x64 u_store (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (in_valid),
    .read_address (in_queue),
    .read_data    (stored),
    .write_enable (result_valid | init_active),
    .write_address(init_active ? init_index[5:0] : result_queue),
    .write_data   (init_active ? 64'd0 : 64'(result_word)),
    .write_mask   ({64{1'b1}})
  );

  // newest copy of the queue state
  // The store is written one edge after the result register, so a read misses the four
  // updates ahead of it. We compare the queue with those four here and keep a one-hot
  // source: the update 1, 2, 3 or 4 places ahead, or the store.
  logic [3:0] ahead;
  logic [4:0] source;

  assign ahead[0] = read_valid && read_queue == in_queue;
  assign ahead[1] = fetch_valid && fetch_queue == in_queue;
  assign ahead[2] = filter_valid && filter_queue == in_queue;
  assign ahead[3] = result_valid && result_queue == in_queue;

  always_comb begin
    if (ahead[0]) begin
      source = 5'b00001;
    end else if (ahead[1]) begin
      source = 5'b00010;
    end else if (ahead[2]) begin
      source = 5'b00100;
    end else if (ahead[3]) begin
      source = 5'b01000;
    end else begin
      source = 5'b10000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
    read_queue <= in_queue;
    read_depth <= in_depth;
    read_source <= source;
  end

  // depth before, last depth before and rise
  // The gradient of the updates one and two ahead is not formed yet. The filter stage takes
  // the second from the result register, and the first closes the loop below.
  logic [23:0] depth_before;
  logic [23:0] last_ahead;
  logic [15:0] gradient_before;

  always_comb begin
    depth_before = '0;
    last_ahead = '0;
    gradient_before = '0;
    if (read_source[0]) begin
      depth_before |= fetch_depth;
      last_ahead |= fetch_last;
    end
    if (read_source[1]) begin
      depth_before |= filter_depth;
      last_ahead |= filter_last;
    end
    if (read_source[2]) begin
      depth_before |= result_word.depth;
      last_ahead |= result_word.last;
      gradient_before |= result_word.gradient;
    end
    if (read_source[3]) begin
      depth_before |= history_word.depth;
      last_ahead |= history_word.last;
      gradient_before |= history_word.gradient;
    end
    if (read_source[4]) begin
      depth_before |= stored.depth;
      gradient_before |= stored.gradient;
    end
  end

  // The store's read data arrives late in the cycle, so it gets its own subtractor.
  logic [23:0] rise_ahead;
  logic [23:0] rise_stored;

  assign rise_ahead = 24'(({1'b0, read_depth} - {1'b0, last_ahead}) >> 1);
  assign rise_stored = 24'(({1'b0, read_depth} - {1'b0, stored.last}) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
    fetch_queue <= read_queue;
    fetch_depth <= read_depth;
    fetch_last <= depth_before;
    fetch_rise <= read_source[4] ? rise_stored : rise_ahead;
    fetch_gradient <= gradient_before;
    fetch_source <= read_source[1:0];
  end

  // raw gradient
  logic signed [15:0] raw;

  always_comb begin
    if (fetch_rise[23:15] == {9{fetch_rise[23]}}) begin
      raw = fetch_rise[15:0];
    end else if (fetch_rise[23]) begin
      raw = 16'sh8000;
    end else begin
      raw = 16'sh7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= fetch_valid;
    end
    filter_queue <= fetch_queue;
    filter_depth <= fetch_depth;
    filter_last <= fetch_last;
    filter_gradient <= fetch_source[1] ? result_word.gradient : fetch_gradient;
    filter_chain <= fetch_source[0];
    filter_scaled <= raw >>> config_in.filter_shift;
    filter_low <= raw & 16'((17'd1 << config_in.filter_shift) - 17'd1);
    filter_shift <= config_in.filter_shift;
    filter_mask <= 16'((17'd1 << config_in.filter_shift) - 17'd1);
  end

  // gradient filter loop
  // G + ((raw - G) >>> s) is formed as G + ~(G >>> s) + (raw >>> s) + carry, where the carry
  // is set when the low s bits of raw are not below those of G. The three terms go through
  // one carry-save row and a single adder, which keeps the loop from the result register
  // back into itself within one cycle. The sum lies between G and raw, so it never needs
  // saturation and 16 bits of it are enough.
  logic signed [15:0] gradient_old;
  logic signed [15:0] gradient_high;
  logic               borrow_free;
  logic [15:0]        term_old;
  logic [15:0]        term_high;
  logic [15:0]        term_raw;
  logic [15:0]        save_sum;
  logic [15:0]        save_carry;
  logic [15:0]        gradient_sum;

  assign gradient_old = filter_chain ? result_word.gradient : filter_gradient;
  assign gradient_high = gradient_old >>> filter_shift;
  assign borrow_free = filter_low >= (gradient_old & filter_mask);

  assign term_old = gradient_old;
  assign term_high = ~gradient_high;
  assign term_raw = filter_scaled;
  assign save_sum = term_old ^ term_high ^ term_raw;
  assign save_carry = {(term_old[14:0] & term_high[14:0])
                      | (term_old[14:0] & term_raw[14:0])
                      | (term_high[14:0] & term_raw[14:0]), 1'b0};
  assign gradient_sum = save_sum + save_carry + 16'(borrow_free);

  // share and depth test
  // Both depend on the depth alone, so they are formed beside the loop and registered with
  // the result.
  logic [3:0]  share_shift;
  logic [23:0] share_full;
  logic [15:0] result_share;
  logic        result_deep;
  logic        result_congested;

  assign share_shift = 4'(config_in.unit_shift) + 4'(config_in.share_shift);
  assign share_full = filter_depth >> share_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= filter_valid;
    end
    result_share <= (|share_full[23:16]) ? 16'hffff : share_full[15:0];
    result_deep <= filter_depth > config_in.congest_depth;
    result_queue <= filter_queue;
    result_word <= {gradient_sum, filter_last, filter_depth};
    history_word <= result_word;
  end

  // per-queue state
  // The flops of a queue are written from the result register one edge late, and the
  // descriptor lookup takes the result register directly while it holds that queue. This
  // keeps the compares out of the filter loop. Every queue has its own clock gate, opened
  // by its write or by reset, so the flops need no hold mux and share one data bus.
  logic                    state_congested;
  logic [15:0]             state_share;
  logic [QUEUES-1:0]       congested;
  logic [QUEUES-1:0][15:0] share;

  assign result_congested = result_deep && result_word.gradient > $signed(config_in.gradient_min);
  assign state_congested = reset ? 1'b0 : result_congested;
  assign state_share = reset ? 16'd0 : result_share;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        queue_clk;
    logic        queue_congested;
    logic [15:0] queue_share;

    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     ((result_valid && result_queue == 6'(q)) || reset),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_congested <= state_congested;
      queue_share <= state_share;
    end

    assign congested[q] = queue_congested;
    assign share[q] = queue_share;
  end

  // descriptor lookup
  logic bypass;

  assign bypass = result_valid && result_queue == s0_queue;

  always_ff @(posedge clk) begin
    s1_congested <= bypass ? result_congested : congested[s0_queue];
    s1_share <= bypass ? result_share : share[s0_queue];
  end

  // pause
  logic [3:0] filter_port;
  logic       filter_isolation;

  assign filter_port = filter_queue[5:2];
  assign filter_isolation = filter_valid && filter_queue[1:0] == config_in.iso_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      pause_xoff <= '0;
    end else if (filter_isolation) begin
      if (filter_depth > config_in.xoff_depth) begin
        pause_xoff[filter_port] <= 1'b1;
      end else if (filter_depth < config_in.xon_depth) begin
        pause_xoff[filter_port] <= 1'b0;
      end
    end
  end

  // drained flags
  // A port is drained when its isolation queue reads empty at least RETIRE_DELAY cycles after
  // its last isolated departure. We test the update in the input register, one edge after
  // acceptance, and a departure at that edge wins.
  logic [PORTS-1:0][15:0] hold;
  logic [3:0]             in_port;
  logic                   in_empty;

  assign in_port = in_queue[5:2];
  assign in_empty = in_valid && in_queue[1:0] == config_in.iso_class && in_depth == '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic departed;

    assign departed = depart_valid && depart_port == 4'(p);

    always_ff @(posedge clk) begin
      if (reset) begin
        hold[p] <= '0;
        drained[p] <= 1'b1;
      end else begin
        if (departed) begin
          hold[p] <= config_in.retire_delay;
        end else if (hold[p] != '0) begin
          hold[p] <= hold[p] - 16'd1;
        end

        if (departed) begin
          drained[p] <= 1'b0;
        end else if (in_empty && in_port == 4'(p) && hold[p] == '0) begin
          drained[p] <= 1'b1;
        end
      end
    end
  end

endmodule
