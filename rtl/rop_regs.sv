// Register block in clk_core. An access from the AXI slave is registered,
// performed once, and answered with an acknowledge level that stays up until
// the request falls (four-phase). A write to CMD captures the command with
// the rectangle and its surface descriptor into a four-entry queue; while the
// queue is full the acknowledge is held back until the head is done. A write
// to a surface descriptor closes the fragment link and is performed once every
// quad accepted before it has been written, so that each quad's miss uses the
// descriptor of the time the quad was accepted.
module rop_regs
  import rop_pkg::*;
(
  input  logic                      clk_i,
  input  logic                      rst_ni,

  input  logic                      request_i,
  input  logic                      request_write_i,
  input  logic [11:0]               request_addr_i,
  input  logic [31:0]               request_wdata_i,
  input  logic [3:0]                request_wstrb_i,
  output logic                      ack_o,
  output logic [31:0]               ack_rdata_o,
  output logic [1:0]                ack_resp_o,

  output mode_t                     mode_o,
  output surface_t [SURFACES-1:0]   surfaces_o,
  output logic                      descriptor_wait_o,
  output logic                      command_valid_o,
  output command_t                  command_o,
  input  logic                      command_done_i,
  input  logic                      busy_i,
  input  logic                      link_stopped_i,

  output logic                      counter_clear_o,
  input  logic [COUNTERS-1:0][31:0] counter_values_i,

  output logic                      sensor_start_o,
  input  logic                      sensor_code_valid_i,
  input  logic [9:0]                sensor_code_i,
  input  logic                      sensor_busy_i
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Descriptor fields, offsets within a surface's 32-byte block
  localparam int SURFACE_STRIDE = 32;
  localparam logic [2:0] FIELD_BASE = 3'd0;
  localparam logic [2:0] FIELD_PITCH = 3'd1;
  localparam logic [2:0] FIELD_CLEAR_COLOR = 3'd2;
  localparam logic [2:0] FIELD_CLEAR_DEPTH = 3'd3;
  localparam logic [2:0] FIELD_RESOLVE_BASE = 3'd4;

  localparam logic [11:0] COUNTER_END = ADDR_COUNTER_BASE + 12'(4 * COUNTERS);
  localparam logic [11:0] SURFACE_END = ADDR_SURFACE_BASE + 12'(SURFACE_STRIDE * SURFACES);

  // Request register
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      request <= 1'b0;
    end else begin
      request <= request_i;
    end
  end

  always_ff @(posedge clk_i) begin
    request_write <= request_write_i;
    request_addr <= request_addr_i;
    request_wdata <= request_wdata_i;
    request_wstrb <= request_wstrb_i;
  end

  // Byte strobes as a bit mask
  logic [31:0] write_bits;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bits[8*b +: 8] = {8{request_wstrb[b]}};
    end
  end

  // Address decode
  logic                        hit_id;
  logic                        hit_status;
  logic                        hit_mode;
  logic                        hit_cmd;
  logic                        hit_rect_min;
  logic                        hit_rect_max;
  logic                        hit_counter_clear;
  logic                        hit_sensor_ctrl;
  logic                        hit_sensor_data;
  logic                        hit_counter;
  logic                        hit_surface;
  logic [2:0]                  counter_index;
  logic [SURFACE_WIDTH-1:0]    surface_index;
  logic [2:0]                  field_index;
  logic                        mapped;

  assign hit_id = request_addr == ADDR_ID;
  assign hit_status = request_addr == ADDR_STATUS;
  assign hit_mode = request_addr == ADDR_MODE;
  assign hit_cmd = request_addr == ADDR_CMD;
  assign hit_rect_min = request_addr == ADDR_RECT_MIN;
  assign hit_rect_max = request_addr == ADDR_RECT_MAX;
  assign hit_counter_clear = request_addr == ADDR_COUNTER_CLEAR;
  assign hit_sensor_ctrl = request_addr == ADDR_SENSOR_CTRL;
  assign hit_sensor_data = request_addr == ADDR_SENSOR_DATA;
  assign counter_index = request_addr[4:2];
  assign surface_index = request_addr[7:5];
  assign field_index = request_addr[4:2];
  assign hit_counter = (request_addr >= ADDR_COUNTER_BASE) & (request_addr < COUNTER_END) & (request_addr[1:0] == 2'b00);
  assign hit_surface = (request_addr >= ADDR_SURFACE_BASE) & (request_addr < SURFACE_END) & (request_addr[1:0] == 2'b00) & (field_index <= FIELD_RESOLVE_BASE);
  assign mapped = hit_id | hit_status | hit_mode | hit_cmd | hit_rect_min | hit_rect_max | hit_counter_clear | hit_sensor_ctrl | hit_sensor_data | hit_counter | hit_surface;

  // Command queue
  logic [CMD_QUEUE_DEPTH-1:0][$bits(command_t)-1:0] queue;
  logic [2:0] queue_count;
  logic       queue_full;

  // The head is always entry 0, so the command leaves from flops
  assign queue_full = queue_count == 3'(CMD_QUEUE_DEPTH);
  assign command_valid_o = queue_count != 3'd0;
  assign command_o = command_t'(queue[0]);

  // Access performed on this edge
  logic perform;
  logic perform_write;
  logic enqueue;
  logic dequeue;

  // A descriptor write waits for one edge with the link closed, then until
  // the quads accepted before it are written
  logic descriptor_wait;
  logic link_closed_q;

  assign descriptor_wait = request & request_write & hit_surface & ~ack_o;
  assign descriptor_wait_o = descriptor_wait;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      link_closed_q <= 1'b0;
    end else begin
      link_closed_q <= descriptor_wait;
    end
  end

  assign perform = request & ~ack_o & ~(request_write & hit_cmd & queue_full) & ~(descriptor_wait & (~link_closed_q | busy_i));
  assign perform_write = perform & request_write;
  assign enqueue = perform_write & hit_cmd;
  assign dequeue = command_done_i & command_valid_o;

  // Acknowledge
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ack_o <= 1'b0;
    end else if (perform) begin
      ack_o <= 1'b1;
    end else if (!request) begin
      ack_o <= 1'b0;
    end
  end

  // Mode and rectangle
  logic [TILE_COORD_WIDTH-1:0] rect_x0;
  logic [TILE_COORD_WIDTH-1:0] rect_y0;
  logic [TILE_COORD_WIDTH-1:0] rect_x1;
  logic [TILE_COORD_WIDTH-1:0] rect_y1;
  logic [31:0]                 rect_min_word;
  logic [31:0]                 rect_max_word;
  logic [31:0]                 rect_min_next;
  logic [31:0]                 rect_max_next;

  assign rect_min_word = {4'b0, rect_y0, 4'b0, rect_x0};
  assign rect_max_word = {4'b0, rect_y1, 4'b0, rect_x1};
  assign rect_min_next = (rect_min_word & ~write_bits) | (request_wdata & write_bits);
  assign rect_max_next = (rect_max_word & ~write_bits) | (request_wdata & write_bits);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      mode_o.blend_enable <= 1'b1;
      mode_o.depth_enable <= 1'b1;
      rect_x0 <= '0;
      rect_y0 <= '0;
      rect_x1 <= '0;
      rect_y1 <= '0;
    end else if (perform_write) begin
      if (hit_mode & request_wstrb[0]) begin
        mode_o <= mode_t'(request_wdata[1:0]);
      end
      if (hit_rect_min) begin
        rect_x0 <= rect_min_next[11:0];
        rect_y0 <= rect_min_next[27:16];
      end
      if (hit_rect_max) begin
        rect_x1 <= rect_max_next[11:0];
        rect_y1 <= rect_max_next[27:16];
      end
    end
  end

  // Surface descriptors
  // Reset descriptor: clear depth at far, every other field zero
  localparam surface_t SURFACE_RESET = surface_t'({32'h0, 24'hFF_FFFF, 32'h0, 16'h0, 32'h0});

  surface_t selected_surface;
  surface_t written_surface;

  assign selected_surface = surfaces_o[surface_index];

  always_comb begin
    written_surface = selected_surface;
    case (field_index)
      FIELD_BASE: written_surface.base = (selected_surface.base & ~write_bits) | (request_wdata & write_bits);
      FIELD_PITCH: written_surface.pitch = (selected_surface.pitch & ~write_bits[15:0]) | (request_wdata[15:0] & write_bits[15:0]);
      FIELD_CLEAR_COLOR: written_surface.clear_color = (selected_surface.clear_color & ~write_bits) | (request_wdata & write_bits);
      FIELD_CLEAR_DEPTH: written_surface.clear_depth = (selected_surface.clear_depth & ~write_bits[23:0]) | (request_wdata[23:0] & write_bits[23:0]);
      default: written_surface.resolve_base = (selected_surface.resolve_base & ~write_bits) | (request_wdata & write_bits);
    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      surfaces_o <= {SURFACES{SURFACE_RESET}};
    end else if (perform_write & hit_surface) begin
      surfaces_o[surface_index] <= written_surface;
    end
  end

  // Command capture
  command_t new_command;

  always_comb begin
    new_command.op = request_wdata[1:0];
    new_command.surface = request_wdata[6:4];
    new_command.x0 = rect_x0;
    new_command.y0 = rect_y0;
    new_command.x1 = rect_x1;
    new_command.y1 = rect_y1;
    new_command.descriptor = surfaces_o[request_wdata[6:4]];
  end

  // Entries move up on a dequeue; a new command goes behind the last one kept
  logic [2:0] queue_write_index;

  assign queue_write_index = queue_count - 3'(dequeue);

  always_ff @(posedge clk_i) begin
    for (int e = 0; e < CMD_QUEUE_DEPTH; e++) begin
      if (enqueue & (queue_write_index == 3'(e))) begin
        queue[e] <= new_command;
      end else if (dequeue & (e < CMD_QUEUE_DEPTH - 1)) begin
        queue[e] <= queue[(e + 1) % CMD_QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
    end
  end

  // Action pulses
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      counter_clear_o <= 1'b0;
      sensor_start_o <= 1'b0;
    end else begin
      counter_clear_o <= perform_write & hit_counter_clear & request_wdata[0];
      sensor_start_o <= perform_write & hit_sensor_ctrl & request_wdata[0];
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] field_word;
  logic [31:0] read_word;

  assign status_word = {27'b0, sensor_code_valid_i, sensor_busy_i, link_stopped_i, queue_full, busy_i | command_valid_o};

  always_comb begin
    case (field_index)
      FIELD_BASE: field_word = selected_surface.base;
      FIELD_PITCH: field_word = {16'b0, selected_surface.pitch};
      FIELD_CLEAR_COLOR: field_word = selected_surface.clear_color;
      FIELD_CLEAR_DEPTH: field_word = {8'b0, selected_surface.clear_depth};
      default: field_word = selected_surface.resolve_base;
    endcase
  end

  always_comb begin
    read_word = '0;
    if (hit_id) begin
      read_word = ID_VALUE;
    end
    if (hit_status) begin
      read_word = status_word;
    end
    if (hit_mode) begin
      read_word = {30'b0, mode_o};
    end
    if (hit_rect_min) begin
      read_word = rect_min_word;
    end
    if (hit_rect_max) begin
      read_word = rect_max_word;
    end
    if (hit_sensor_data) begin
      read_word = {15'b0, sensor_code_valid_i, 6'b0, sensor_code_i};
    end
    if (hit_counter) begin
      read_word = counter_values_i[counter_index];
    end
    if (hit_surface) begin
      read_word = field_word;
    end
  end

  // Response
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ack_rdata_o <= '0;
      ack_resp_o <= RESP_OKAY;
    end else if (perform) begin
      ack_rdata_o <= request_write ? 32'b0 : read_word;
      ack_resp_o <= mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
