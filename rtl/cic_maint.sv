// Initialisation pass, maintenance slot scheduler and the input ports' ready flags.
// After the core reset we run 256 cycles of initialisation, in which every unit clears word init_index of its
// memories, and then open the ports. From then on a counter runs modulo 64, and a cycle in which it reads 63 is
// a maintenance slot if the sweep or the table engine had work at the edge before. desc_in_ready is low in a slot,
// so the bubble that it leaves gives the macros to the maintenance work.
module cic_maint (
  input  logic       clk,
  input  logic       block,
  input  logic       reset,
  input  logic       sweep_active,
  input  logic       work_waiting,
  output logic       init_active,
  output logic [7:0] init_index,
  output logic       ready,
  output logic       slot,
  output logic       desc_in_ready,
  output logic       depth_ready
);

  logic [5:0] slot_count;
  logic       ready_next;
  logic       slot_next;

  // initialisation pass
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // core ready
  assign ready_next = !reset && (ready || (init_active && init_index == 8'hff));

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // slot counter, 0 in the first ready cycle
  always_ff @(posedge clk) begin
    if (reset || !ready) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  assign slot_next = ready && slot_count == 6'd62 && (sweep_active || work_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= slot_next;
    end
  end

  // port flags
  // Both take the synchronizer's second stage, so they are low from the edge at which the reset flop rises.
  always_ff @(posedge clk) begin
    desc_in_ready <= !block && ready_next && !slot_next;
    depth_ready <= !block && ready_next;
  end

endmodule
