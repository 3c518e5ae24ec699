// Neighbour's packet bus, two register stages west to east
module cic_pass_through #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] west_stage;
  logic [WIDTH-1:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= pass_in;
    east_stage <= west_stage;
  end

  assign pass_out = east_stage;

endmodule
