// Four-state reset check: from an all-X start, both resets held for their minimum length
`timescale 1ns/1ps

module cic_xprop_tb;

  reg          clk;
  reg          rst_n;
  reg          ring_clk;
  reg          ring_rst_n;
  wire         desc_in_ready;
  wire         depth_ready;
  wire         desc_out_valid;
  wire [183:0] desc_out_data;
  wire         cim_valid;
  wire [143:0] cim_data;
  wire [15:0]  pause_xoff;
  wire [575:0] pass_out;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  integer core_edges;
  integer ring_edges;
  integer ready_edge;
  integer failures;

  // The self-test holds the core reset inactive, which must fail the check
`ifdef XPROP_NO_CORE_RESET
  wire core_reset_pin = 1'b1;
`else
  wire core_reset_pin = rst_n;
`endif

  cic dut (
    .clk            (clk),
    .rst_n          (core_reset_pin),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_in_valid  (1'b0),
    .desc_in_ready  (desc_in_ready),
    .desc_in_data   (176'd0),
    .depth_valid    (1'b0),
    .depth_ready    (depth_ready),
    .depth_data     (64'd0),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .cim_valid      (cim_valid),
    .cim_ready      (1'b0),
    .cim_data       (cim_data),
    .pause_xoff     (pause_xoff),
    .pass_in        (576'd0),
    .pass_out       (pass_out),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.377;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // control outputs are judged once each domain's reset has acted
  always @(negedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges > 6) begin
      if (^{desc_in_ready, depth_ready, desc_out_valid, cim_valid, pause_xoff} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("XPROP: unknown control output at core edge %0d: desc_in_ready %b depth_ready %b desc_out_valid %b cim_valid %b pause_xoff %b",
                   core_edges, desc_in_ready, depth_ready, desc_out_valid, cim_valid, pause_xoff);
      end
      if (ready_edge < 0 && desc_in_ready === 1'b1 && depth_ready === 1'b1) ready_edge = core_edges;
    end
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges > 5 && ring_out_valid === 1'bx) begin
      failures = failures + 1;
      if (failures <= 5) $display("XPROP: ring_out_valid unknown at ring edge %0d", ring_edges);
    end
  end

  initial begin
    core_edges = 0;
    ring_edges = 0;
    ready_edge = -1;
    failures = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // minimum lengths: 12 clk cycles, 8 ring_clk cycles
    fork
      begin
        repeat (12) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #0.5 ring_rst_n = 1'b1;
      end
    join

    repeat (700) @(posedge clk);
    if (ready_edge < 0) begin
      failures = failures + 1;
      $display("XPROP: desc_in_ready and depth_ready did not rise");
    end
    $display("XPROP: ready rose at core edge %0d", ready_edge);
    if (failures == 0) $display("XPROP PASS: no unknown control output after reset, ready at core edge %0d", ready_edge);
    else $display("XPROP FAIL: %0d failures", failures);
    $finish;
  end

endmodule
