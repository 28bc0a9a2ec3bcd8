// Link list of 1,024 entries, two 32-bit entries a row in four macros
// Cell c's entry is in macro c[1:0] ^ c[9:8], row c[9:3], half c[2]. Up to two writes
// and two reads a cycle are taken, each pair in different macros, and every
// macro has its own write and read port. Writes come straight from the
// ingress ports and are sorted to their macros before the macro registers,
// reads are registered by lane, and the read entry is at the output two
// cycles after its request. In b0 a relink patch of some fields of an entry
// takes a macro's write port when no enqueue writes that macro.
module pbuf_link_list
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] write_valid,
  input  logic [3:0][9:0] write_cell,
  input  logic [3:0][31:0] write_entry,
  input  logic [1:0] read_valid,
  input  logic [1:0][9:0] read_cell,
  output logic [1:0][31:0] read_entry,
  input  logic [3:0] write_possible,
  input  logic patch_valid,
  input  logic [9:0] patch_cell,
  input  logic [31:0] patch_mask,
  input  logic [31:0] patch_entry,
  output logic patch_taken,
  output logic [3:0] entry_written,
  output logic [3:0][6:0] written_row,
  output logic [3:0] written_upper,
  output logic [3:0][31:0] written_entry
);

  logic [3:0] macro_write;
  logic [3:0][6:0] macro_write_row;
  logic [3:0] macro_write_upper;
  logic [3:0] macro_write_lower;
  logic [3:0][31:0] macro_write_entry;
  logic [3:0][31:0] macro_field_mask;
  logic [3:0] patch_hit;
  logic [1:0] read_pending;
  logic [1:0][9:0] read_cell_q;
  logic [1:0][2:0] read_select;
  logic [3:0][63:0] read_row;
  logic [3:0] macro_read;
  logic [3:0][6:0] macro_read_row;

  // A patch goes to its macro when no waiting cell request could write
  // there, which is known before the grants.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      patch_hit[m] = COMPACTION && patch_valid && (link_macro(patch_cell) == 2'(m)) && !write_possible[m];
    end
    patch_taken = |patch_hit;
  end

  // Writes, sorted to their macros and registered. Each half of the write
  // mask has its own register, because the mask pins are a heavy load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_write <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < 4; i++) begin
          hit = hit || (write_valid[i] && (link_macro(write_cell[i]) == 2'(m)));
        end
        macro_write[m] <= hit || patch_hit[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [6:0] row;
      logic half;
      logic [31:0] entry;
      row = '0;
      half = 1'b0;
      entry = '0;
      for (int i = 0; i < 4; i++) begin
        if (write_valid[i] && (link_macro(write_cell[i]) == 2'(m))) begin
          row = row | write_cell[i][9:3];
          half = half | write_cell[i][2];
          entry = entry | write_entry[i];
        end
      end
      if (patch_hit[m]) begin
        row = patch_cell[9:3];
        half = patch_cell[2];
        entry = patch_entry;
      end
      macro_write_row[m] <= row;
      macro_write_upper[m] <= half;
      macro_write_lower[m] <= !half;
      macro_write_entry[m] <= entry;
    end
  end

  // reads, registered by lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cell_q <= read_cell;
    for (int r = 0; r < 2; r++) begin
      read_select[r] <= {read_cell_q[r][2], link_macro(read_cell_q[r])};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_read[m] = 1'b0;
      macro_read_row[m] = '0;
      for (int r = 0; r < 2; r++) begin
        if (read_pending[r] && (link_macro(read_cell_q[r]) == 2'(m))) begin
          macro_read[m] = 1'b1;
          macro_read_row[m] = macro_read_row[m] | read_cell_q[r][9:3];
        end
      end
    end
  end

  // field mask of a patch, all ones for an enqueue's whole entry
  if (COMPACTION) begin : g_patch_mask
    logic [3:0] macro_patch;

    always_ff @(posedge clk) begin
      for (int m = 0; m < 4; m++) begin
        macro_field_mask[m] <= patch_hit[m] ? patch_mask : '1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_patch <= '0;
      end else begin
        macro_patch <= patch_hit;
      end
    end

    // enqueue writes as they reach the macros, for the held copy of a move
    assign entry_written = macro_write & ~macro_patch;
  end else begin : g_no_patch_mask
    logic unused_patch;

    assign macro_field_mask = '1;
    assign entry_written = '0;
    assign unused_patch = ^{patch_mask};
  end

  assign written_row = macro_write_row;
  assign written_upper = macro_write_upper;
  assign written_entry = macro_write_entry;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    pbuf_regfile u_macro (
      .clk(clk),
      .read_enable(macro_read[m]),
      .read_addr(macro_read_row[m]),
      .read_data(read_row[m]),
      .write_enable(macro_write[m]),
      .write_addr(macro_write_row[m]),
      .write_data({macro_write_entry[m], macro_write_entry[m]}),
      .write_mask({{32{macro_write_upper[m]}} & macro_field_mask[m], {32{macro_write_lower[m]}} & macro_field_mask[m]})
    );
  end

  // entry half of the selected macro
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_entry[r] = read_select[r][2] ? read_row[read_select[r][1:0]][63:32] : read_row[read_select[r][1:0]][31:0];
    end
  end

  // The checks start once reset has reached this unit. Gate-level runs start every flop at a random value,
  // and the reset takes a few cycles through its pipeline, so a check in those cycles judges nothing.
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int m = 0; m < 4; m++) begin
        logic [2:0] writes;
        writes = '0;
        for (int i = 0; i < 4; i++) begin
          writes = writes + 3'(write_valid[i] && (link_macro(write_cell[i]) == 2'(m)));
        end
        assert (writes <= 3'd1)
          else $error("%0d link writes in macro %0d", writes, m);
      end
      if (&read_pending) begin
        assert (link_macro(read_cell_q[0]) != link_macro(read_cell_q[1]))
          else $error("two link reads in macro %0d", link_macro(read_cell_q[0]));
      end
    end
  end

endmodule
