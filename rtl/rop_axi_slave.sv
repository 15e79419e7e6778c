// AXI4-Lite slave channels in clk_axi. Write address, write data and read
// address are each taken into a holding register; a complete write goes to
// the register block before a waiting read, one access at a time, over a
// four-phase request and acknowledge timed as a synchronous path to clk_core.
// While the core is in reset the slave answers SLVERR itself. An access of
// which any part was taken before or during a core reset, and that was not
// issued to the core before it, is answered SLVERR and never issued.
module rop_axi_slave (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        rst_n_pin_i,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_in_reset_i,
  output logic        request_o,
  output logic        request_write_o,
  output logic [11:0] request_addr_o,
  output logic [31:0] request_wdata_o,
  output logic [3:0]  request_wstrb_o,
  input  logic        ack_i,
  input  logic [31:0] ack_rdata_i,
  input  logic [1:0]  ack_resp_i
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Holding registers
  logic        active;
  logic        write_addr_held;
  logic [11:0] write_addr;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_addr_held;
  logic [11:0] read_addr;
  logic        bvalid;
  logic        rvalid;

  // Ready and valid ports are low from the reset assertion on
  assign s_axi_awready = active & ~write_addr_held & rst_n_pin_i;
  assign s_axi_wready = active & ~write_data_held & rst_n_pin_i;
  assign s_axi_arready = active & ~read_addr_held & rst_n_pin_i;
  assign s_axi_bvalid = bvalid & rst_n_pin_i;
  assign s_axi_rvalid = rvalid & rst_n_pin_i;

  // Channel transfers
  logic write_addr_taken;
  logic write_data_taken;
  logic read_addr_taken;
  logic write_response_taken;
  logic read_response_taken;

  assign write_addr_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign read_addr_taken = s_axi_arvalid & s_axi_arready;
  assign write_response_taken = s_axi_bvalid & s_axi_bready;
  assign read_response_taken = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active <= 1'b0;
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      read_addr_held <= 1'b0;
    end else begin
      active <= 1'b1;

      if (write_addr_taken) begin
        write_addr_held <= 1'b1;
      end else if (write_response_taken) begin
        write_addr_held <= 1'b0;
      end

      if (write_data_taken) begin
        write_data_held <= 1'b1;
      end else if (write_response_taken) begin
        write_data_held <= 1'b0;
      end

      if (read_addr_taken) begin
        read_addr_held <= 1'b1;
      end else if (read_response_taken) begin
        read_addr_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (write_addr_taken) begin
      write_addr <= s_axi_awaddr;
    end
    if (write_data_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_addr_taken) begin
      read_addr <= s_axi_araddr;
    end
  end

  // An access that a core reset meets before it is issued is answered SLVERR
  logic write_dropped;
  logic read_dropped;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      write_dropped <= 1'b0;
      read_dropped <= 1'b0;
    end else begin
      if (write_response_taken) begin
        write_dropped <= 1'b0;
      end else if (core_in_reset_i & (write_addr_held | write_data_held | write_addr_taken | write_data_taken)) begin
        write_dropped <= 1'b1;
      end

      if (read_response_taken) begin
        read_dropped <= 1'b0;
      end else if (core_in_reset_i & (read_addr_held | read_addr_taken)) begin
        read_dropped <= 1'b1;
      end
    end
  end

  // Access scheduling: a complete write goes first
  logic in_flight;
  logic write_complete;
  logic issue_write;
  logic issue_read;

  assign in_flight = request_o | bvalid | rvalid;
  assign write_complete = write_addr_held & write_data_held;
  assign issue_write = ~in_flight & ~ack_i & write_complete;
  assign issue_read = ~in_flight & ~ack_i & ~write_complete & read_addr_held;

  // Request to the core and response
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      request_o <= 1'b0;
      request_write_o <= 1'b0;
      request_addr_o <= '0;
      bvalid <= 1'b0;
      s_axi_bresp <= '0;
      rvalid <= 1'b0;
      s_axi_rresp <= '0;
      s_axi_rdata <= '0;
    end else begin

      // Issue, or answer at once an access that a core reset has met
      if (issue_write & (core_in_reset_i | write_dropped)) begin
        bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (issue_read & (core_in_reset_i | read_dropped)) begin
        rvalid <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= '0;
      end else if (issue_write | issue_read) begin
        request_o <= 1'b1;
        request_write_o <= issue_write;
        request_addr_o <= issue_write ? write_addr : read_addr;
      end

      // A core reset drops the request
      if (request_o & core_in_reset_i) begin
        request_o <= 1'b0;
        if (request_write_o) begin
          bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else begin
          rvalid <= 1'b1;
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= '0;
        end
      end else if (request_o & ack_i) begin
        request_o <= 1'b0;
        if (request_write_o) begin
          bvalid <= 1'b1;
          s_axi_bresp <= ack_resp_i;
        end else begin
          rvalid <= 1'b1;
          s_axi_rresp <= ack_resp_i;
          s_axi_rdata <= ack_rdata_i;
        end
      end

      if (write_response_taken) begin
        bvalid <= 1'b0;
      end
      if (read_response_taken) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Write data is held until the write response
  assign request_wdata_o = write_data;
  assign request_wstrb_o = write_strobe;

endmodule
