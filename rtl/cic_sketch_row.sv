// One sketch row: two banks (index bit 2) and the stage registers that they share.
// A descriptor op goes to one bank, and sweep and clearing ops go to both.
module cic_sketch_row (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic [9:0]  s1_index,
  input  logic [15:0] s1_increment,
  input  logic        s1_sweep,
  input  logic        s1_clear,
  input  logic [6:0]  s1_maintenance_address,
  output logic [15:0] s4_counter
);

  logic [1:0]  s1_bank_hit;
  logic [1:0]  s1_bank_valid;
  logic [1:0]  s1_bank_read;
  logic [6:0]  s1_address;
  logic [6:0]  s2_address;
  logic        s2_upper;
  logic [1:0]  s2_lane;
  logic [3:0]  s2_lane_select;
  logic [15:0] s2_increment;
  logic        s2_halve;
  logic        s2_clear;
  logic [2:0]  s2_match;
  logic [6:0]  s3_address;
  logic        s3_upper;
  logic [3:0]  s3_insert;
  logic [15:0] s3_increment;
  logic        s3_halve;
  logic [15:0] s3_bank_counter [2];
  logic [6:0]  s4_address;
  logic [3:0]  s4_lane_mask;
  logic [6:0]  s5_address;

  // bank select
  assign s1_bank_hit[0] = s1_valid & ~s1_index[2];
  assign s1_bank_hit[1] = s1_valid & s1_index[2];
  assign s1_bank_valid = s1_bank_hit | {2{s1_sweep | s1_clear}};
  assign s1_bank_read = s1_bank_hit | {2{s1_sweep}};
  assign s1_address = s1_valid ? s1_index[9:3] : s1_maintenance_address;

  // op fields
  always_ff @(posedge clk) begin
    s2_address <= s1_address;
    s2_upper <= s1_index[2];
    s2_lane <= s1_index[1:0];
    s2_increment <= s1_increment;
    s2_halve <= ~s1_valid;
    s2_clear <= s1_clear;
    s3_address <= s2_address;
    s3_upper <= s2_upper;
    s3_insert <= s2_halve ? 4'b0000 : s2_lane_select;
    s3_increment <= s2_increment;
    s3_halve <= s2_halve;
    s4_address <= s3_address;
    s4_lane_mask <= s3_insert | {4{s3_halve}};
    s4_counter <= s3_upper ? s3_bank_counter[1] : s3_bank_counter[0];
    s5_address <= s4_address;
  end

  assign s2_lane_select = 4'b0001 << s2_lane;

  // word address compares, a cycle ahead of the update loop
  assign s2_match[0] = s2_address == s3_address;
  assign s2_match[1] = s2_address == s4_address;
  assign s2_match[2] = s2_address == s5_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    cic_sketch_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .s1_valid      (s1_bank_valid[bank]),
      .s1_read       (s1_bank_read[bank]),
      .s1_address    (s1_address),
      .s2_clear      (s2_clear),
      .s2_match      (s2_match),
      .s2_lane_select(s2_lane_select),
      .s3_insert     (s3_insert),
      .s3_halve      (s3_halve),
      .s3_increment  (s3_increment),
      .s4_address    (s4_address),
      .s4_lane_mask  (s4_lane_mask),
      .s3_counter    (s3_bank_counter[bank])
    );
  end

endmodule
