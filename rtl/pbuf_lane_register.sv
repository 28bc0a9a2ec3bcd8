// One lane stage. The valid bit and the tags above the data are clocked
// every cycle and reset, so a stage that is not loaded shows valid low.
// The data part is clock gated by the incoming valid bit and keeps stale
// data otherwise.
module pbuf_lane_register #(
  parameter int WIDTH = 129,
  parameter int DATA_BITS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [WIDTH-1:0] lane_in,
  output logic [WIDTH-1:0] lane_out
);

  localparam int CONTROL_BITS = WIDTH - DATA_BITS;

  logic [CONTROL_BITS-1:0] control;

  // valid and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= lane_in[WIDTH-1 -: CONTROL_BITS];
    end
  end

  // data, loaded only with valid
  pbuf_gated_register #(
    .WIDTH(DATA_BITS)
  ) u_data (
    .clk(clk),
    .test_enable(test_enable),
    .enable(lane_in[WIDTH-1]),
    .data_in(lane_in[DATA_BITS-1:0]),
    .data_out(lane_out[DATA_BITS-1:0])
  );

  assign lane_out[WIDTH-1 -: CONTROL_BITS] = control;

endmodule
