// Bank macro with its sleep clock gate
module pbuf_bank_sram (
  input  logic clk,
  input  logic test_enable,
  input  logic clock_enable,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic bank_clk;

  pbuf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(bank_clk),
    .ce_in(chip_enable)
  );

endmodule
