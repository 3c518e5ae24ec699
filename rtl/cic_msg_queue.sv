// Message queue towards the frame generator
//
// The eight entries form a shift queue, and entries 0 and 1 drive the port through one 2:1
// select. When a message is taken at an edge, the select flop moves the port to entry 1 at
// once, and every entry moves down one place at the next edge. So cim_ready reaches only the
// count and the select flop, and never the 144-bit entry muxes.
module cic_msg_queue
  import cic_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [143:0] push_data,
  output logic         cim_valid,
  input  logic         cim_ready,
  output logic [143:0] cim_data,
  output logic [3:0]   count,
  output logic         event_pushed,
  output logic         event_dropped
);

  logic [MSG_DEPTH-1:0][MSG_BITS-1:0] entry;
  logic                               taken;
  logic                               head_valid;
  logic                               next_valid;
  logic                               full;
  logic                               accept;
  logic                               pop;

  assign cim_valid = taken ? next_valid : head_valid;
  assign cim_data = taken ? entry[1] : entry[0];

  assign full = count == 4'(MSG_DEPTH);
  assign accept = push_valid & ~full;
  assign pop = cim_valid & cim_ready;

  // control
  // After a take at the last edge (taken high) entry 0 still holds the old head, so the queue
  // occupies count + 1 entries. A push lands in entry count either way, because the pending
  // shift and the push happen at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      taken <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      event_pushed <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      count <= count - 4'(pop) + 4'(accept);
      taken <= pop;
      head_valid <= count != '0 || accept;
      next_valid <= count > 4'd1 || (count == 4'd1 && accept);
      event_pushed <= accept;
      event_dropped <= push_valid & full;
    end
  end

  // entries
  for (genvar i = 0; i < MSG_DEPTH; i++) begin : g_entry
    logic                write;
    logic                entry_clk;
    logic [MSG_BITS-1:0] entry_next;

    assign write = (accept && count == 4'(i)) || (taken && count > 4'(i));

    if (i == MSG_DEPTH - 1) begin : g_last
      assign entry_next = push_data;
    end else begin : g_inner
      assign entry_next = (count == 4'(i)) ? push_data : entry[i+1];
    end

    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     (write | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= entry_next;
    end
  end

endmodule
