// Thermal sensor interface across three clocks. A start from the register
// block raises a request level that crosses into clk_sens; there the sensor
// gets a one-cycle start, its code is captured on valid and held while an
// acknowledge level crosses back, and the core side takes the held code when
// it sees the acknowledge (four-phase). The core side raises a request only
// while the sensor side is idle, so after a reset of either side no code from
// an earlier conversion is taken. The sensor has no reset: the first valid
// after rst_sens_n is dropped and the conversion started again. The alarm
// reaches therm_alarm through flops without reset.
module rop_sensor_if (
  input  logic       clk_core_i,
  input  logic       rst_core_ni,
  input  logic       clk_sens_i,
  input  logic       rst_sens_ni,
  input  logic       rst_sens_pin_ni,
  input  logic       clk_axi_i,
  input  logic       start_i,
  output logic       code_valid_o,
  output logic [9:0] code_o,
  output logic       busy_o,
  output logic       sensor_start_o,
  input  logic [9:0] sensor_code_i,
  input  logic       sensor_valid_i,
  input  logic       sensor_alarm_i,
  output logic       therm_alarm_o
);

  // Core side
  logic       request;
  logic       acknowledge;
  logic       acknowledge_core;
  logic       sens_busy;
  logic       sens_busy_core;
  logic [9:0] held_code;

  rop_sync #(
    .WIDTH    (1),
    .RESET_EN (1'b1)
  ) u_acknowledge_sync (
    .clk_i  (clk_core_i),
    .rst_ni (rst_core_ni),
    .d_i    (acknowledge),
    .q_o    (acknowledge_core)
  );

  // No reset here: after a core reset the core side must still see a
  // conversion of an earlier request and hold off a new request until the
  // sensor side is idle, since the sensor side may have missed the short low
  // request of the reset
  rop_sync #(
    .WIDTH    (1),
    .RESET_EN (1'b0)
  ) u_sens_busy_sync (
    .clk_i  (clk_core_i),
    .rst_ni (1'b1),
    .d_i    (sens_busy),
    .q_o    (sens_busy_core)
  );

  // After a core reset the sensor side can still start or go on with a
  // conversion for a request level from before it: the level takes up to
  // three clk_sens cycles through u_request_sync and into sens_busy, and two
  // clk_core cycles back through u_sens_busy_sync. The core side shows the
  // sensor busy for SETTLE_CYCLES after the release, 57 ns at the plan's clock
  // periods against 33 ns for that path, so that sens_busy_core is true once
  // the count ends.
  localparam int SETTLE_WIDTH = 6;
  localparam logic [SETTLE_WIDTH-1:0] SETTLE_CYCLES = '1;

  logic [SETTLE_WIDTH-1:0] settle_count;
  logic                    settling;

  assign settling = settle_count != '0;

  always_ff @(posedge clk_core_i) begin
    if (!rst_core_ni) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settling) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign busy_o = request | acknowledge_core | sens_busy_core | settling;

  // The held code is stable from before the acknowledge rises until after it falls
  always_ff @(posedge clk_core_i) begin
    if (!rst_core_ni) begin
      request <= 1'b0;
      code_valid_o <= 1'b0;
      code_o <= '0;
    end else if (request & acknowledge_core) begin
      request <= 1'b0;
      code_valid_o <= 1'b1;
      code_o <= held_code;
    end else if (start_i & ~busy_o) begin
      request <= 1'b1;
    end
  end

  // Sensor side
  typedef enum logic [1:0] {
    SENS_IDLE,
    SENS_CONVERT,
    SENS_ACKNOWLEDGE
  } sens_state_t;

  sens_state_t sens_state;
  logic        request_sens;
  logic        discard_valid;
  logic        code_arrives;
  logic        take_code;

  rop_sync #(
    .WIDTH    (1),
    .RESET_EN (1'b1)
  ) u_request_sync (
    .clk_i  (clk_sens_i),
    .rst_ni (rst_sens_ni),
    .d_i    (request),
    .q_o    (request_sens)
  );

  // The logic reset reaches the sensor side on the third clk_sens edge after
  // rst_sens_n falls, the pin output falls with it: no valid sampled after
  // the fall is taken. The pin output reaches only the acknowledge and the
  // state, not the held code, so a fall at a clock edge leaves the held code
  // whole whichever way those two flops resolve.
  assign code_arrives = (sens_state == SENS_CONVERT) & sensor_valid_i & ~discard_valid;
  assign take_code = code_arrives & rst_sens_pin_ni;

  always_ff @(posedge clk_sens_i) begin
    if (!rst_sens_ni) begin
      sens_state <= SENS_IDLE;
      sens_busy <= 1'b0;
      sensor_start_o <= 1'b0;
      acknowledge <= 1'b0;
      discard_valid <= 1'b1;
    end else begin
      sensor_start_o <= 1'b0;

      // A conversion left running by the reset ends with this valid
      if (sensor_valid_i) begin
        discard_valid <= 1'b0;
      end

      case (sens_state)
        SENS_IDLE: begin
          if (request_sens) begin
            sensor_start_o <= 1'b1;
            sens_busy <= 1'b1;
            sens_state <= SENS_CONVERT;
          end
        end
        SENS_CONVERT: begin
          if (take_code) begin
            acknowledge <= 1'b1;
            sens_state <= SENS_ACKNOWLEDGE;
          end else if (sensor_valid_i) begin
            sens_busy <= 1'b0;
            sens_state <= SENS_IDLE;
          end
        end
        default: begin
          if (!request_sens) begin
            acknowledge <= 1'b0;
            sens_busy <= 1'b0;
            sens_state <= SENS_IDLE;
          end
        end
      endcase
    end
  end

  // The held code has no reset: a sensor-side reset can drop the acknowledge
  // while the core side still sees it, and the code must stay valid until then
  always_ff @(posedge clk_sens_i) begin
    if (code_arrives) begin
      held_code <= sensor_code_i;
    end
  end

  // Alarm: no reset, outside the scan chains
  logic alarm_axi;

  rop_sync #(
    .WIDTH    (1),
    .RESET_EN (1'b0)
  ) u_alarm_sync (
    .clk_i  (clk_axi_i),
    .rst_ni (1'b1),
    .d_i    (sensor_alarm_i),
    .q_o    (alarm_axi)
  );

  always_ff @(posedge clk_axi_i) begin
    therm_alarm_o <= alarm_axi;
  end

endmodule
