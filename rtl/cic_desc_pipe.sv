// Descriptor pipeline from the input register (stage 0) to the output register, loaded at edge 7.
// Every stage carries the whole descriptor and a valid bit, and never stalls, so the latency is exactly 8.
// The data registers of each stage sit behind a clock gate opened by the stage ahead, and only the valid
// bits are reset. Stage 1 adds the sketch increment and the classify flag, and the queue state read in
// stage 1 rides along to stage 5 for the admission decision.
module cic_desc_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // descriptors in
  input  logic         desc_in_valid,
  input  logic         desc_in_ready,
  input  logic [175:0] desc_in_data,
  input  logic         slot,

  // configuration
  input  logic         enable,
  input  logic [1:0]   iso_class,
  input  logic [2:0]   unit_shift,

  // stage 0
  output logic         s0_valid,
  output logic [127:0] s0_key,
  output logic [5:0]   s0_queue,

  // stage 1
  output logic         s1_valid,
  output logic         s1_slot,
  output logic [15:0]  s1_increment,
  output logic         s1_classify,
  output logic [5:0]   s1_queue,
  input  logic         s1_congested,
  input  logic [15:0]  s1_share,

  // stage 5
  output logic         s5_congested,
  output logic [15:0]  s5_share,

  // stage 6
  input  logic         s6_isolated,
  input  logic         s6_marker,
  input  logic         s6_message,
  output logic         push_valid,
  output logic [143:0] push_data,

  // descriptors out
  output logic         desc_out_valid,
  output logic [183:0] desc_out_data,
  output logic         depart_valid,
  output logic [3:0]   depart_port
);

  import cic_pkg::*;

  logic                    accept;
  logic [6:0]              stage_valid;
  logic                    s0_slot;
  logic                    in_clk;
  logic [DESC_IN_BITS-1:0] in_data;
  logic [DESC_IN_BITS-1:0] s6_data;
  logic                    out_clk;

  // valid bits and slot bubble
  assign accept = desc_in_valid && desc_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      desc_out_valid <= 1'b0;
      s0_slot <= 1'b0;
      s1_slot <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], accept};
      desc_out_valid <= stage_valid[6];
      s0_slot <= slot;
      s1_slot <= s0_slot;
    end
  end

  // input register
  cic_clock_gate u_gate_in (
    .clk        (clk),
    .enable     (accept || reset),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= desc_in_data;
  end

  // increment in counter units, rounded up, and the classify flag
  logic [LENGTH_BITS-1:0] length;
  logic [LENGTH_BITS:0]   length_rounded;
  logic [1:0]             class_in;

  assign length = in_data[LENGTH_LSB +: LENGTH_BITS];
  assign length_rounded = {1'b0, length} + ((15'd1 << unit_shift) - 15'd1);
  assign class_in = in_data[QUEUE_LSB +: 2];

  // stages 1 to 6
  for (genvar k = 1; k < 7; k++) begin : g_stage
    logic                    gated_clk;
    logic [DESC_IN_BITS-1:0] data;

    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[k-1] || reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    if (k == 1) begin : g_first
      always_ff @(posedge gated_clk) begin
        data <= in_data;
        s1_increment <= 16'(length_rounded >> unit_shift);
        s1_classify <= enable && class_in != iso_class;
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        data <= g_stage[k-1].data;
      end
    end

    // queue state, stage 2 to 5
    if (k == 2) begin : g_queue
      logic [16:0] queue_state;

      always_ff @(posedge gated_clk) begin
        queue_state <= {s1_congested, s1_share};
      end
    end else if (k > 2 && k < 6) begin : g_queue
      logic [16:0] queue_state;

      always_ff @(posedge gated_clk) begin
        queue_state <= g_stage[k-1].g_queue.queue_state;
      end
    end
  end

  assign s6_data = g_stage[6].data;

  assign s0_valid = stage_valid[0];
  assign s0_key = in_data[KEY_LSB +: KEY_BITS];
  assign s0_queue = in_data[QUEUE_LSB +: QUEUE_BITS];

  assign s1_valid = stage_valid[1];
  assign s1_queue = g_stage[1].data[QUEUE_LSB +: QUEUE_BITS];
  assign {s5_congested, s5_share} = g_stage[5].g_queue.queue_state;

  // message push at edge 7
  assign push_valid = stage_valid[6] && s6_message;
  assign push_data = s6_data[MSG_BITS-1:0];

  // output register
  logic [QUEUE_BITS-1:0] queue_select;

  assign queue_select = s6_isolated ? {s6_data[QUEUE_LSB+2 +: 4], iso_class} : s6_data[QUEUE_LSB +: QUEUE_BITS];

  cic_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (stage_valid[6] || reset),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_out_data <= {s6_marker, s6_isolated, queue_select, s6_data};
  end

  // departure to the gradient monitor
  assign depart_valid = desc_out_valid && desc_out_data[OUT_ISOLATED];
  assign depart_port = desc_out_data[QUEUE_LSB+2 +: 4];

endmodule
