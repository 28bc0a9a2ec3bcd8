module pbuf_slice (clk,
    wr0_data,
    dq0_valid,
    rd0_data,
    dq0_ready);
 input clk;
 input wr0_data;
 input dq0_valid;
 output rd0_data;
 output dq0_ready;

 wire clk_root;
 wire wr_data_in;

 BUFx4_ASAP7_75t_R clock_root (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R input_buffer (.A(wr0_data),
    .Y(wr_data_in));
 pbuf_bank_group u_group0 (.clk(clk_root),
    .wr_data(wr_data_in),
    .dq_valid(dq0_valid),
    .rd_data(rd0_data),
    .dq_ready(dq0_ready));
endmodule
