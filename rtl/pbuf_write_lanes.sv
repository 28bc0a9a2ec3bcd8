// Write and drain lane stages, one register per lane, indexed by write source
module pbuf_write_lanes
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  wlane_t own_next,
  input  logic [WLANE_BITS-1:0] outer_in,
  input  logic [3*WLANE_BITS-1:0] inner_in,
  input  logic [WLANE_BITS-1:0] drain_in,
  output logic [2*WLANE_BITS-1:0] inner_out,
  output logic [3*WLANE_BITS-1:0] outer_out,
  output logic [WLANE_BITS-1:0] drain_out,
  output logic [5:0][BEAT_BITS-1:0] source_data
);

  localparam int LANES = 6;

  logic [LANES-1:0][WLANE_BITS-1:0] lane_in;
  wlane_t [LANES-1:0] lane;

  assign lane_in[WSRC_OWN] = own_next;
  assign lane_in[WSRC_OUTER] = outer_in;
  assign lane_in[WSRC_INNER1] = inner_in[0*WLANE_BITS +: WLANE_BITS];
  assign lane_in[WSRC_INNER2] = inner_in[1*WLANE_BITS +: WLANE_BITS];
  assign lane_in[WSRC_INNER3] = inner_in[2*WLANE_BITS +: WLANE_BITS];
  assign lane_in[WSRC_DRAIN] = drain_in;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pbuf_lane_register #(
      .WIDTH(WLANE_BITS),
      .DATA_BITS(BEAT_BITS)
    ) u_register (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .lane_in(lane_in[k]),
      .lane_out(lane[k])
    );

    assign source_data[k] = lane[k].data;
  end

  // passed lanes
  assign inner_out = {lane[WSRC_OUTER], lane[WSRC_OWN]};
  assign outer_out = {lane[WSRC_INNER2], lane[WSRC_INNER1], lane[WSRC_OWN]};
  assign drain_out = lane[WSRC_DRAIN];

  // the valid bit of the innermost lane is not passed on
  logic unused_valid;
  assign unused_valid = lane[WSRC_INNER3].valid;

endmodule
