// Coverage-sample antialiasing and tile-cache slice of the render output unit.
// Quads from the fragment link are tested, merged and blended against a cache of
// eight 8x8 tiles held in 17 SRAM macros; tiles move to and from the L2 slice over
// one 256-bit port. Configuration, commands and counters sit behind AXI4-Lite.
module douai_rop
  import rop_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_sens,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rst_sens_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [303:0] frag_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [31:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [255:0] l2_fill_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         therm_alarm
);

  // Scan chains are stitched on the netlist
  assign scan_out = '0;

  // Resets
  logic core_rst_n_pin;
  logic core_rst_n;
  logic axi_rst_n_pin;
  logic axi_rst_n;
  logic sens_rst_n_pin;
  logic sens_rst_n;

  rop_reset_sync u_core_reset_sync (
    .clk_i        (clk_core),
    .rst_ni       (rst_core_n),
    .test_mode_i  (test_mode),
    .rst_n_pin_o  (core_rst_n_pin),
    .rst_n_sync_o (core_rst_n)
  );

  rop_reset_sync u_axi_reset_sync (
    .clk_i        (clk_axi),
    .rst_ni       (rst_axi_n),
    .test_mode_i  (test_mode),
    .rst_n_pin_o  (axi_rst_n_pin),
    .rst_n_sync_o (axi_rst_n)
  );

  rop_reset_sync u_sens_reset_sync (
    .clk_i        (clk_sens),
    .rst_ni       (rst_sens_n),
    .test_mode_i  (test_mode),
    .rst_n_pin_o  (sens_rst_n_pin),
    .rst_n_sync_o (sens_rst_n)
  );

  // Configuration and commands
  mode_t                 mode;
  surface_t [SURFACES-1:0] surfaces;
  logic                  command_valid;
  command_t              command;
  logic                  command_done;

  // Fragment input to tags
  logic  quad_valid;
  quad_t quad;
  logic  quad_ready;
  logic  accept_enable;
  logic  descriptor_wait;
  logic  link_enable;
  logic  frag_ready_reg;
  logic  quad_accepted;
  logic  quad_accepted_blended;

  // Commands and descriptor writes close the link
  assign link_enable = accept_enable & ~descriptor_wait;

  rop_frag_in u_frag_in (
    .clk_i            (clk_core),
    .rst_ni           (core_rst_n),
    .accept_enable_i  (link_enable),
    .frag_valid_i     (frag_valid),
    .frag_ready_o     (frag_ready_reg),
    .frag_data_i      (frag_data),
    .quad_valid_o     (quad_valid),
    .quad_o           (quad),
    .quad_ready_i     (quad_ready),
    .accepted_o       (quad_accepted),
    .accepted_blend_o (quad_accepted_blended)
  );

  assign frag_ready = frag_ready_reg & core_rst_n_pin;

  // Tag stage and tile engines
  logic       issue_valid;
  quad_t      issue_quad;
  word_addr_t issue_addr;
  logic       pipe_write_valid;
  word_addr_t pipe_write_addr;
  word_t      pipe_write_data;
  word_t      pipe_write_mask;
  logic       pipe_busy;

  logic       engine_read_enable;
  word_addr_t engine_read_addr;
  logic       engine_write_request;
  word_addr_t engine_write_addr;
  word_t      engine_write_data;
  word_t      engine_write_mask;
  logic       engine_write_grant;
  word_t      mem_read_data;

  logic       evict_request;
  logic       fill_request;
  logic       clear_tile_request;
  logic       clear_l2_request;
  logic [TILE_SLOT_WIDTH-1:0] engine_slot;
  logic [L2_ADDR_WIDTH-1:0]   engine_l2_addr;
  rgba_t      engine_clear_color;
  depth_t     engine_clear_depth;
  logic       fill_evict_done;
  logic       resolve_request;
  logic       resolve_done;

  logic       fill_evict_read_enable;
  word_addr_t fill_evict_read_addr;
  logic       resolve_read_enable;
  word_addr_t resolve_read_addr;

  logic       fe_req_valid;
  logic       fe_req_ready;
  logic       fe_req_write;
  logic [L2_ADDR_WIDTH-1:0] fe_req_addr;
  logic [BEAT_WIDTH-1:0]    fe_req_data;
  logic       rs_req_valid;
  logic       rs_req_ready;
  logic [L2_ADDR_WIDTH-1:0] rs_req_addr;
  logic [BEAT_WIDTH-1:0]    rs_req_data;
  logic       l2_req_valid_reg;
  logic       l2_req_busy;
  logic       l2_fill_ready_reg;

  logic       tile_hit;
  logic       tile_miss;
  logic       tile_eviction;
  logic       tile_resolved;
  logic       tags_busy;
  logic       link_stopped;

  rop_tile_tags u_tile_tags (
    .clk_i                (clk_core),
    .rst_ni               (core_rst_n),
    .mode_i               (mode),
    .surfaces_i           (surfaces),
    .quad_valid_i         (quad_valid),
    .quad_i               (quad),
    .quad_ready_o         (quad_ready),
    .accept_enable_o      (accept_enable),
    .issue_valid_o        (issue_valid),
    .issue_quad_o         (issue_quad),
    .issue_addr_o         (issue_addr),
    .pipe_write_valid_i   (pipe_write_valid),
    .pipe_write_addr_i    (pipe_write_addr),
    .pipe_busy_i          (pipe_busy),
    .command_valid_i      (command_valid),
    .command_i            (command),
    .command_done_o       (command_done),
    .evict_request_o      (evict_request),
    .fill_request_o       (fill_request),
    .clear_tile_request_o (clear_tile_request),
    .clear_l2_request_o   (clear_l2_request),
    .engine_slot_o        (engine_slot),
    .engine_l2_addr_o     (engine_l2_addr),
    .engine_clear_color_o (engine_clear_color),
    .engine_clear_depth_o (engine_clear_depth),
    .fill_evict_done_i    (fill_evict_done),
    .resolve_request_o    (resolve_request),
    .resolve_done_i       (resolve_done),
    .hit_o                (tile_hit),
    .miss_o               (tile_miss),
    .eviction_o           (tile_eviction),
    .resolved_o           (tile_resolved),
    .busy_o               (tags_busy),
    .link_stopped_o       (link_stopped)
  );

  rop_fill_evict u_fill_evict (
    .clk_i                (clk_core),
    .rst_ni               (core_rst_n),
    .test_mode_i          (test_mode),
    .evict_request_i      (evict_request),
    .fill_request_i       (fill_request),
    .clear_tile_request_i (clear_tile_request),
    .clear_l2_request_i   (clear_l2_request),
    .slot_i               (engine_slot),
    .l2_addr_i            (engine_l2_addr),
    .clear_color_i        (engine_clear_color),
    .clear_depth_i        (engine_clear_depth),
    .done_o               (fill_evict_done),
    .read_enable_o        (fill_evict_read_enable),
    .read_addr_o          (fill_evict_read_addr),
    .read_data_i          (mem_read_data),
    .write_request_o      (engine_write_request),
    .write_addr_o         (engine_write_addr),
    .write_data_o         (engine_write_data),
    .write_mask_o         (engine_write_mask),
    .write_grant_i        (engine_write_grant),
    .req_valid_o          (fe_req_valid),
    .req_ready_i          (fe_req_ready),
    .req_write_o          (fe_req_write),
    .req_addr_o           (fe_req_addr),
    .req_data_o           (fe_req_data),
    .fill_valid_i         (l2_fill_valid),
    .fill_ready_o         (l2_fill_ready_reg),
    .fill_data_i          (l2_fill_data)
  );

  assign l2_fill_ready = l2_fill_ready_reg & core_rst_n_pin;

  rop_resolve u_resolve (
    .clk_i           (clk_core),
    .rst_ni          (core_rst_n),
    .test_mode_i     (test_mode),
    .request_i       (resolve_request),
    .slot_i          (engine_slot),
    .l2_addr_i       (engine_l2_addr),
    .clear_color_i   (engine_clear_color),
    .done_o          (resolve_done),
    .read_enable_o   (resolve_read_enable),
    .read_addr_o     (resolve_read_addr),
    .read_data_i     (mem_read_data),
    .req_valid_o     (rs_req_valid),
    .req_ready_i     (rs_req_ready),
    .req_addr_o      (rs_req_addr),
    .req_data_o      (rs_req_data)
  );

  // Only one engine reads at a time
  assign engine_read_enable = fill_evict_read_enable | resolve_read_enable;
  assign engine_read_addr = fill_evict_read_enable ? fill_evict_read_addr : resolve_read_addr;

  rop_l2_req u_l2_req (
    .clk_i              (clk_core),
    .rst_ni             (core_rst_n),
    .fill_evict_valid_i (fe_req_valid),
    .fill_evict_ready_o (fe_req_ready),
    .fill_evict_write_i (fe_req_write),
    .fill_evict_addr_i  (fe_req_addr),
    .fill_evict_data_i  (fe_req_data),
    .resolve_valid_i    (rs_req_valid),
    .resolve_ready_o    (rs_req_ready),
    .resolve_addr_i     (rs_req_addr),
    .resolve_data_i     (rs_req_data),
    .l2_req_valid_o     (l2_req_valid_reg),
    .l2_req_ready_i     (l2_req_ready),
    .l2_req_write_o     (l2_req_write),
    .l2_req_addr_o      (l2_req_addr),
    .l2_req_data_o      (l2_req_data),
    .busy_o             (l2_req_busy)
  );

  assign l2_req_valid = l2_req_valid_reg & core_rst_n_pin;

  // Quad pipeline
  logic       samples_failed_valid;
  logic [6:0] samples_failed;
  logic       samples_unknown_valid;
  logic [6:0] samples_unknown;

  rop_pipeline u_pipeline (
    .clk_i                   (clk_core),
    .rst_ni                  (core_rst_n),
    .test_mode_i             (test_mode),
    .mode_i                  (mode),
    .issue_valid_i           (issue_valid),
    .issue_quad_i            (issue_quad),
    .issue_addr_i            (issue_addr),
    .read_data_i             (mem_read_data),
    .write_valid_o           (pipe_write_valid),
    .write_addr_o            (pipe_write_addr),
    .write_data_o            (pipe_write_data),
    .write_mask_o            (pipe_write_mask),
    .busy_o                  (pipe_busy),
    .samples_failed_valid_o  (samples_failed_valid),
    .samples_failed_o        (samples_failed),
    .samples_unknown_valid_o (samples_unknown_valid),
    .samples_unknown_o       (samples_unknown)
  );

  // SRAM ports
  logic       mem_read_enable;
  word_addr_t mem_read_addr;
  logic       mem_write_enable;
  word_addr_t mem_write_addr;
  word_t      mem_write_data;
  word_t      mem_write_mask;

  rop_writeback u_writeback (
    .clk_i                  (clk_core),
    .rst_ni                 (core_rst_n),
    .pipe_read_enable_i     (issue_valid),
    .pipe_read_addr_i       (issue_addr),
    .engine_read_enable_i   (engine_read_enable),
    .engine_read_addr_i     (engine_read_addr),
    .pipe_write_valid_i     (pipe_write_valid),
    .pipe_write_addr_i      (pipe_write_addr),
    .pipe_write_data_i      (pipe_write_data),
    .pipe_write_mask_i      (pipe_write_mask),
    .engine_write_request_i (engine_write_request),
    .engine_write_addr_i    (engine_write_addr),
    .engine_write_data_i    (engine_write_data),
    .engine_write_mask_i    (engine_write_mask),
    .engine_write_grant_o   (engine_write_grant),
    .mem_read_enable_o      (mem_read_enable),
    .mem_read_addr_o        (mem_read_addr),
    .mem_write_enable_o     (mem_write_enable),
    .mem_write_addr_o       (mem_write_addr),
    .mem_write_data_o       (mem_write_data),
    .mem_write_mask_o       (mem_write_mask)
  );

  // SRAM macros: pointer, color and depth planes
  logic [PTR_MACROS-1:0][MACRO_WIDTH-1:0]   ptr_read_data;
  logic [COLOR_MACROS-1:0][MACRO_WIDTH-1:0] color_read_data;
  logic [DEPTH_MACROS-1:0][MACRO_WIDTH-1:0] depth_read_data;

  rop_sram_128x64 u_sram_ptr [PTR_MACROS-1:0] (
    .clk_i          (clk_core),
    .read_enable_i  (mem_read_enable),
    .read_addr_i    (mem_read_addr),
    .read_data_o    (ptr_read_data),
    .write_enable_i (mem_write_enable),
    .write_addr_i   (mem_write_addr),
    .write_data_i   (mem_write_data[PTR_BASE +: PTR_PLANE_WIDTH]),
    .write_mask_i   (mem_write_mask[PTR_BASE +: PTR_PLANE_WIDTH])
  );

  rop_sram_128x64 u_sram_col [COLOR_MACROS-1:0] (
    .clk_i          (clk_core),
    .read_enable_i  (mem_read_enable),
    .read_addr_i    (mem_read_addr),
    .read_data_o    (color_read_data),
    .write_enable_i (mem_write_enable),
    .write_addr_i   (mem_write_addr),
    .write_data_i   (mem_write_data[COLOR_BASE +: COLOR_PLANE_WIDTH]),
    .write_mask_i   (mem_write_mask[COLOR_BASE +: COLOR_PLANE_WIDTH])
  );

  rop_sram_128x64 u_sram_dep [DEPTH_MACROS-1:0] (
    .clk_i          (clk_core),
    .read_enable_i  (mem_read_enable),
    .read_addr_i    (mem_read_addr),
    .read_data_o    (depth_read_data),
    .write_enable_i (mem_write_enable),
    .write_addr_i   (mem_write_addr),
    .write_data_i   (mem_write_data[DEPTH_BASE +: DEPTH_PLANE_WIDTH]),
    .write_mask_i   (mem_write_mask[DEPTH_BASE +: DEPTH_PLANE_WIDTH])
  );

  assign mem_read_data = {depth_read_data, color_read_data, ptr_read_data};

  // Registers, counters and AXI
  logic        axi_request;
  logic        axi_request_write;
  logic [11:0] axi_request_addr;
  logic [31:0] axi_request_wdata;
  logic [3:0]  axi_request_wstrb;
  logic        axi_ack;
  logic [31:0] axi_ack_rdata;
  logic [1:0]  axi_ack_resp;
  logic        core_in_reset;

  logic                        counter_clear;
  logic [COUNTERS-1:0][31:0]   counter_values;
  logic                        sensor_start;
  logic                        sensor_code_valid;
  logic [9:0]                  sensor_code;
  logic                        sensor_busy;

  assign core_in_reset = ~core_rst_n;

  rop_axi_slave u_axi_slave (
    .clk_i           (clk_axi),
    .rst_ni          (axi_rst_n),
    .rst_n_pin_i     (axi_rst_n_pin),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_in_reset_i (core_in_reset),
    .request_o       (axi_request),
    .request_write_o (axi_request_write),
    .request_addr_o  (axi_request_addr),
    .request_wdata_o (axi_request_wdata),
    .request_wstrb_o (axi_request_wstrb),
    .ack_i           (axi_ack),
    .ack_rdata_i     (axi_ack_rdata),
    .ack_resp_i      (axi_ack_resp)
  );

  rop_regs u_regs (
    .clk_i               (clk_core),
    .rst_ni              (core_rst_n),
    .request_i           (axi_request),
    .request_write_i     (axi_request_write),
    .request_addr_i      (axi_request_addr),
    .request_wdata_i     (axi_request_wdata),
    .request_wstrb_i     (axi_request_wstrb),
    .ack_o               (axi_ack),
    .ack_rdata_o         (axi_ack_rdata),
    .ack_resp_o          (axi_ack_resp),
    .mode_o              (mode),
    .surfaces_o          (surfaces),
    .descriptor_wait_o   (descriptor_wait),
    .command_valid_o     (command_valid),
    .command_o           (command),
    .command_done_i      (command_done),
    .busy_i              (tags_busy | pipe_busy | l2_req_busy),
    .link_stopped_i      (link_stopped),
    .counter_clear_o     (counter_clear),
    .counter_values_i    (counter_values),
    .sensor_start_o      (sensor_start),
    .sensor_code_valid_i (sensor_code_valid),
    .sensor_code_i       (sensor_code),
    .sensor_busy_i       (sensor_busy)
  );

  rop_counters u_counters (
    .clk_i                   (clk_core),
    .rst_ni                  (core_rst_n),
    .test_mode_i             (test_mode),
    .clear_i                 (counter_clear),
    .quad_accepted_i         (quad_accepted),
    .quad_blended_i          (quad_accepted_blended),
    .tile_hit_i              (tile_hit),
    .tile_miss_i             (tile_miss),
    .eviction_i              (tile_eviction),
    .samples_failed_valid_i  (samples_failed_valid),
    .samples_failed_i        (samples_failed),
    .samples_unknown_valid_i (samples_unknown_valid),
    .samples_unknown_i       (samples_unknown),
    .tile_resolved_i         (tile_resolved),
    .values_o                (counter_values)
  );

  // Thermal sensor
  logic       sensor_macro_start;
  logic [9:0] sensor_macro_code;
  logic       sensor_macro_valid;
  logic       sensor_macro_alarm;

  therm_sensor u_sensor (
    .ref_clk (clk_sens),
    .start   (sensor_macro_start),
    .code    (sensor_macro_code),
    .valid   (sensor_macro_valid),
    .alarm   (sensor_macro_alarm)
  );

  rop_sensor_if u_sensor_if (
    .clk_core_i       (clk_core),
    .rst_core_ni      (core_rst_n),
    .clk_sens_i       (clk_sens),
    .rst_sens_ni      (sens_rst_n),
    .rst_sens_pin_ni  (sens_rst_n_pin),
    .clk_axi_i        (clk_axi),
    .start_i          (sensor_start),
    .code_valid_o     (sensor_code_valid),
    .code_o           (sensor_code),
    .busy_o           (sensor_busy),
    .sensor_start_o   (sensor_macro_start),
    .sensor_code_i    (sensor_macro_code),
    .sensor_valid_i   (sensor_macro_valid),
    .sensor_alarm_i   (sensor_macro_alarm),
    .therm_alarm_o    (therm_alarm)
  );

endmodule
