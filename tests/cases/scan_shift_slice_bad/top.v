// Slice top with four whole partitions, its own four chains and two stitching faults
module pbuf_slice (clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input [19:0] scan_in;
  output [19:0] scan_out;
  wire group1_chain2_in;
  wire t16_0, t16_1;
  wire t17_0;
  wire t18_0, t18_1, t18_2, t18_3, t18_4, t18_5, t18_6, t18_7;
  wire t19_0, t19_1;

  // partitions, with an inverter on the way into chain 2 of u_group1 that the plans do not know
  INVx1_ASAP7_75t_R group1_inverter (.A(scan_in[6]), .Y(group1_chain2_in));
  pbuf_bank_group u_group0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
  pbuf_bank_group u_group1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[7], group1_chain2_in, scan_in[5:4]}), .scan_out(scan_out[7:4]));
  pbuf_bank_group u_group2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  pbuf_bank_group u_group3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));

  // chain 16, two flops
  SDFHx1_ASAP7_75t_R t16_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(t16_0));
  SDFHx1_ASAP7_75t_R t16_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t16_0), .QN(t16_1));
  BUFx2_ASAP7_75t_R t16_out (.A(t16_1), .Y(scan_out[16]));

  // chain 17, one flop
  SDFHx1_ASAP7_75t_R t17_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(t17_0));
  BUFx2_ASAP7_75t_R t17_out (.A(t17_0), .Y(scan_out[17]));

  // chain 18, eight flops of the three flavours
  SDFHx1_ASAP7_75t_R t18_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(t18_0));
  SDFHx1_ASAP7_75t_L t18_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_0), .QN(t18_1));
  SDFHx1_ASAP7_75t_SL t18_f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_1), .QN(t18_2));
  SDFHx1_ASAP7_75t_R t18_f3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_2), .QN(t18_3));
  SDFHx1_ASAP7_75t_L t18_f4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_3), .QN(t18_4));
  SDFHx1_ASAP7_75t_SL t18_f5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_4), .QN(t18_5));
  SDFHx1_ASAP7_75t_R t18_f6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_5), .QN(t18_6));
  SDFHx1_ASAP7_75t_L t18_f7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t18_6), .QN(t18_7));
  BUFx2_ASAP7_75t_R t18_out (.A(t18_7), .Y(scan_out[18]));

  // chain 19, stitched on clk where it belongs on reg_clk
  SDFHx1_ASAP7_75t_R t19_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(t19_0));
  SDFHx1_ASAP7_75t_R t19_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t19_0), .QN(t19_1));
  BUFx2_ASAP7_75t_R t19_out (.A(t19_1), .Y(scan_out[19]));
endmodule
