// Register port, clk side of the register handshake
//
// The request level from reg_clk is synchronized, and while it is up the
// bridge takes one access, copies the held access fields and hands them to
// the register file. done rises when the register file has answered and falls
// when the request falls. A request that falls while its access is still in
// the register file (a port reset) leaves done low, and the next request is
// not taken until that access has drained, so a late answer is never taken
// for a new access.
module pbuf_reg_bridge (
  input  logic clk,
  input  logic rst_n,

  // from the reg_clk side, fields qualified by request
  input  logic request,
  input  logic request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic done,

  // register file
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic response_valid
);

  logic request_sync;
  logic taken;
  logic pending;
  logic take;

  pbuf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  assign take = request_sync && !taken && !pending;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      taken <= 1'b0;
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      access_valid <= take;
      taken <= request_sync && (taken || take);
      pending <= take || (pending && !response_valid);
      done <= request_sync && taken && (done || response_valid);
    end
  end

  // access fields
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

endmodule
