// Link list of 1,024 entries, two 32-bit entries a row in four macros
module pbuf_link_list (
  input  logic clk,
  input  logic rst_n,
  input  logic write_valid,
  input  logic [9:0] write_cell,
  input  logic [31:0] write_entry,
  input  logic read_valid,
  input  logic [9:0] read_cell,
  output logic [31:0] read_entry
);

  logic write_pending;
  logic [9:0] write_cell_q;
  logic [31:0] write_entry_q;
  logic read_pending;
  logic [9:0] read_cell_q;
  logic [2:0] read_select;
  logic [3:0][63:0] read_row;

  // macro inputs, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_cell_q <= write_cell;
    write_entry_q <= write_entry;
    read_cell_q <= read_cell;
    read_select <= {read_cell_q[9:8], read_cell_q[0]};
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    pbuf_regfile u_macro (
      .clk(clk),
      .read_enable(read_pending && (read_cell_q[9:8] == 2'(m))),
      .read_addr(read_cell_q[7:1]),
      .read_data(read_row[m]),
      .write_enable(write_pending && (write_cell_q[9:8] == 2'(m))),
      .write_addr(write_cell_q[7:1]),
      .write_data({write_entry_q, write_entry_q}),
      .write_mask(write_cell_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );
  end

  // entry half of the selected macro
  assign read_entry = read_select[0] ? read_row[read_select[2:1]][63:32] : read_row[read_select[2:1]][31:0];

endmodule
