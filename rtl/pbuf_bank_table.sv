// Per-bank busy counters, slot bitmaps, occupancy and port binding
// Allocations and releases reach the bitmaps a cycle after the decision, and
// the first free slot is registered from the bitmap, so a bank's slot choice
// is stale for two cycles after an allocation. The allocator skips the bank
// then (granted_last). A written bank is busy for four cycles anyway.
module pbuf_bank_table (
  input  logic clk,
  input  logic rst_n,

  input  logic alloc_valid,
  input  logic [3:0] alloc_bank,
  input  logic [15:0] alloc_line,
  input  logic [5:0] alloc_slot,
  input  logic [1:0] alloc_port,
  input  logic alloc_direct,
  input  logic [4:0] alloc_busy,

  input  logic read_valid,
  input  logic [15:0] read_line,
  input  logic read_late,
  input  logic [4:0] read_busy,

  input  logic drain_valid,
  input  logic [3:0] drain_bank,
  input  logic [4:0] drain_busy,

  input  logic release_valid,
  input  logic [9:0] release_cell,

  input  logic bind_valid,
  input  logic [3:0] bind_bank,
  input  logic [1:0] bind_port,

  input  logic [15:0] awake,

  output logic [15:0][4:0] busy,
  output logic [15:0] read_fits,
  output logic [15:0] drain_fits,
  output logic [15:0][5:0] first_free,
  output logic [15:0] has_free,
  output logic [15:0] granted_last,
  output logic [15:0] empty,
  output logic [15:0][3:0] binding,
  output logic [10:0] free_cells
);

  logic [15:0][63:0] free_map;
  logic [15:0][6:0] occupancy;
  logic [15:0][5:0] lowest_free;
  logic [15:0] any_free;
  logic alloc_late;
  logic [3:0] alloc_late_bank;
  logic [5:0] alloc_late_slot;
  logic [1:0] alloc_late_port;
  logic release_late;
  logic [15:0] alloc_late_line;
  logic [63:0] alloc_late_slot_line;
  logic [15:0] release_late_line;
  logic [63:0] release_late_slot_line;

  // decisions, registered before the bitmap update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_late <= 1'b0;
      release_late <= 1'b0;
    end else begin
      alloc_late <= alloc_valid;
      release_late <= release_valid;
    end
  end

  // Bank and slot are also registered decoded, because each line enables
  // a bitmap bit in every bank.
  always_ff @(posedge clk) begin
    alloc_late_bank <= alloc_bank;
    alloc_late_slot <= alloc_slot;
    alloc_late_port <= alloc_port;
    alloc_late_line <= alloc_line;
    alloc_late_slot_line <= 64'd1 << alloc_slot;
    release_late_line <= 16'd1 << release_cell[9:6];
    release_late_slot_line <= 64'd1 << release_cell[5:0];
  end

  // busy counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (alloc_direct && alloc_line[b]) begin
          busy[b] <= alloc_busy;
        end else if (read_valid && read_line[b]) begin
          busy[b] <= read_late ? read_busy : ((((b / 4) == 0) || ((b / 4) == 3)) ? 5'd6 : 5'd5);
        end else if (drain_valid && (drain_bank == 4'(b))) begin
          busy[b] <= drain_busy;
        end else if (busy[b] != 5'd0) begin
          busy[b] <= busy[b] - 5'd1;
        end
      end
    end
  end

  // Read fit without wait (offset 2 + o(k)) and drain fit (offset 3 + o(k))
  // for the next cycle. Every use sets the counter above both offsets, so a
  // bank used now fits neither.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fits <= '1;
      drain_fits <= '1;
    end else begin
      for (int b = 0; b < 16; b++) begin
        logic used;
        logic outer;
        used = (alloc_direct && alloc_line[b]) || (read_valid && read_line[b]) || (drain_valid && (drain_bank == 4'(b)));
        outer = ((b / 4) == 0) || ((b / 4) == 3);
        read_fits[b] <= !used && (busy[b] <= (outer ? 5'd4 : 5'd3));
        drain_fits[b] <= !used && (busy[b] <= (outer ? 5'd5 : 5'd4));
      end
    end
  end

  // slot bitmaps and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      occupancy <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        logic take;
        logic give;
        take = alloc_late && alloc_late_line[b];
        give = release_late && release_late_line[b];
        for (int s = 0; s < 64; s++) begin
          if (take && alloc_late_slot_line[s]) begin
            free_map[b][s] <= 1'b0;
          end
          if (give && release_late_slot_line[s]) begin
            free_map[b][s] <= 1'b1;
          end
        end
        occupancy[b] <= occupancy[b] + {6'd0, take} - {6'd0, give};
      end
    end
  end

  // Lowest free slot, as a tree over groups of eight so that the search is
  // not a chain of 64.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [7:0] group_free;
      logic [7:0][2:0] group_low;
      logic [7:0] group_first;
      for (int g = 0; g < 8; g++) begin
        group_free[g] = |free_map[b][g*8 +: 8];
        group_low[g] = 3'd0;
        for (int s = 7; s >= 0; s--) begin
          if (free_map[b][g*8 + s]) begin
            group_low[g] = 3'(s);
          end
        end
      end
      for (int g = 0; g < 8; g++) begin
        group_first[g] = group_free[g] && ((group_free & ((8'd1 << g) - 8'd1)) == 8'd0);
      end
      any_free[b] = |group_free;
      lowest_free[b] = '0;
      for (int g = 0; g < 8; g++) begin
        if (group_first[g]) begin
          lowest_free[b] = lowest_free[b] | {3'(g), group_low[g]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= '0;
      has_free <= '1;
    end else begin
      first_free <= lowest_free;
      has_free <= any_free;
    end
  end

  // port binding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binding <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        logic [3:0] mask;
        mask = binding[b];
        if (awake[b] && (occupancy[b] == 7'd0)) begin
          mask = 4'd0;
        end
        if (alloc_late && alloc_late_line[b]) begin
          mask = binding[b] | (4'd1 << alloc_late_port);
        end
        if (bind_valid && (bind_bank == 4'(b))) begin
          mask = mask | (4'd1 << bind_port);
        end
        binding[b] <= mask;
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_empty
    assign empty[b] = (occupancy[b] == 7'd0);
  end

  // banks granted in either of the last two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_last <= '0;
    end else begin
      granted_last <= (alloc_valid ? alloc_line : 16'd0) | (alloc_late ? alloc_late_line : 16'd0);
    end
  end

  // free cell total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 11'd1024;
    end else begin
      free_cells <= free_cells - {10'd0, alloc_late} + {10'd0, release_late};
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
      if (alloc_valid) begin
        assert (free_map[alloc_bank][alloc_slot] && !(alloc_late && (alloc_late_bank == alloc_bank) && (alloc_late_slot == alloc_slot)))
          else $error("allocation of taken slot %0d in bank %0d", alloc_slot, alloc_bank);
        assert (has_free[alloc_bank] && !granted_last[alloc_bank])
          else $error("allocation from a full or stale bank %0d", alloc_bank);
      end
      if (release_valid) begin
        assert (!free_map[release_cell[9:6]][release_cell[5:0]] || (alloc_late && (alloc_late_bank == release_cell[9:6]) && (alloc_late_slot == release_cell[5:0])))
          else $error("release of free cell %0d", release_cell);
      end
    end
  end

endmodule
