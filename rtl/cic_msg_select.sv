// The select in front of the queue's registers. It is kept as a module of its own through
// logic optimization, so that cim_ready stays on the last gate and is not folded into the
// logic that prepares the two values.
(* keep_hierarchy *)
module cic_msg_select #(
  parameter int WIDTH = 1
) (
  input  logic             take,
  input  logic [WIDTH-1:0] take_value,
  input  logic [WIDTH-1:0] hold_value,
  output logic [WIDTH-1:0] value
);

  assign value = take ? take_value : hold_value;

endmodule
