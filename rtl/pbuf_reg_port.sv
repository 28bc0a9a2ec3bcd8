// Register port, reg_clk side of the register handshake
//
// The host's request is registered at the pins and passed to the clk side as
// a level (request) together with the access fields, which stay frozen while
// the request is up. The clk side answers with its own done level, and the
// read data and error are taken from the clk side's held registers on the
// cycle done is seen. request falls at once, so the internal handshake returns
// to zero while the host still holds reg_req, and a new access waits until
// done has fallen.
module pbuf_reg_port (
  input  logic reg_clk,
  input  logic reg_rst_n,

  // host
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_error,

  // to the clk side
  output logic request,
  output logic request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,

  // from the clk side, qualified by done
  input  logic done,
  input  logic [31:0] response_data,
  input  logic response_error
);

  logic request_pin;
  logic done_sync;
  logic start;
  logic finish;

  pbuf_sync u_done_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(done),
    .data_out(done_sync)
  );

  assign start = request_pin && !request && !reg_ack && !done_sync;
  assign finish = request && done_sync;

  // request pin register
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // The access fields are the source of a qualified crossing. They load only
  // while no request is seen and the port is out of reset, so they are stable
  // from before request rises until well after it falls, even when a port
  // reset cuts an access short.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && !request_pin && !request) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start || (request && !done_sync);
      reg_ack <= finish || (reg_ack && request_pin);
    end
  end

  // read data and error
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (finish) begin
      reg_rdata <= response_data;
      reg_error <= response_error;
    end
  end

endmodule
