// Read lane stages toward other partitions. Each passing lane is merged with the partition's own bank
// drive for the same destination and registered once. The top never books
// two sources for one lane in the same cycle.
module pbuf_read_lanes
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  rlane_t [2:1] outer_in,
  input  rlane_t inner_in,
  input  rlane_t [4:0] drive,
  output logic [3*RLANE_BITS-1:0] inner_out,
  output logic [RLANE_BITS-1:0] outer_out
);

  function automatic rlane_t merge(rlane_t own, rlane_t passing);
    rlane_t lane;
    lane.valid = own.valid | passing.valid;
    lane.last = own.last | passing.last;
    lane.eop = own.eop | passing.eop;
    lane.empty = own.empty | passing.empty;
    lane.move = own.move | passing.move;
    lane.data = own.valid ? own.data : passing.data;
    return lane;
  endfunction

  rlane_t [2:0] inward_next;
  rlane_t outward_next;

  // inward lanes, the third has no passing source
  assign inward_next[0] = merge(drive[RDST_INNER1], outer_in[1]);
  assign inward_next[1] = merge(drive[RDST_INNER2], outer_in[2]);
  assign inward_next[2] = drive[RDST_INNER3];

  // outward lane
  assign outward_next = merge(drive[RDST_OUTER], inner_in);

  for (genvar h = 0; h < 3; h++) begin : g_inner
    pbuf_lane_register #(
      .WIDTH(RLANE_BITS),
      .DATA_BITS(BEAT_BITS)
    ) u_register (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .lane_in(inward_next[h]),
      .lane_out(inner_out[h*RLANE_BITS +: RLANE_BITS])
    );
  end

  pbuf_lane_register #(
    .WIDTH(RLANE_BITS),
    .DATA_BITS(BEAT_BITS)
  ) u_outer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .lane_in(outward_next),
    .lane_out(outer_out)
  );

endmodule
