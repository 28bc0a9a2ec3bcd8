// Stand-in for the slice with two control outputs that reset leaves unknown
module pbuf_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic wr0_valid,
  output logic wr0_ready,
  input  logic [127:0] wr0_data,
  input  logic [5:0] wr0_queue,
  input  logic wr0_eop,
  input  logic wr1_valid,
  output logic wr1_ready,
  input  logic [127:0] wr1_data,
  input  logic [5:0] wr1_queue,
  input  logic wr1_eop,
  input  logic wr2_valid,
  output logic wr2_ready,
  input  logic [127:0] wr2_data,
  input  logic [5:0] wr2_queue,
  input  logic wr2_eop,
  input  logic wr3_valid,
  output logic wr3_ready,
  input  logic [127:0] wr3_data,
  input  logic [5:0] wr3_queue,
  input  logic wr3_eop,
  input  logic dq0_valid,
  output logic dq0_ready,
  input  logic [5:0] dq0_queue,
  output logic rd0_valid,
  output logic [127:0] rd0_data,
  output logic rd0_eop,
  output logic rd0_empty,
  input  logic rd0_credit,
  input  logic dq1_valid,
  output logic dq1_ready,
  input  logic [5:0] dq1_queue,
  output logic rd1_valid,
  output logic [127:0] rd1_data,
  output logic rd1_eop,
  output logic rd1_empty,
  input  logic rd1_credit,
  input  logic dq2_valid,
  output logic dq2_ready,
  input  logic [5:0] dq2_queue,
  output logic rd2_valid,
  output logic [127:0] rd2_data,
  output logic rd2_eop,
  output logic rd2_empty,
  input  logic rd2_credit,
  input  logic dq3_valid,
  output logic dq3_ready,
  input  logic [5:0] dq3_queue,
  output logic rd3_valid,
  output logic [127:0] rd3_data,
  output wire rd3_eop,
  output logic rd3_empty,
  input  logic rd3_credit,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_error,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic [3:0] ready;
  logic [3:0] dequeue_ready;
  logic [3:0] answer;
  logic stuck_ready;
  logic reg_request;

  // every port ready after reset, each request answered with one empty beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      dequeue_ready <= '0;
      answer <= '0;
    end else begin
      ready <= '1;
      dequeue_ready <= '1;
      answer <= {dq3_valid, dq2_valid, dq1_valid, dq0_valid} & dequeue_ready;
    end
  end

  // dq2_ready comes from a flop without reset that only holds its value
  always_ff @(posedge clk) begin
    stuck_ready <= stuck_ready;
  end

  assign {wr3_ready, wr2_ready, wr1_ready, wr0_ready} = ready;
  assign dq0_ready = dequeue_ready[0];
  assign dq1_ready = dequeue_ready[1];
  assign dq2_ready = stuck_ready;
  assign dq3_ready = dequeue_ready[3];
  assign {rd3_valid, rd2_valid, rd1_valid, rd0_valid} = '0;
  assign {rd3_empty, rd2_empty, rd1_empty, rd0_empty} = answer;
  assign {rd2_eop, rd1_eop, rd0_eop} = '0;
  assign rd0_data = '0;
  assign rd1_data = '0;
  assign rd2_data = '0;
  assign rd3_data = '0;

  // rd3_eop is left undriven

  // register port
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_request <= 1'b0;
    end else begin
      reg_request <= reg_req;
    end
  end

  assign reg_ack = reg_request;
  assign reg_rdata = '0;
  assign reg_error = 1'b0;
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{wr0_data, wr1_data, wr2_data, wr3_data, wr0_queue, wr1_queue, wr2_queue, wr3_queue,
    wr0_valid, wr1_valid, wr2_valid, wr3_valid, wr0_eop, wr1_eop, wr2_eop, wr3_eop, dq0_queue, dq1_queue, dq2_queue,
    dq3_queue, rd0_credit, rd1_credit, rd2_credit, rd3_credit, reg_write, reg_addr, reg_wdata, scan_en, scan_in};

endmodule
