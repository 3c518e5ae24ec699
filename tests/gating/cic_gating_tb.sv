// Macro clock gating monitor around the unchanged classifier testbench
`timescale 1ns/1ps

module cic_gating_tb;

  // Ports in this order: sketch row r bank b read and write, gradient store read and write, table macros
  localparam int ROWS = 5;
  localparam int PORTS = 4 * ROWS + 4;
  localparam int GRADIENT_READ = 4 * ROWS;
  localparam int TABLE_PORT = 4 * ROWS + 2;
  localparam int IDLE_MINIMUM = 64;

  cic_tb bench ();

  // Whether the writes land is left to the bench's reference-model checks
  logic [PORTS-1:0] macro_clock;
  logic [PORTS-1:0] macro_enable;

  for (genvar r = 0; r < ROWS; r++) begin : g_sketch_ports
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign macro_clock[4*r + 2*b]      = bench.dut.u_sketch.g_row[r].u_row.g_bank[b].u_bank.u_memory.u_macro.rclk;
      assign macro_enable[4*r + 2*b]     = bench.dut.u_sketch.g_row[r].u_row.g_bank[b].u_bank.u_memory.read_enable;
      assign macro_clock[4*r + 2*b + 1]  = bench.dut.u_sketch.g_row[r].u_row.g_bank[b].u_bank.u_memory.u_macro.wclk;
      assign macro_enable[4*r + 2*b + 1] = bench.dut.u_sketch.g_row[r].u_row.g_bank[b].u_bank.u_memory.write_enable;
    end
  end

  assign macro_clock[GRADIENT_READ]      = bench.dut.u_gradient.u_store.u_macro.rclk;
  assign macro_enable[GRADIENT_READ]     = bench.dut.u_gradient.u_store.read_enable;
  assign macro_clock[GRADIENT_READ + 1]  = bench.dut.u_gradient.u_store.u_macro.wclk;
  assign macro_enable[GRADIENT_READ + 1] = bench.dut.u_gradient.u_store.write_enable;

  for (genvar m = 0; m < 2; m++) begin : g_table_ports
    assign macro_clock[TABLE_PORT + m]  = bench.dut.u_table.g_macro[m].u_sram.u_macro.clk;
    assign macro_enable[TABLE_PORT + m] = bench.dut.u_table.g_macro[m].u_sram.enable;
  end

  // edges per port
  longint edge_count [PORTS];
  longint edge_mark [PORTS];

  initial foreach (edge_count[i]) begin
    edge_count[i] = 0;
    edge_mark[i] = 0;
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_port_edges
    always @(posedge macro_clock[i]) edge_count[i]++;
  end

  function automatic string macro_port(int i);
    string direction = "read";
    if (i % 2) direction = "write";
    if (i < GRADIENT_READ) return $sformatf("sketch row %0d bank %0d %s", i / 4, (i / 2) % 2, direction);
    if (i < TABLE_PORT) return $sformatf("gradient store %s", direction);
    return $sformatf("table macro %0d", i - TABLE_PORT);
  endfunction

  string  test_name;
  int     error_count = 0;
  longint checked_cycles = 0;
  longint shift_cycles = 0;
  longint idle_cycles = 0;
  longint idle_longest = 0;
  real    idle_start_ns = 0.0;
  real    idle_longest_start_ns = 0.0;
  real    idle_longest_end_ns = 0.0;
  bit     macros_used = 0;
  longint port_edges [PORTS];
  longint port_enabled [PORTS];

  initial foreach (port_edges[i]) begin
    port_edges[i] = 0;
    port_enabled[i] = 0;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 12) $display("GATING ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // The gates' latches close at the rising edge, so the enables are taken 20 ps before it
  bit [PORTS-1:0] enable_before;
  bit             scan_before;
  bit             reset_before;
  bit             armed = 0;

  initial begin
    wait (bench.clocks_ready);
    forever begin
      @(negedge bench.clk);
      #(bench.clk_low_ns - 0.02);
      enable_before = macro_enable;
      scan_before = bench.scan_en;
      reset_before = !bench.rst_n;
    end
  end

  // per cycle: one edge where the enable or scan_en was high, none elsewhere
  always @(negedge bench.clk) begin
    longint count;
    longint cycle_edges;
    bit     expected;
    if (armed && !bench.finished) begin
      cycle_edges = 0;
      for (int i = 0; i < PORTS; i++) begin
        count = edge_count[i] - edge_mark[i];
        expected = scan_before || enable_before[i];
        if (count != longint'(expected))
          fail($sformatf("%s: %0d clock edges in a cycle with enable %0b and scan_en %0b", macro_port(i), count, enable_before[i], scan_before));
        port_edges[i] += count;
        if (expected) port_enabled[i]++;
        cycle_edges += count;
      end
      checked_cycles++;
      if (scan_before) shift_cycles++;

      // idle stretches count only out of reset and once the macros have been used
      if (cycle_edges == 0 && macros_used && !reset_before) begin
        if (idle_cycles == 0) idle_start_ns = $realtime;
        idle_cycles++;
        if (idle_cycles > idle_longest) begin
          idle_longest = idle_cycles;
          idle_longest_start_ns = idle_start_ns;
          idle_longest_end_ns = $realtime;
        end
      end else idle_cycles = 0;
      if (cycle_edges > 0 && !reset_before) macros_used = 1;
    end
    foreach (edge_mark[i]) edge_mark[i] = edge_count[i];
    armed = 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (bench.dut.SKETCH_ROWS != ROWS) fail($sformatf("the design has %0d sketch rows, the monitor watches %0d", bench.dut.SKETCH_ROWS, ROWS));
  end

  // run totals, after the bench's own verdict
  final begin
    for (int i = 0; i < PORTS; i++) begin
      $display("gating %-24s enabled cycles %6d, clock edges %6d", macro_port(i), port_enabled[i], port_edges[i]);
      if (port_edges[i] != port_enabled[i]) fail($sformatf("%s: %0d clock edges for %0d enabled cycles", macro_port(i), port_edges[i], port_enabled[i]));
      if (port_enabled[i] == 0) fail($sformatf("%s never enabled in test %s", macro_port(i), test_name));
    end
    $display("gating longest idle stretch %0d cycles, %0.3f ns to %0.3f ns", idle_longest, idle_longest_start_ns, idle_longest_end_ns);
    if (idle_longest < IDLE_MINIMUM) fail($sformatf("no idle stretch of %0d cycles without a macro clock edge", IDLE_MINIMUM));

    // No test of the bench raises scan_en, so shift mode is reported rather than assumed
    if (shift_cycles == 0) $display("gating shift mode not covered: scan_en stayed low in test %s", test_name);
    else $display("gating shift mode covered in %0d cycles with scan_en high", shift_cycles);

    if (!bench.finished) fail($sformatf("test %s ended before the bench gave its verdict", test_name));
    if (bench.error_count != 0) fail($sformatf("the bench reported %0d errors in test %s", bench.error_count, test_name));
    if (checked_cycles == 0) fail("no core clock cycle was checked");

    if (error_count == 0) $display("gating run %s: pass, %0d cycles checked", test_name, checked_cycles);
    else $display("gating run %s: fail, %0d errors", test_name, error_count);
  end

endmodule
