// One sketch bank: 128 words of four 16-bit counters, updated by read-modify-write.
// An op reads its word at edge 2 and writes it back at edge 5, so the three ops ahead of
// it may still hold newer copies, and we take the word from the nearest one that matches.
// Only the op just ahead can still change the counter in cycle 4, when it adds to the
// same counter. Every other source is selected in cycle 3, so the loop holds an OR of two
// operands (one of them zero), the saturating add and the register.
module cic_sketch_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic        s1_read,
  input  logic [6:0]  s1_address,
  input  logic        s2_clear,
  input  logic [2:0]  s2_match,
  input  logic [3:0]  s2_lane_select,
  input  logic [3:0]  s3_insert,
  input  logic        s3_halve,
  input  logic [15:0] s3_increment,
  input  logic [6:0]  s4_address,
  input  logic [3:0]  s4_lane_mask,
  output logic [15:0] s3_counter
);

  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic [63:0] read_data;
  logic [63:0] write_mask;
  logic        ahead1;
  logic        ahead2;
  logic        ahead3;
  logic        use_read;
  logic        use_ahead1;
  logic        use_ahead2;
  logic        use_ahead3;
  logic        chain;
  logic [15:0] early_lane [4];
  logic [15:0] early_counter;
  logic [63:0] s3_read_word;
  logic        s3_use_read;
  logic        s3_use_ahead1;
  logic        s3_use_ahead2;
  logic        s3_use_ahead3;
  logic [15:0] s3_early_counter;
  logic [63:0] current_word;
  logic [63:0] kept_word;
  logic [15:0] operand;
  logic [16:0] sum;
  logic [63:0] next_word;
  logic [63:0] s4_word;
  logic [15:0] s4_chained;
  logic [63:0] s5_word;
  logic [63:0] s6_word;
  logic        clk_s3;
  logic        clk_s4;
  logic        clk_s5;
  logic        clk_s6;

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // counter memory
  cic_sram_2p_128x64 u_memory (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (s1_read),
    .read_address (s1_address),
    .read_data    (read_data),
    .write_enable (s4_valid),
    .write_address(s4_address),
    .write_data   (s4_word),
    .write_mask   (write_mask)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign write_mask[lane * 16 +: 16] = {16{s4_lane_mask[lane]}};
  end

  // word source, nearest op ahead first
  assign ahead1 = s3_valid & s2_match[0];
  assign ahead2 = s4_valid & s2_match[1];
  assign ahead3 = s5_valid & s2_match[2];
  assign use_read = ~(ahead1 | ahead2 | ahead3 | s2_clear);
  assign use_ahead1 = ahead1;
  assign use_ahead2 = ahead2 & ~ahead1;
  assign use_ahead3 = ahead3 & ~ahead2 & ~ahead1;

  // The op just ahead is in cycle 4 now. Unless it adds to this counter, its value of the
  // counter is in its kept word, which does not wait for its add. If it does, its sum goes
  // straight to this op through s4_chained, and the early operand is zero.
  assign chain = use_ahead1 & |(s2_lane_select & s3_insert);

  for (genvar lane = 0; lane < 4; lane++) begin : g_early
    assign early_lane[lane] = ({16{use_read & s2_lane_select[lane]}} & read_data[lane * 16 +: 16])
                            | ({16{use_ahead1 & s2_lane_select[lane]}} & kept_word[lane * 16 +: 16])
                            | ({16{use_ahead2 & s2_lane_select[lane]}} & s4_word[lane * 16 +: 16])
                            | ({16{use_ahead3 & s2_lane_select[lane]}} & s5_word[lane * 16 +: 16]);
  end

  assign early_counter = early_lane[0] | early_lane[1] | early_lane[2] | early_lane[3];

  cic_clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (s2_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_s3)
  );

  // A clearing op reads nothing and selects no source, so its word is zero.
  always_ff @(posedge clk_s3) begin
    s3_read_word <= read_data;
    s3_use_read <= use_read;
    s3_use_ahead1 <= use_ahead1;
    s3_use_ahead2 <= use_ahead2;
    s3_use_ahead3 <= use_ahead3;
    s3_early_counter <= chain ? '0 : early_counter;
  end

  // current word, halved for a sweep or clearing op
  assign current_word = ({64{s3_use_read}} & s3_read_word)
                      | ({64{s3_use_ahead1}} & s4_word)
                      | ({64{s3_use_ahead2}} & s5_word)
                      | ({64{s3_use_ahead3}} & s6_word);

  for (genvar lane = 0; lane < 4; lane++) begin : g_kept
    assign kept_word[lane * 16 +: 16] = s3_halve ? {1'b0, current_word[lane * 16 + 1 +: 15]}
                                                 : current_word[lane * 16 +: 16];
  end

  // update loop
  assign operand = s4_chained | s3_early_counter;

  assign sum = {1'b0, operand} + {1'b0, s3_increment};
  assign s3_counter = sum[15:0] | {16{sum[16]}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign next_word[lane * 16 +: 16] = s3_insert[lane] ? s3_counter : kept_word[lane * 16 +: 16];
  end

  cic_clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (s3_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    s4_word <= next_word;
  end

  // Loaded in every cycle, because it must be zero for the next op unless chained.
  always_ff @(posedge clk) begin
    s4_chained <= chain ? s3_counter : '0;
  end

  // copies for the ops two and three behind
  cic_clock_gate u_gate_s5 (
    .clk        (clk),
    .enable     (s4_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    s5_word <= s4_word;
  end

  cic_clock_gate u_gate_s6 (
    .clk        (clk),
    .enable     (s5_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    s6_word <= s5_word;
  end

endmodule
