// Reset synchronizer, asynchronous assert and synchronous release
module pbuf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_n;

  // These are the only asynchronous-reset flops of the slice. They map to the
  // kit's DFFASRHQNx1 with SETN tied high, which has no scan input, so the
  // two flops stay off the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_n <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_rst_n <= meta_n;
    end
  end

endmodule
