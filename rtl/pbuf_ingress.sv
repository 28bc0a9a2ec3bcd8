// Ingress unit. Accepted beats are collected into cells in the assembly
// buffer, and each completed cell (fourth beat or end of packet) is
// announced to the top by one cell request pulse. Grants come back in cell
// order: a grant sends the oldest ungranted cell on the own write lane with
// its beats back to back, after the wait that the grant carries, and a grant
// with the drop bit discards it.
module pbuf_ingress
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic test_enable,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [BEAT_BITS-1:0] wr_data,
  input  logic [QUEUE_BITS-1:0] wr_queue,
  input  logic wr_eop,
  input  logic grant_valid,
  input  logic grant_drop,
  input  logic [2:0] grant_wait,
  output wlane_t lane_next,
  output logic cell_valid,
  output logic [QUEUE_BITS-1:0] cell_queue,
  output logic [1:0] cell_beats_m1,
  output logic cell_eop,
  output logic cell_sop
);

  localparam int CELL_INDEX_BITS = $clog2(ASSEMBLY_CELLS);
  localparam int SLOT_BITS = CELL_INDEX_BITS + 2;
  localparam int SLOTS = ASSEMBLY_CELLS * 4;
  localparam int HELD_BITS = CELL_INDEX_BITS + 1;

  // cell index after c, wrapping at the buffer size
  function automatic logic [CELL_INDEX_BITS-1:0] following(input logic [CELL_INDEX_BITS-1:0] c);
    return (c == CELL_INDEX_BITS'(ASSEMBLY_CELLS - 1)) ? '0 : c + CELL_INDEX_BITS'(1);
  endfunction

  // input register
  logic accept;
  logic beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic [QUEUE_BITS-1:0] beat_queue;
  logic beat_eop;

  assign accept = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_queue <= wr_queue;
    beat_eop <= wr_eop;
  end

  pbuf_gated_register #(
    .WIDTH(BEAT_BITS)
  ) u_beat_data (
    .clk(clk),
    .test_enable(test_enable),
    .enable(accept),
    .data_in(wr_data),
    .data_out(beat_data)
  );

  // cell assembly
  logic [CELL_INDEX_BITS-1:0] fill_cell;
  logic [1:0] fill_beat;
  logic cell_complete;
  logic packet_first;
  logic [QUEUE_BITS-1:0] packet_queue;
  logic fill_sop;
  logic [ASSEMBLY_CELLS-1:0][1:0] cell_last;

  assign cell_complete = beat_valid & (beat_eop | (fill_beat == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_cell <= '0;
      fill_beat <= '0;
      packet_first <= 1'b1;
    end else if (beat_valid) begin
      fill_cell <= cell_complete ? following(fill_cell) : fill_cell;
      fill_beat <= cell_complete ? 2'd0 : fill_beat + 2'd1;
      packet_first <= beat_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & packet_first) begin
      packet_queue <= beat_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & (fill_beat == 2'd0)) begin
      fill_sop <= packet_first;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_complete) begin
      cell_last[fill_cell] <= fill_beat;
    end
  end

  // assembly buffer, one gated row a beat
  logic [SLOTS-1:0][BEAT_BITS-1:0] rows;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    logic row_load;

    assign row_load = beat_valid & ({fill_cell, fill_beat} == SLOT_BITS'(i));

    pbuf_gated_register #(
      .WIDTH(BEAT_BITS)
    ) u_row (
      .clk(clk),
      .test_enable(test_enable),
      .enable(row_load),
      .data_in(beat_data),
      .data_out(rows[i])
    );
  end

  // cell request pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_complete;
    end
  end

  always_ff @(posedge clk) begin
    cell_queue <= packet_first ? beat_queue : packet_queue;
    cell_beats_m1 <= fill_beat;
    cell_eop <= beat_eop;
    cell_sop <= (fill_beat == 2'd0) ? packet_first : fill_sop;
  end

  // grants
  logic grant_send;
  logic grant_skip;
  logic grant_later;
  logic [CELL_INDEX_BITS-1:0] grant_cell;
  logic [CELL_INDEX_BITS-1:0] grant_cell_next;

  assign grant_send = grant_valid & ~grant_drop;
  assign grant_skip = grant_valid & grant_drop;
  assign grant_later = grant_send & (grant_wait != 3'd0);
  assign grant_cell_next = grant_valid ? following(grant_cell) : grant_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_cell <= '0;
    end else begin
      grant_cell <= grant_cell_next;
    end
  end

  // Sends waiting for their start, oldest in slot 0. A grant with wait w
  // starts w cycles after it arrives. Two slots are enough because the top
  // books the lane four cycles a cell and gives a wait of at most 7.
  logic [1:0] waiting_valid;
  logic [1:0][CELL_INDEX_BITS-1:0] waiting_cell;
  logic [1:0][2:0] waiting_count;
  logic [1:0] waiting_valid_next;
  logic [1:0][CELL_INDEX_BITS-1:0] waiting_cell_next;
  logic [1:0][2:0] waiting_count_next;
  logic waiting_start;
  logic waiting_full;

  assign waiting_start = waiting_valid[0] & (waiting_count[0] == 3'd0);

  always_comb begin
    logic [1:0] kept_valid;
    logic [1:0][CELL_INDEX_BITS-1:0] kept_cell;
    logic [1:0][2:0] kept_count;
    kept_valid = waiting_start ? {1'b0, waiting_valid[1]} : waiting_valid;
    kept_cell = waiting_start ? {waiting_cell[0], waiting_cell[1]} : waiting_cell;
    kept_count = waiting_start ? {waiting_count[0], waiting_count[1]} : waiting_count;
    for (int n = 0; n < 2; n++) begin
      kept_count[n] = kept_count[n] - 3'd1;
    end
    waiting_full = kept_valid[1];
    waiting_valid_next = kept_valid;
    waiting_cell_next = kept_cell;
    waiting_count_next = kept_count;
    if (grant_later) begin
      if (kept_valid[0]) begin
        waiting_valid_next[1] = 1'b1;
        waiting_cell_next[1] = grant_cell;
        waiting_count_next[1] = grant_wait - 3'd1;
      end else begin
        waiting_valid_next[0] = 1'b1;
        waiting_cell_next[0] = grant_cell;
        waiting_count_next[0] = grant_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid <= waiting_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    waiting_cell <= waiting_cell_next;
    waiting_count <= waiting_count_next;
  end

  // lane send
  logic send_start;
  logic [CELL_INDEX_BITS-1:0] start_cell;
  logic [CELL_INDEX_BITS-1:0] coming_cell;
  logic start_single;
  logic send_active;
  logic [CELL_INDEX_BITS-1:0] send_cell;
  logic [1:0] send_beat;
  logic [1:0] send_last;
  logic send_end;
  logic [SLOT_BITS-1:0] read_slot;

  assign send_start = waiting_start | (grant_send & (grant_wait == 3'd0));
  assign start_cell = waiting_start ? waiting_cell[0] : grant_cell;
  assign start_single = (cell_last[start_cell] == 2'd0);
  assign send_end = send_active & (send_beat == send_last);

  // next cell to start, arranged so that the grant only selects
  always_comb begin
    logic [CELL_INDEX_BITS-1:0] kept_cell;
    logic kept_valid;
    kept_valid = waiting_start ? waiting_valid[1] : waiting_valid[0];
    kept_cell = waiting_start ? waiting_cell[1] : waiting_cell[0];
    if (kept_valid) begin
      coming_cell = kept_cell;
    end else if (grant_valid & ~grant_later) begin
      coming_cell = following(grant_cell);
    end else begin
      coming_cell = grant_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
    end else if (send_start) begin
      send_active <= ~start_single;
    end else if (send_end) begin
      send_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      send_cell <= start_cell;
      send_beat <= 2'd1;
      send_last <= cell_last[start_cell];
    end else begin
      send_beat <= send_beat + 2'd1;
    end
  end

  // The row read in the next cycle is registered here, so that the lane
  // register sees only the row multiplexer. Between cells it points at row 0
  // of the next cell to start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (send_active & ~send_end) begin
      read_slot <= {send_cell, send_beat + 2'd1};
    end else if (send_start & ~start_single) begin
      read_slot <= {start_cell, 2'd1};
    end else begin
      read_slot <= {coming_cell, 2'd0};
    end
  end

  assign lane_next.valid = send_start | send_active;
  assign lane_next.data = rows[read_slot];

  // cells leave the buffer in order, when sent or dropped
  logic [ASSEMBLY_CELLS-1:0] cell_done;
  logic [CELL_INDEX_BITS-1:0] free_cell;
  logic free_now;
  logic sent_now;
  logic [CELL_INDEX_BITS-1:0] sent_cell;
  logic [HELD_BITS-1:0] held_cells;
  logic [HELD_BITS-1:0] held_next;

  assign free_now = cell_done[free_cell];
  assign sent_now = (send_start & start_single) | send_end;
  assign sent_cell = send_active ? send_cell : start_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_done <= '0;
    end else begin
      for (int c = 0; c < ASSEMBLY_CELLS; c++) begin
        if ((grant_skip & (grant_cell == CELL_INDEX_BITS'(c))) | (sent_now & (sent_cell == CELL_INDEX_BITS'(c)))) begin
          cell_done[c] <= 1'b1;
        end else if (free_now & (free_cell == CELL_INDEX_BITS'(c))) begin
          cell_done[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cell <= '0;
    end else begin
      free_cell <= free_now ? following(free_cell) : free_cell;
    end
  end

  assign held_next = held_cells + HELD_BITS'(cell_complete) - HELD_BITS'(free_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cells <= '0;
    end else begin
      held_cells <= held_next;
    end
  end

  // Any beat can end its cell, so every beat still to come may need a cell
  // slot of its own. We keep one slot for the beat that the present ready may
  // accept and one for the beat that the next ready may accept.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wr_ready <= 1'b0;
    end else if (wr_ready) begin
      wr_ready <= (held_next <= HELD_BITS'(ASSEMBLY_CELLS - 2));
    end else begin
      wr_ready <= (held_next <= HELD_BITS'(ASSEMBLY_CELLS - 1));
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
      assert (!(beat_valid & (held_cells == HELD_BITS'(ASSEMBLY_CELLS))))
        else $error("ingress assembly buffer overflow");
      assert (!(send_start & send_active))
        else $error("ingress send starts while a cell is being sent");
      assert (!(grant_later & waiting_full))
        else $error("ingress send queue overflow");
      assert (!(grant_send & (grant_wait == 3'd0) & waiting_valid[0]))
        else $error("ingress grant overtakes a waiting send");
    end
  end

endmodule
