// Scan shift bench for the cic netlist: drives scan_in from a file and records scan_out
`timescale 1ns/1ps
module scan_shift_tb;
  localparam real PERIOD = 10.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  // Functional inputs are left open, so that in a four-state simulator any
  // dependence of the shift on them shows up as X at scan_out.
  cic dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [15:0] stimulus [0:65535];
  integer cycles;
  integer cycle;
  integer trace;
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN ERROR missing +cycles, +stimulus or +trace");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // Each cycle: new scan_in after the falling edge, scan_out read just ahead
    // of the rising edge that takes it
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(PERIOD * 0.4);
      $fdisplay(trace, "%b", scan_out);
      #(PERIOD * 0.1);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD * 0.5);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end
endmodule
