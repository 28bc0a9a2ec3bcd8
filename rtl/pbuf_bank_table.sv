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
  logic [9:0] release_late_cell;
  logic [15:0] granted_before;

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

  always_ff @(posedge clk) begin
    alloc_late_bank <= alloc_bank;
    alloc_late_slot <= alloc_slot;
    alloc_late_port <= alloc_port;
    release_late_cell <= release_cell;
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

  // Read fit without wait for the next cycle, at offset 2 + o(k). Every use
  // sets the counter above that offset, so a bank used now does not fit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fits <= '1;
    end else begin
      for (int b = 0; b < 16; b++) begin
        logic used;
        used = (alloc_direct && alloc_line[b]) || (read_valid && read_line[b]) || (drain_valid && (drain_bank == 4'(b)));
        read_fits[b] <= !used && (busy[b] <= (((b / 4) == 0) || ((b / 4) == 3) ? 5'd4 : 5'd3));
      end
    end
  end

  // slot bitmaps and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      occupancy <= '0;
      granted_before <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        logic take;
        logic give;
        take = alloc_late && (alloc_late_bank == 4'(b));
        give = release_late && (release_late_cell[9:6] == 4'(b));
        if (take) begin
          free_map[b][alloc_late_slot] <= 1'b0;
        end
        if (give) begin
          free_map[b][release_late_cell[5:0]] <= 1'b1;
        end
        occupancy[b] <= occupancy[b] + {6'd0, take} - {6'd0, give};
        granted_before[b] <= take;
      end
    end
  end

  // lowest free slot
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      lowest_free[b] = 6'd0;
      any_free[b] = |free_map[b];
      for (int s = 63; s >= 0; s--) begin
        if (free_map[b][s]) begin
          lowest_free[b] = 6'(s);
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
        if (alloc_late && (alloc_late_bank == 4'(b))) begin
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
    assign granted_last[b] = granted_before[b] || (alloc_late && (alloc_late_bank == 4'(b)));
  end

  // free cell total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 11'd1024;
    end else begin
      free_cells <= free_cells - {10'd0, alloc_late} + {10'd0, release_late};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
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
