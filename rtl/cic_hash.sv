// H3 hashes of the flow key, registered at edge 1
module cic_hash #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic [127:0]       s0_key,
  output logic [ROWS*10-1:0] s1_row_index,
  output logic [23:0]        s1_signature,
  output logic [7:0]         s1_set
);

  import cic_hash_pkg::*;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int index = 0; index < ROW_BITS; index++) begin
        s1_row_index[row * ROW_BITS + index] <= ^(s0_key & row_mask(row, index));
      end
    end

    for (int index = 0; index < SIGNATURE_MASKS; index++) begin
      s1_signature[index] <= ^(s0_key & signature_mask(index));
    end

    for (int index = 0; index < SET_MASKS; index++) begin
      s1_set[index] <= ^(s0_key & set_mask(index));
    end
  end

endmodule
