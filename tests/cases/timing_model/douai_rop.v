// Small block for the tests of the timing model check: two clock domains,
// registered inputs and outputs, a two-level clock tree; frag_ready is
// launched by two registers, one of them through two more buffers, so that
// its earliest and latest clock to output lie apart
module douai_rop (clk_core, clk_axi, frag_valid, frag_data, frag_ready, s_axi_awvalid, s_axi_awready);
  input clk_core;
  input clk_axi;
  input frag_valid;
  input [1:0] frag_data;
  output frag_ready;
  input s_axi_awvalid;
  output s_axi_awready;

  wire clk_root, clk_leaf0, clk_leaf1, axi_leaf;
  wire valid_d, valid_qn, data0_d, data0_qn, data1_d, data1_qn, ready_d, ready_qn, aw_d, aw_qn;
  wire valid_late0, valid_late, ready_merged;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk_core), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clock_leaf0 (.A(clk_root), .Y(clk_leaf0));
  BUFx2_ASAP7_75t_R u_clock_leaf1 (.A(clk_root), .Y(clk_leaf1));
  BUFx2_ASAP7_75t_R u_axi_clock (.A(clk_axi), .Y(axi_leaf));

  BUFx2_ASAP7_75t_R u_valid_in (.A(frag_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk_leaf0), .D(valid_d), .QN(valid_qn));
  AND2x2_ASAP7_75t_R u_data0_gate (.A(frag_data[0]), .B(frag_valid), .Y(data0_d));
  DFFHQNx1_ASAP7_75t_R data0_q (.CLK(clk_leaf0), .D(data0_d), .QN(data0_qn));
  BUFx2_ASAP7_75t_R u_data1_in (.A(frag_data[1]), .Y(data1_d));
  DFFHQNx1_ASAP7_75t_R data1_q (.CLK(clk_leaf1), .D(data1_d), .QN(data1_qn));
  NOR3x1_ASAP7_75t_R u_ready_gate (.A(data0_qn), .B(data1_qn), .C(valid_qn), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_R ready_q (.CLK(clk_leaf1), .D(ready_d), .QN(ready_qn));
  BUFx2_ASAP7_75t_R u_valid_delay0 (.A(valid_qn), .Y(valid_late0));
  BUFx2_ASAP7_75t_R u_valid_delay1 (.A(valid_late0), .Y(valid_late));
  AND2x2_ASAP7_75t_R u_ready_merge (.A(ready_qn), .B(valid_late), .Y(ready_merged));
  BUFx2_ASAP7_75t_R u_ready_out (.A(ready_merged), .Y(frag_ready));

  BUFx2_ASAP7_75t_R u_aw_in (.A(s_axi_awvalid), .Y(aw_d));
  DFFHQNx1_ASAP7_75t_R aw_q (.CLK(axi_leaf), .D(aw_d), .QN(aw_qn));
  INVx2_ASAP7_75t_R u_aw_out (.A(aw_qn), .Y(s_axi_awready));
endmodule
