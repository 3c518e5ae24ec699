// Single-port 256x64 SRAM behind a wrapper
// The clock is gated by the macro's enable, as in the two-port wrappers.
module cic_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  cic_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
