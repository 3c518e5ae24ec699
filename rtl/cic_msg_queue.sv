// Message queue towards the frame generator
//
// The head of the queue sits in the output register that drives cim_valid and cim_data, and
// the messages behind it in a seven-entry circular buffer that never shifts. The output
// register and the control state have two next states prepared from flops, one for a take and
// one for a hold, and cim_ready picks between them in front of the flop. So cim_ready passes
// one 2:1 select on its way to the output register, and the buffer entries load only on a push.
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

  localparam int STORE_DEPTH = MSG_DEPTH - 1;

  (* keep *) logic        head_valid;
  logic                   full;
  logic [STORE_DEPTH-1:0] read_slot;
  logic [STORE_DEPTH-1:0] write_slot;
  logic [STORE_DEPTH-1:0] slot_open;
  logic [MSG_BITS-1:0]    store_read [STORE_DEPTH];
  logic [MSG_BITS-1:0]    store_head;
  logic                   stored;
  logic                   accept;
  logic                   store_push;

  assign accept = push_valid && !full;
  assign stored = count > 4'd1;
  assign store_push = accept && head_valid;

  // next state on a take and on a hold
  // The take values equal the hold values whenever the queue is empty, so cim_ready can
  // select between them without being qualified by cim_valid.
  logic                   head_valid_take,   head_valid_hold;
  logic [3:0]             count_take,        count_hold;
  logic                   full_take,         full_hold;
  logic [STORE_DEPTH-1:0] read_slot_take,    read_slot_hold;
  logic [STORE_DEPTH-1:0] write_slot_take,   write_slot_hold;
  logic [STORE_DEPTH-1:0] slot_open_take,    slot_open_hold;
  logic [MSG_BITS-1:0]    head_data_take,    head_data_hold;

  always_comb begin
    head_valid_take = stored || accept;
    count_take = count - 4'(head_valid) + 4'(accept);
    full_take = 1'b0;
    read_slot_take = stored ? {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]} : read_slot;
    write_slot_take = (store_push && stored) ? {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]}
                                             : write_slot;
    slot_open_take = head_valid_take ? write_slot_take : '0;
    head_data_take = stored ? store_head : push_data;

    head_valid_hold = head_valid || accept;
    count_hold = count + 4'(accept);
    full_hold = full || (count == 4'(MSG_DEPTH - 1) && accept);
    read_slot_hold = read_slot;
    write_slot_hold = store_push ? {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]} : write_slot;
    slot_open_hold = (head_valid_hold && !full_hold) ? write_slot_hold : '0;
    head_data_hold = head_valid ? cim_data : push_data;
  end

  // take or hold
  (* keep *) logic        cim_valid_copy;
  logic                   cim_valid_next;
  logic                   head_valid_next;
  logic [3:0]             count_next;
  logic                   full_next;
  logic [STORE_DEPTH-1:0] read_slot_next;
  logic [STORE_DEPTH-1:0] write_slot_next;
  logic [STORE_DEPTH-1:0] slot_open_next;
  logic [MSG_BITS-1:0]    head_data_next;

  cic_msg_select #(.WIDTH(7 + 3 * STORE_DEPTH + MSG_BITS)) u_select (
    .take      (cim_ready),
    .take_value({head_valid_take, head_valid_take, count_take, full_take, read_slot_take, write_slot_take,
                 slot_open_take, head_data_take}),
    .hold_value({head_valid_hold, head_valid_hold, count_hold, full_hold, read_slot_hold, write_slot_hold,
                 slot_open_hold, head_data_hold}),
    .value     ({cim_valid_next, head_valid_next, count_next, full_next, read_slot_next, write_slot_next,
                 slot_open_next, head_data_next})
  );

  // control
  // cim_valid has a flop of its own, a copy of head_valid, so that the port net has no other load.
  assign cim_valid = cim_valid_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      cim_valid_copy <= 1'b0;
      head_valid <= 1'b0;
      count <= '0;
      full <= 1'b0;
      read_slot <= STORE_DEPTH'(1);
      write_slot <= STORE_DEPTH'(1);
      slot_open <= '0;
    end else begin
      cim_valid_copy <= cim_valid_next;
      head_valid <= head_valid_next;
      count <= count_next;
      full <= full_next;
      read_slot <= read_slot_next;
      write_slot <= write_slot_next;
      slot_open <= slot_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pushed <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_pushed <= accept;
      event_dropped <= push_valid && full;
    end
  end

  // output register
  logic head_clk;

  cic_clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_valid || push_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    cim_data <= head_data_next;
  end

  // buffer entries
  // An entry can be written by a push that a take at the same edge moves straight into the
  // output register. The write pointer then stays, and the entry is written again later.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [MSG_BITS-1:0] data;

    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push_valid && slot_open[i]) || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign store_read[i] = {MSG_BITS{read_slot[i]}} & data;
  end

  // buffer read
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | store_read[i];
    end
  end

endmodule
