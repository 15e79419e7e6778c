// A chip around the small test block, for the test of the model's use:
// frag_ready is taken by a register of the chip
module chip (clk, frag_valid, frag_data, s_axi_awvalid, ready_qn);
  input clk;
  input frag_valid;
  input [1:0] frag_data;
  input s_axi_awvalid;
  output ready_qn;

  wire ready;

  douai_rop u_block (
    .clk_core(clk),
    .clk_axi(clk),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_ready(ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready()
  );
  DFFHQNx1_ASAP7_75t_R ready_capture (.CLK(clk), .D(ready), .QN(ready_qn));
endmodule
