// Configuration ring station in the ring_clk domain.
// Every word passes three registers (arrival, middle, out), so forwarding takes exactly 3 cycles, and a request
// header is rewritten on its way from arrival to middle: hop count less one, or consumed when it is ours. A request
// that we cannot take (an access in progress, or the core not ready) is answered in place, its two words turned
// into the response frame. Otherwise the access goes to the core by a four-phase handshake, and its response waits
// for two free output cycles.
module cic_ring_station (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // core domain
  input  logic        core_ready,
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_status
);

  import cic_pkg::*;

  // synchronizers from the core domain
  logic ready_seen;
  logic acknowledge_seen;

  cic_sync u_ready_sync (
    .clk(ring_clk),
    .d  (core_ready),
    .q  (ready_seen)
  );

  cic_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (access_acknowledge),
    .q  (acknowledge_seen)
  );

  // arrival register
  logic        arrival_valid;
  logic        arrival_header;
  logic [31:0] arrival_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      arrival_valid <= 1'b0;
      arrival_header <= 1'b0;
    end else begin
      arrival_valid <= ring_in_valid;
      arrival_header <= ring_in_valid && !(arrival_valid && arrival_header);
    end
  end

  always_ff @(posedge ring_clk) begin
    arrival_data <= ring_in_data;
  end

  // header decode
  logic [1:0]  frame_type;
  logic [5:0]  hop_count;
  logic [11:0] frame_address;
  logic [7:0]  frame_tag;
  logic        is_request;
  logic        for_us;
  logic        complete;

  assign frame_type = arrival_data[31:30];
  assign hop_count = arrival_data[29:24];
  assign frame_address = arrival_data[23:12];
  assign frame_tag = arrival_data[11:4];
  assign is_request = arrival_valid && arrival_header && (frame_type == RING_READ || frame_type == RING_WRITE);
  assign for_us = is_request && hop_count == '0;
  assign complete = ring_in_valid;

  // access state
  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RESPONDING,
    SENDING
  } access_state_t;

  access_state_t state;
  logic          busy;
  logic          answer;
  logic          start;
  logic [1:0]    answer_status;

  assign busy = state != IDLE || acknowledge_seen;
  assign answer = for_us && complete && (busy || !ready_seen);
  assign start = for_us && complete && !busy && ready_seen;
  assign answer_status = busy ? STATUS_BUSY : STATUS_NOT_READY;

  // data word of a consumed request, one cycle behind its header
  logic data_consumed;
  logic data_cleared;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_consumed <= 1'b0;
      data_cleared <= 1'b0;
    end else begin
      data_consumed <= for_us && complete && !answer;
      data_cleared <= answer && frame_type == RING_READ;
    end
  end

  // arrival to middle
  logic        middle_valid;
  logic [31:0] middle_data;
  logic        rewritten_valid;
  logic [31:0] rewritten_data;

  always_comb begin
    rewritten_valid = arrival_valid;
    rewritten_data = arrival_data;
    if (for_us) begin
      rewritten_valid = answer;
      rewritten_data = {RING_RESPONSE, 6'd0, frame_address, frame_tag, 2'b00, answer_status};
    end else if (is_request) begin
      rewritten_data[29:24] = hop_count - 6'd1;
    end else if (data_consumed) begin
      rewritten_valid = 1'b0;
    end else if (data_cleared) begin
      rewritten_data = '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= rewritten_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    middle_data <= rewritten_data;
  end

  // access to the core
  logic [7:0]  access_tag;
  logic [1:0]  held_status;
  logic [31:0] held_word;
  logic        send;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            access_request <= 1'b1;
            state <= WAITING;
          end
        end
        WAITING: begin
          if (acknowledge_seen) begin
            access_request <= 1'b0;
            state <= RESPONDING;
          end
        end
        RESPONDING: begin
          if (send) begin
            state <= SENDING;
          end
        end
        SENDING: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fields are loaded with the request's rise and held until the next access, which waits for the acknowledge to fall.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_write <= frame_type == RING_WRITE;
      access_address <= frame_address;
      access_tag <= frame_tag;
      access_data <= ring_in_data;
    end
  end

  // The core holds its response while the acknowledge is high, so we sample it once the synchronized acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if (state == WAITING && acknowledge_seen) begin
      held_status <= response_status;
      held_word <= access_write ? access_data : response_data;
    end
  end

  // output register, with the response in the first two free cycles
  assign send = state == RESPONDING && !middle_valid && !rewritten_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= middle_valid || send || state == SENDING;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_out_data <= {RING_RESPONSE, 6'd0, access_address, access_tag, 2'b00, held_status};
    end else if (state == SENDING) begin
      ring_out_data <= held_word;
    end else begin
      ring_out_data <= middle_data;
    end
  end

endmodule
