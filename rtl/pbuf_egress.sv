// Egress unit. A dequeue request is accepted only while four beat credits
// and a request token are held, and takes both at once. The output register
// merges the read lanes for this partition with the own banks' drive and the
// empty response, and the credits that a response did not use are returned
// when its last beat or its empty beat leaves.
module pbuf_egress
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic test_enable,
  input  logic dq_valid,
  output logic dq_ready,
  input  logic [QUEUE_BITS-1:0] dq_queue,
  input  logic rd_credit,
  output logic rd_valid,
  output logic [BEAT_BITS-1:0] rd_data,
  output logic rd_eop,
  output logic rd_empty,
  input  logic dq_token,
  input  logic empty_response,
  input  rlane_t drive,
  input  rlane_t outer_lane,
  input  rlane_t inner_lane,
  output logic request_valid,
  output logic [QUEUE_BITS-1:0] request_queue
);

  localparam int TOKEN_BITS = $clog2(DQ_TOKENS) + 1;
  localparam int SUM_BITS = CREDIT_BITS + 1;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  // request input register
  logic accept;

  assign accept = dq_valid & dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    request_queue <= dq_queue;
  end

  // credit input register
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= rd_credit;
    end
  end

  // output register
  rlane_t output_next;
  rlane_t output_lane;

  always_comb begin
    output_next.valid = drive.valid | outer_lane.valid | inner_lane.valid;
    output_next.last = drive.last | outer_lane.last | inner_lane.last;
    output_next.eop = drive.eop | outer_lane.eop | inner_lane.eop;
    output_next.empty = empty_response | drive.empty | outer_lane.empty | inner_lane.empty;
    output_next.move = drive.move | outer_lane.move | inner_lane.move;
    if (drive.valid) begin
      output_next.data = drive.data;
    end else if (outer_lane.valid) begin
      output_next.data = outer_lane.data;
    end else begin
      output_next.data = inner_lane.data;
    end
  end

  pbuf_lane_register #(
    .WIDTH(RLANE_BITS),
    .DATA_BITS(BEAT_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .lane_in(output_next),
    .lane_out(output_lane)
  );

  assign rd_valid = output_lane.valid;
  assign rd_data = output_lane.data;
  assign rd_eop = output_lane.eop;
  assign rd_empty = output_lane.empty;

  // unused credits of a response
  logic [1:0] beats_sent;
  logic [1:0] refund;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_sent <= '0;
    end else if (output_lane.valid) begin
      beats_sent <= output_lane.last ? 2'd0 : beats_sent + 2'd1;
    end
  end

  always_comb begin
    if (output_lane.empty) begin
      refund = 2'd3;
    end else if (output_lane.valid & output_lane.last) begin
      refund = 2'd3 - beats_sent;
    end else begin
      refund = 2'd0;
    end
  end

  // Credits and tokens are worked out for both outcomes of the request
  // handshake, so that dq_valid only selects between them.
  logic [CREDIT_BITS-1:0] credits;
  logic [TOKEN_BITS-1:0] tokens;
  logic [SUM_BITS-1:0] credit_sum;
  logic [CREDIT_BITS-1:0] credits_keep;
  logic [CREDIT_BITS-1:0] credits_take;
  logic [TOKEN_BITS-1:0] tokens_keep;
  logic [TOKEN_BITS-1:0] tokens_take;
  logic ready_keep;
  logic ready_take;

  assign credit_sum = SUM_BITS'(credits) + SUM_BITS'(credit_in) + SUM_BITS'(refund);
  assign credits_keep = credit_sum[CREDIT_BITS] ? CREDIT_MAX : credit_sum[CREDIT_BITS-1:0];
  assign credits_take = CREDIT_BITS'(credit_sum - SUM_BITS'(4));
  assign tokens_keep = tokens + TOKEN_BITS'(dq_token);
  assign tokens_take = tokens_keep - TOKEN_BITS'(1);
  assign ready_keep = (credits_keep >= CREDIT_BITS'(4)) & (tokens_keep != '0);
  assign ready_take = (credits_take >= CREDIT_BITS'(4)) & (tokens_take != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      tokens <= TOKEN_BITS'(DQ_TOKENS);
    end else if (accept) begin
      credits <= credits_take;
      tokens <= tokens_take;
    end else begin
      credits <= credits_keep;
      tokens <= tokens_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dq_ready <= 1'b0;
    end else if (accept) begin
      dq_ready <= ready_take;
    end else begin
      dq_ready <= ready_keep;
    end
  end

  logic unused_move;
  assign unused_move = output_lane.move;

endmodule
