module pbuf_bank_group (clk,
    wr_data,
    dq_valid,
    rd_data,
    dq_ready);
 input clk;
 input wr_data;
 input dq_valid;
 output rd_data;
 output dq_ready;

 wire clk_late_0;
 wire clk_late_1;
 wire write_q;
 wire dequeue_q;
 wire launch_q;
 wire chain_0;
 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire chain_4;
 wire chain_5;
 wire capture_q;
 wire read_q;

 BUFx2_ASAP7_75t_R late_0 (.A(clk),
    .Y(clk_late_0));
 BUFx2_ASAP7_75t_R late_1 (.A(clk_late_0),
    .Y(clk_late_1));
 DFFHQNx1_ASAP7_75t_R write_register (.CLK(clk_late_1),
    .D(wr_data),
    .QN(write_q));
 DFFHQNx1_ASAP7_75t_R dequeue_register (.CLK(clk),
    .D(dq_valid),
    .QN(dequeue_q));
 DFFHQNx1_ASAP7_75t_R launch_register (.CLK(clk),
    .D(write_q),
    .QN(launch_q));
 BUFx2_ASAP7_75t_R chain_buffer_0 (.A(launch_q),
    .Y(chain_0));
 BUFx2_ASAP7_75t_R chain_buffer_1 (.A(chain_0),
    .Y(chain_1));
 BUFx2_ASAP7_75t_R chain_buffer_2 (.A(chain_1),
    .Y(chain_2));
 BUFx2_ASAP7_75t_R chain_buffer_3 (.A(chain_2),
    .Y(chain_3));
 BUFx2_ASAP7_75t_R chain_buffer_4 (.A(chain_3),
    .Y(chain_4));
 BUFx2_ASAP7_75t_R chain_buffer_5 (.A(chain_4),
    .Y(chain_5));
 DFFHQNx1_ASAP7_75t_R capture_register (.CLK(clk),
    .D(chain_5),
    .QN(capture_q));
 DFFHQNx1_ASAP7_75t_R read_register (.CLK(clk),
    .D(capture_q),
    .QN(read_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(read_q),
    .Y(rd_data));
 BUFx2_ASAP7_75t_R ready_buffer (.A(dequeue_q),
    .Y(dq_ready));
endmodule
