// Occupancy compaction of revision b0: choice of a move, its record and its end
// While the slice is idle we move one cell out of a sparse bank into a fuller
// awake bank bound to the same egress port, inside its partition or, from the
// inner partitions, through the deferral buffer. The source bank is chosen one
// cycle and the target bank and both slots the next, from registered state that
// has been quiet long enough to be settled. The move then waits for its copy,
// asks the queue manager for the relink, and is abandoned when its cell left
// the queue or the relink is not taken in time.
module pbuf_compaction
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_enable,
  input  logic [6:0] cfg_source_max,
  input  logic [6:0] cfg_target_min,
  input  logic [9:0] cfg_interval,

  input  logic requests_waiting,
  input  logic decision_taken,
  input  logic drain_pending,
  input  logic waking_valid,
  input  logic link_in_flight,
  input  logic patch_empty,

  input  logic [15:0] awake,
  input  logic [15:0][3:0] binding,
  input  logic [15:0][6:0] occupancy,
  input  logic [15:0][63:0] free_map,
  input  logic [15:0][5:0] first_free,
  input  logic [15:0] has_free,
  input  logic [15:0] granted_last,
  input  logic [15:0][4:0] busy,
  input  logic [15:0] pending_fits,
  input  logic [15:0] read_fits,
  input  logic [15:0] held_banks,
  input  logic [15:0] deferred_banks,

  input  logic [3:0] defer_write_busy,
  input  logic [3:0] drain_lane_busy,
  input  logic defer_ready,
  input  logic [4:0] defer_entry,

  input  logic [1:0] dequeue_valid,
  input  logic [1:0][9:0] dequeue_cell,

  input  logic relink_taken,

  output logic move_start,
  output logic move_local,
  output logic [9:0] move_source,
  output logic [9:0] move_target,
  output logic [1:0] move_port,
  output logic [4:0] move_entry,
  output logic move_active,
  output logic relink_request,
  output logic abandon,
  output logic abandon_source,
  output logic [15:0] source_kept,
  output logic event_moved,
  output logic event_abandoned
);

  // Cycles without any decision before a move may start. The slot bitmaps,
  // first free slots and head masks all settle within this time of the last
  // grant, dequeue, drain or freeing of a moved cell's slot.
  localparam int QUIET_CYCLES = 5;

  // cycles from the copy's end to the time-out
  localparam int RELINK_TIME = 64;

  function automatic logic [3:0] line_index(input logic [15:0] line);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < 16; b++) begin
      if (line[b]) begin
        index = index | 4'(b);
      end
    end
    return index;
  endfunction

  logic [2:0] quiet;
  logic [9:0] since_start;
  logic [1:0] search_port;

  // source stage
  logic [15:0] source_lines;
  logic [15:0] source_pick;
  logic source_found_valid;
  logic [3:0] source_found_bank;
  logic [1:0] source_found_port;
  logic [6:0] source_found_cells;

  // target stage
  logic [15:0] target_lines;
  logic [15:0] local_lines;
  logic [15:0] remote_lines;
  logic [15:0] target_pick;
  logic target_local;
  logic [63:0] source_row;
  logic [5:0] source_slot;
  logic [3:0] target_bank;
  logic choice_valid;
  logic choice_local;
  logic [9:0] choice_source;
  logic [9:0] choice_target;
  logic [1:0] choice_port;

  // move record
  logic [3:0] copy_count;
  logic copied;
  logic source_dequeued;
  logic [6:0] relink_wait;
  logic timed_out;
  logic [15:0] kept_line;

  // quiet cycles and the rate limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
      since_start <= '1;
    end else begin
      if (decision_taken || move_start || relink_taken || abandon) begin
        quiet <= '0;
      end else if (quiet != 3'(QUIET_CYCLES)) begin
        quiet <= quiet + 3'd1;
      end
      if (move_start) begin
        since_start <= 10'd1;
      end else if (since_start != '1) begin
        since_start <= since_start + 10'd1;
      end
    end
  end

  // The search moves to the next egress port only in a cycle in which a move
  // may start. Traffic that repeats every multiple of four cycles would
  // otherwise leave its idle cycles on one port's choice for good.
  logic start_allowed;

  assign start_allowed = cfg_enable
                      && !move_active
                      && patch_empty
                      && (quiet == 3'(QUIET_CYCLES))
                      && !requests_waiting
                      && !drain_pending
                      && !waking_valid
                      && !link_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_port <= '0;
    end else if (start_allowed) begin
      search_port <= search_port + 2'd1;
    end
  end

  // Source stage: an awake bank bound to the searched port alone, holding
  // from one to the source limit of cells, none of them a head, a next cell or
  // deferred, and free for a read now. The last in the port's placement order
  // is taken, which is the bank that placement fills last.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      source_lines[b] = awake[b]
                     && (binding[b] == (4'd1 << search_port))
                     && (occupancy[b] != 7'd0)
                     && (occupancy[b] <= cfg_source_max)
                     && !held_banks[b]
                     && !deferred_banks[b]
                     && read_fits[b];
    end
    source_pick = last_line_from(source_lines, search_port);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_found_valid <= 1'b0;
    end else begin
      source_found_valid <= |source_lines;
    end
  end

  always_ff @(posedge clk) begin
    source_found_bank <= line_index(source_pick);
    source_found_port <= search_port;
    source_found_cells <= occupancy[line_index(source_pick)];
  end

  // Target stage: an awake bank that takes the source's port, holds at least
  // the target limit and more cells than the source, has a free slot that is
  // not stale, and holds no head or next cell. One of the source's partition
  // that fits the write now comes first. Otherwise a source in an inner
  // partition goes through the deferral buffer to the first bank in the
  // port's placement order.
  always_comb begin
    logic [1:0] partition;
    logic [4:0] write_limit;
    logic inner;
    logic drain_lane_fits;
    logic defer_fits;
    partition = source_found_bank[3:2];
    inner = (partition == 2'd1) || (partition == 2'd2);
    drain_lane_fits = (drain_lane_busy <= 4'd3);
    defer_fits = defer_ready && (defer_write_busy <= 4'd5);
    for (int b = 0; b < 16; b++) begin
      write_limit = outer_bank(b) ? 5'd6 : 5'd5;
      target_lines[b] = awake[b]
                     && binding[b][source_found_port]
                     && (occupancy[b] >= cfg_target_min)
                     && (occupancy[b] > source_found_cells)
                     && has_free[b]
                     && !granted_last[b]
                     && !held_banks[b]
                     && (4'(b) != source_found_bank);
      local_lines[b] = target_lines[b]
                    && ((b / 4) == int'(partition))
                    && (busy[b] <= write_limit)
                    && pending_fits[b];
      remote_lines[b] = target_lines[b]
                     && ((b / 4) != int'(partition))
                     && inner
                     && defer_fits;
    end
    target_local = |local_lines;
    if (target_local) begin
      target_pick = first_line(local_lines);
    end else begin
      target_pick = first_line_from(remote_lines, source_found_port);
    end
    target_bank = line_index(target_pick);

    // lowest taken slot of the source bank
    source_row = free_map[source_found_bank];
    source_slot = '0;
    for (int s = 63; s >= 0; s--) begin
      if (!source_row[s]) begin
        source_slot = 6'(s);
      end
    end

    choice_valid = source_found_valid && (|target_pick) && drain_lane_fits;
  end

  logic choice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_ready <= 1'b0;
    end else begin
      choice_ready <= choice_valid && !move_start;
    end
  end

  always_ff @(posedge clk) begin
    choice_local <= target_local;
    choice_source <= {source_found_bank, source_slot};
    choice_target <= {target_bank, first_free[target_bank]};
    choice_port <= source_found_port;
  end

  // move start, the last decision of a cycle
  assign move_start = COMPACTION
                   && start_allowed
                   && choice_ready
                   && (since_start >= cfg_interval);

  // move record, whose fields are the choice's in the start cycle
  logic record_local;
  logic [9:0] record_source;
  logic [9:0] record_target;
  logic [1:0] record_port;
  logic [4:0] record_entry;

  assign move_local = move_start ? choice_local : record_local;
  assign move_source = move_start ? choice_source : record_source;
  assign move_target = move_start ? choice_target : record_target;
  assign move_port = move_start ? choice_port : record_port;
  assign move_entry = move_start ? defer_entry : record_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_active <= 1'b0;
    end else if (move_start) begin
      move_active <= 1'b1;
    end else if (relink_taken || abandon) begin
      move_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_start) begin
      record_local <= choice_local;
      record_source <= choice_source;
      record_target <= choice_target;
      record_port <= choice_port;
      record_entry <= defer_entry;
    end
  end

  // The copy is complete at M + 8 + o(k) for a local move and at M + 8, when
  // the deferral entry is ready, for a move through the deferral buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_count <= '0;
    end else if (move_start) begin
      copy_count <= (choice_local && outer_bank(int'(choice_source[9:6]))) ? 4'd8 : 4'd7;
    end else if (copy_count != 4'd0) begin
      copy_count <= copy_count - 4'd1;
    end
  end

  assign copied = move_active && (copy_count == 4'd0);

  // A dequeue of the source reads the cell from its old slot, and the move is
  // then abandoned. A dequeue in the abandon's own cycle counts too, because
  // the slot of a moving cell is freed only by the move's end.
  logic source_dequeue_now;

  always_comb begin
    source_dequeue_now = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (move_active && dequeue_valid[r] && (dequeue_cell[r] == record_source)) begin
        source_dequeue_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_dequeued <= 1'b0;
    end else if (move_start) begin
      source_dequeued <= 1'b0;
    end else if (source_dequeue_now) begin
      source_dequeued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relink_wait <= '0;
    end else if (move_start) begin
      relink_wait <= '0;
    end else if (copied && !timed_out) begin
      relink_wait <= relink_wait + 7'd1;
    end
  end

  assign timed_out = (relink_wait == 7'(RELINK_TIME));
  assign relink_request = copied && !source_dequeued && !timed_out;
  assign abandon = copied && (source_dequeued || timed_out);
  assign abandon_source = source_dequeued || source_dequeue_now;

  // Placement takes the source bank last until it is empty or another source
  // is chosen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_line <= '0;
    end else if (move_start) begin
      kept_line <= 16'd1 << choice_source[9:6];
    end else if (|(kept_line & ~has_occupancy(occupancy))) begin
      kept_line <= '0;
    end
  end

  function automatic logic [15:0] has_occupancy(input logic [15:0][6:0] cells);
    logic [15:0] lines;
    for (int b = 0; b < 16; b++) begin
      lines[b] = (cells[b] != 7'd0);
    end
    return lines;
  endfunction

  assign source_kept = kept_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_moved <= 1'b0;
      event_abandoned <= 1'b0;
    end else begin
      event_moved <= relink_taken;
      event_abandoned <= abandon;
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
      if (move_start) begin
        assert (!free_map[choice_source[9:6]][choice_source[5:0]])
          else $error("move source %0d is a free slot", choice_source);
        assert (free_map[choice_target[9:6]][choice_target[5:0]])
          else $error("move target %0d is a taken slot", choice_target);
        assert (choice_local || (choice_source[9:8] == 2'd1) || (choice_source[9:8] == 2'd2))
          else $error("move between partitions out of outer partition %0d", choice_source[9:8]);
        assert (!choice_local || (choice_source[9:8] == choice_target[9:8]))
          else $error("local move from partition %0d to %0d", choice_source[9:8], choice_target[9:8]);
        assert (!held_banks[choice_source[9:6]] && !held_banks[choice_target[9:6]])
          else $error("move on a bank that holds a head or a next cell");
      end
      assert (!(relink_taken && abandon))
        else $error("move both relinked and abandoned");
      if (relink_taken) begin
        assert (relink_request)
          else $error("relink taken without a request");
      end
    end
  end

endmodule
