// Partition with four short chains, all whole
module pbuf_bank_group (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire c0_0;
  wire c1_0, c1_1;
  wire c2_0, c2_1;
  wire c3_0, c3_1, c3_2;

  // chain 0, one flop
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_0));
  BUFx2_ASAP7_75t_R c0_out (.A(c0_0), .Y(scan_out[0]));

  // chain 1, two flops
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(c1_0));
  SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_0), .QN(c1_1));
  BUFx2_ASAP7_75t_R c1_out (.A(c1_1), .Y(scan_out[1]));

  // chain 2, two flops
  SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c2_0));
  SDFHx1_ASAP7_75t_L c2_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c2_0), .QN(c2_1));
  BUFx2_ASAP7_75t_R c2_out (.A(c2_1), .Y(scan_out[2]));

  // chain 3, three flops
  SDFHx1_ASAP7_75t_R c3_f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(c3_0));
  SDFHx1_ASAP7_75t_SL c3_f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c3_0), .QN(c3_1));
  SDFHx1_ASAP7_75t_R c3_f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c3_1), .QN(c3_2));
  BUFx2_ASAP7_75t_R c3_out (.A(c3_2), .Y(scan_out[3]));
endmodule
