// Configuration and status registers, and the core end of the ring access handshake.
// The station raises access_request with the access fields held stable, and we take them once the synchronized
// request is seen, perform the access in the next cycle and raise access_acknowledge with the response held
// until the request falls. A request that is already high when the core leaves reset, or that is seen during
// initialisation, is answered with status 1 and not performed, so an access is never performed twice.
module cic_registers (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               ready,

  // access from the ring domain
  input  logic               access_request,
  input  logic               access_write,
  input  logic [11:0]        access_address,
  input  logic [31:0]        access_data,
  output logic               access_acknowledge,
  output logic [31:0]        response_data,
  output logic [1:0]         response_status,

  // status
  input  logic               sweep_active,
  input  logic               age_active,
  input  logic [3:0]         pending_count,
  input  logic [3:0]         message_count,
  input  logic [15:0]        pause_xoff,

  // counter events, in address order from DESCRIPTORS
  input  logic [9:0]         events,

  output cic_pkg::cic_config_t config_out
);

  import cic_pkg::*;

  localparam int COUNTERS = 10;
  localparam int CONFIG_REGISTERS = 8;

  // request synchronizer
  logic request_seen;

  cic_sync u_request_sync (
    .clk(clk),
    .d  (access_request),
    .q  (request_seen)
  );

  // handshake
  logic        take;
  logic        taken;
  logic        armed;
  logic        allowed;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;

  assign take = request_seen && !taken && !access_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      armed <= 1'b0;
      allowed <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      taken <= take;
      if (take) begin
        allowed <= armed && ready;
      end
      if (take) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end
      if (taken) begin
        access_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // The access fields cross from the ring domain here, sampled only when the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (take) begin
      held_write <= access_write;
      held_address <= access_address;
      held_data <= access_data;
    end
  end

  // address decode
  logic [CONFIG_REGISTERS-1:0] config_write;
  logic                        config_hit;
  logic                        counter_hit;
  logic                        mapped;
  logic                        perform;

  assign config_hit = held_address[11:3] == '0;
  assign counter_hit = held_address[11:4] == 8'h02 && held_address[3:0] < 4'(COUNTERS);
  assign mapped = held_write ? config_hit
                             : config_hit || held_address == REG_STATUS || held_address == REG_PAUSE || counter_hit;
  assign perform = taken && allowed && mapped;

  for (genvar i = 0; i < CONFIG_REGISTERS; i++) begin : g_config_write
    assign config_write[i] = perform && held_write && held_address[2:0] == 3'(i);
  end

  // configuration groups, each clocked only by its write or the reset
  logic [CONFIG_REGISTERS-1:0] config_clk;

  for (genvar i = 0; i < CONFIG_REGISTERS; i++) begin : g_config_gate
    cic_clock_gate u_gate (
      .clk        (clk),
      .enable     (config_write[i] || reset),
      .test_enable(scan_en),
      .gated_clk  (config_clk[i])
    );
  end

  // Icarus cannot select a member of a struct parameter, so the reset values go through a net.
  cic_config_t reset_value;

  assign reset_value = CONFIG_RESET;

  logic        ctrl_enable;
  logic [1:0]  ctrl_iso_class;
  logic [2:0]  ctrl_unit_shift;
  logic [2:0]  ctrl_share_shift;
  logic [3:0]  ctrl_filter_shift;
  logic [23:0] congest_depth;
  logic [15:0] gradient_min;
  logic [23:0] xoff_depth;
  logic [23:0] xon_depth;
  logic [31:0] sweep_period;
  logic [31:0] age_period;
  logic [15:0] retire_delay;

  always_ff @(posedge config_clk[0]) begin
    if (reset) begin
      ctrl_enable <= reset_value.enable;
      ctrl_iso_class <= reset_value.iso_class;
      ctrl_unit_shift <= reset_value.unit_shift;
      ctrl_share_shift <= reset_value.share_shift;
      ctrl_filter_shift <= reset_value.filter_shift;
    end else begin
      ctrl_enable <= held_data[0];
      ctrl_iso_class <= held_data[2:1];
      ctrl_unit_shift <= held_data[6:4];
      ctrl_share_shift <= held_data[10:8];
      ctrl_filter_shift <= held_data[15:12];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    congest_depth <= reset ? reset_value.congest_depth : held_data[23:0];
  end

  always_ff @(posedge config_clk[2]) begin
    gradient_min <= reset ? reset_value.gradient_min : held_data[15:0];
  end

  always_ff @(posedge config_clk[3]) begin
    xoff_depth <= reset ? reset_value.xoff_depth : held_data[23:0];
  end

  always_ff @(posedge config_clk[4]) begin
    xon_depth <= reset ? reset_value.xon_depth : held_data[23:0];
  end

  always_ff @(posedge config_clk[5]) begin
    sweep_period <= reset ? reset_value.sweep_period : held_data;
  end

  always_ff @(posedge config_clk[6]) begin
    age_period <= reset ? reset_value.age_period : held_data;
  end

  always_ff @(posedge config_clk[7]) begin
    retire_delay <= reset ? reset_value.retire_delay : held_data[15:0];
  end

  assign config_out.enable = ctrl_enable;
  assign config_out.iso_class = ctrl_iso_class;
  assign config_out.unit_shift = ctrl_unit_shift;
  assign config_out.share_shift = ctrl_share_shift;
  assign config_out.filter_shift = ctrl_filter_shift;
  assign config_out.congest_depth = congest_depth;
  assign config_out.gradient_min = gradient_min;
  assign config_out.xoff_depth = xoff_depth;
  assign config_out.xon_depth = xon_depth;
  assign config_out.sweep_period = sweep_period;
  assign config_out.age_period = age_period;
  assign config_out.retire_delay = retire_delay;

  // status counters, saturating
  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[i] <= '0;
      end else if (events[i] && counter[i] != '1) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (held_address)
      REG_CTRL: begin
        read_value[0] = ctrl_enable;
        read_value[2:1] = ctrl_iso_class;
        read_value[6:4] = ctrl_unit_shift;
        read_value[10:8] = ctrl_share_shift;
        read_value[15:12] = ctrl_filter_shift;
      end
      REG_CONGEST_DEPTH: read_value[23:0] = congest_depth;
      REG_GRADIENT_MIN: read_value[15:0] = gradient_min;
      REG_XOFF_DEPTH: read_value[23:0] = xoff_depth;
      REG_XON_DEPTH: read_value[23:0] = xon_depth;
      REG_SWEEP_PERIOD: read_value = sweep_period;
      REG_AGE_PERIOD: read_value = age_period;
      REG_RETIRE_DELAY: read_value[15:0] = retire_delay;
      REG_STATUS: read_value[10:0] = {message_count, pending_count, age_active, sweep_active, ready};
      REG_PAUSE: read_value[15:0] = pause_xoff;
      default: begin
        if (counter_hit) begin
          read_value = counter[held_address[3:0]];
        end
      end
    endcase
  end

  // response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (taken) begin
      response_data <= perform && !held_write ? read_value : '0;
      response_status <= !allowed ? STATUS_NOT_READY : mapped ? STATUS_DONE : STATUS_UNMAPPED;
    end
  end

endmodule
