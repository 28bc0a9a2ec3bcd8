// Ingress unit. Accepted beats are collected into cells in the assembly
// buffer, and each completed cell (fourth beat or end of packet) is
// announced to the top by one cell request pulse. Grants come back in cell
// order: a grant sends the oldest ungranted cell on the own write lane with
// its beats back to back, and a grant with the drop bit discards it.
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

  // grants and lane send
  logic grant_send;
  logic grant_skip;
  logic [CELL_INDEX_BITS-1:0] grant_cell;
  logic [CELL_INDEX_BITS-1:0] grant_cell_next;
  logic grant_single;
  logic send_active;
  logic [CELL_INDEX_BITS-1:0] send_cell;
  logic [1:0] send_beat;
  logic [1:0] send_last;
  logic send_end;
  logic [SLOT_BITS-1:0] read_slot;

  assign grant_send = grant_valid & ~grant_drop;
  assign grant_skip = grant_valid & grant_drop;
  assign grant_cell_next = grant_valid ? following(grant_cell) : grant_cell;
  assign grant_single = (cell_last[grant_cell] == 2'd0);
  assign send_end = send_active & (send_beat == send_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_cell <= '0;
    end else begin
      grant_cell <= grant_cell_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
    end else if (grant_send) begin
      send_active <= ~grant_single;
    end else if (send_end) begin
      send_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_send) begin
      send_cell <= grant_cell;
      send_beat <= 2'd1;
      send_last <= cell_last[grant_cell];
    end else begin
      send_beat <= send_beat + 2'd1;
    end
  end

  // The row read in the next cycle is registered here, so that the lane
  // register sees only the row multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (send_active & ~send_end) begin
      read_slot <= {send_cell, send_beat + 2'd1};
    end else if (grant_send & ~grant_single) begin
      read_slot <= {grant_cell, 2'd1};
    end else begin
      read_slot <= {grant_cell_next, 2'd0};
    end
  end

  assign lane_next.valid = grant_send | send_active;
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
  assign sent_now = (grant_send & grant_single) | send_end;
  assign sent_cell = send_active ? send_cell : grant_cell;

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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid & (held_cells == HELD_BITS'(ASSEMBLY_CELLS))))
        else $error("ingress assembly buffer overflow");
      assert (!(grant_send & send_active))
        else $error("ingress grant while a cell is being sent");
    end
  end

endmodule
