// Queue manager: head, next, tail and count of every queue over the link list
// Each queue keeps its head and, in a next register, the head's own link
// entry, so a dequeue makes the next cell the head at once. Two enqueues
// and two dequeues a cycle are taken, each pair for different queues. A
// dequeue of a queue of three cells or more reads the new head's entry,
// which returns two cycles later into the next register or, when the queue
// is dequeued again in that cycle, straight into the head (the bypass).
// Every queue's events are decoded straight from the taken ports, because
// an enqueue or a dequeue of one queue comes from exactly one port. In b0 the
// spare field of an entry holds its cell's predecessor, each queue keeps its
// tail's predecessor, and a relink puts a moved cell's copy in the place of
// the old one from the registers and a held copy of the old cell's entry,
// with its entry writes waiting in a patch buffer.
module pbuf_queue_manager
  import pbuf_pkg::*;
#(
  parameter int NUM_QUEUES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] enqueue_take,
  input  logic [3:0] enqueue_waiting,
  input  logic [3:0][5:0] enqueue_queue,
  input  logic [3:0][NUM_QUEUES-1:0] enqueue_select,
  input  logic [3:0][9:0] enqueue_cell,
  input  logic [3:0][1:0] enqueue_beats_m1,
  input  logic [3:0] enqueue_eop,
  input  logic [3:0] enqueue_deferred,
  input  logic [3:0] enqueue_reserve,
  input  logic [3:0] enqueue_release,
  input  logic [4:0] enqueue_entry,

  input  logic [3:0] dequeue_take,
  input  logic [1:0][3:0] dequeue_rank,
  input  logic [3:0][5:0] dequeue_queue,
  input  logic [3:0][NUM_QUEUES-1:0] dequeue_select,

  output logic [1:0] lookup_valid,
  output logic [1:0][9:0] lookup_cell,
  input  logic [1:0] lookup_hit,
  input  logic [1:0][4:0] lookup_entry,

  input  logic [NUM_QUEUES-1:0][10:0] threshold,

  input  logic move_start,
  input  logic move_active,
  input  logic [9:0] move_source,
  input  logic relink_request,
  input  logic [9:0] relink_target,
  input  logic relink_deferred,
  input  logic [4:0] relink_entry,
  input  logic [1:0] dequeue_cell_valid,
  input  logic [1:0][9:0] dequeue_cell,
  input  logic [NUM_QUEUES-1:0] queue_requested,
  output logic relink_taken,
  output logic [5:0] relink_queue,
  output logic patch_empty,
  output logic link_in_flight,
  output logic [15:0] held_banks,

  input  logic drain_valid,
  input  logic [5:0] drain_queue,
  input  logic [4:0] drain_entry,

  output logic [NUM_QUEUES-1:0][10:0] count,
  output logic [NUM_QUEUES-1:0] holding,
  output logic [NUM_QUEUES-1:0] below_threshold,
  output logic [NUM_QUEUES-1:0][9:0] head,
  output logic [NUM_QUEUES-1:0][1:0] head_beats_m1,
  output logic [NUM_QUEUES-1:0] head_eop,
  output logic [NUM_QUEUES-1:0] head_deferred,
  output logic [NUM_QUEUES-1:0][4:0] head_entry,
  output logic [NUM_QUEUES-1:0] head_load,
  output logic [NUM_QUEUES-1:0] link_reading,
  output logic [NUM_QUEUES-1:0] link_returning,
  output logic [NUM_QUEUES-1:0] link_return_second,
  output logic [1:0][1:0] link_return_macro,
  output logic [NUM_QUEUES-1:0] deep,
  output logic [NUM_QUEUES-1:0][1:0] next_macro,
  output logic [3:0] port_link_write,
  output logic [3:0][1:0] port_link_macro,
  output logic [3:0][NUM_QUEUES-1:0] foreign,
  output logic [3:0][15:0] head_banks
);

  logic [NUM_QUEUES-1:0][9:0] tail;
  logic [NUM_QUEUES-1:0] next_valid;
  logic [NUM_QUEUES-1:0][9:0] next_cell;
  logic [NUM_QUEUES-1:0][1:0] next_beats_m1;
  logic [NUM_QUEUES-1:0] next_eop;
  logic [NUM_QUEUES-1:0] next_deferred;
  logic [NUM_QUEUES-1:0][4:0] next_entry;

  logic [3:0][31:0] write_word;
  logic [1:0][31:0] read_word;
  logic [1:0][31:0] read_word_raw;
  logic [3:0][9:0] port_back;
  logic [1:0] link_read_valid;
  logic [1:0][9:0] link_read_cell;
  logic patch_valid;
  logic [9:0] patch_cell;
  logic [31:0] patch_mask;
  logic [31:0] patch_entry;
  logic patch_taken;
  logic [3:0] write_possible;
  logic [3:0] entry_written;
  logic [3:0][6:0] written_row;
  logic [3:0] written_upper;
  logic [3:0][31:0] written_entry;

  // relink of this cycle, per queue
  logic [NUM_QUEUES-1:0] relink_head;
  logic [NUM_QUEUES-1:0] relink_next;
  logic [NUM_QUEUES-1:0] relink_tail;
  logic [1:0] read_link;
  logic [1:0][9:0] read_cell;

  logic [1:0] stage1_valid;
  logic [1:0][NUM_QUEUES-1:0] stage1_select;
  logic [1:0][5:0] stage1_queue;
  logic [1:0] stage2_valid;
  logic [1:0][NUM_QUEUES-1:0] stage2_select;
  logic [1:0][5:0] stage2_queue;

  logic [NUM_QUEUES-1:0][10:0] count_up;
  logic [NUM_QUEUES-1:0][10:0] count_down;
  logic [NUM_QUEUES-1:0] below;
  logic [NUM_QUEUES-1:0] one;
  logic [NUM_QUEUES-1:0] two;
  logic [NUM_QUEUES-1:0] short_queue;
  logic [3:0][9:0] port_tail;
  logic [3:0] port_deep;
  logic [3:0][9:0] port_new_head;
  logic [3:0][10:0] port_count;

  // per-queue events of this cycle
  logic [NUM_QUEUES-1:0] enq;
  logic [NUM_QUEUES-1:0] deq;
  logic [NUM_QUEUES-1:0] ret;
  logic [NUM_QUEUES-1:0] ret_second;
  logic [NUM_QUEUES-1:0] load_head_enqueue;
  logic [NUM_QUEUES-1:0] load_head_next;
  logic [NUM_QUEUES-1:0] load_next_enqueue;
  logic [NUM_QUEUES-1:0] load_next_return;
  logic [NUM_QUEUES-1:0] head_drained;
  logic [NUM_QUEUES-1:0] next_drained;

  // the enqueued cell of each queue
  logic [NUM_QUEUES-1:0][9:0] enq_cell;
  logic [NUM_QUEUES-1:0][1:0] enq_beats_m1;
  logic [NUM_QUEUES-1:0] enq_eop;
  logic [NUM_QUEUES-1:0] enq_deferred;

  // new head of a dequeue, per queue
  logic [NUM_QUEUES-1:0][9:0] new_head;
  logic [NUM_QUEUES-1:0][1:0] new_head_beats_m1;
  logic [NUM_QUEUES-1:0] new_head_eop;
  logic [NUM_QUEUES-1:0] new_head_deferred;
  logic [NUM_QUEUES-1:0][4:0] new_head_entry;

  // Count flags and both next counts, ahead of the late enqueues and
  // dequeues. One more cell is below the threshold when the count is below
  // it and one less is when the count is at most the threshold.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      count_up[q] = count[q] + 11'd1;
      count_down[q] = count[q] - 11'd1;
      below[q] = (count[q] < threshold[q]);
      one[q] = (count[q] == 11'd1);
      two[q] = (count[q] == 11'd2);
      deep[q] = (count[q] >= 11'd3);
      short_queue[q] = (count[q] <= 11'd1);
    end
  end

  // Tail and nonzero count of each ingress port's oldest cell's queue,
  // selected before the grants pick their ports. The grants pair only when
  // their link writes fall in different macros.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_tail[i] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (enqueue_select[i][q]) begin
          port_tail[i] = port_tail[i] | tail[q];
        end
      end
      port_link_write[i] = |(enqueue_select[i] & holding);
      port_link_macro[i] = link_macro(port_tail[i]);
      write_word[i] = {3'd0, enqueue_cell[i], enqueue_beats_m1[i], enqueue_eop[i], enqueue_queue[i], port_back[i]};
    end
    for (int m = 0; m < 4; m++) begin
      write_possible[m] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (enqueue_waiting[i] && port_link_write[i] && (port_link_macro[i] == 2'(m))) begin
          write_possible[m] = 1'b1;
        end
      end
    end
  end

  // events of each queue
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      enq[q] = 1'b0;
      enq_cell[q] = '0;
      enq_beats_m1[q] = '0;
      enq_eop[q] = 1'b0;
      enq_deferred[q] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (enqueue_take[i] && enqueue_select[i][q]) begin
          enq[q] = 1'b1;
          enq_cell[q] = enq_cell[q] | enqueue_cell[i];
          enq_beats_m1[q] = enq_beats_m1[q] | enqueue_beats_m1[i];
          enq_eop[q] = enq_eop[q] | enqueue_eop[i];
          enq_deferred[q] = enq_deferred[q] | enqueue_deferred[i];
        end
      end
      deq[q] = dequeue_take[q % 4] && dequeue_select[q % 4][q];
      ret_second[q] = stage2_valid[1] && stage2_select[1][q];
      ret[q] = (stage2_valid[0] && stage2_select[0][q]) || ret_second[q];
      head_drained[q] = drain_valid && (drain_queue == 6'(q)) && (head_entry[q] == drain_entry);
      next_drained[q] = drain_valid && (drain_queue == 6'(q)) && (next_entry[q] == drain_entry);

      // The enqueue sees the count after this cycle's dequeue.
      load_head_enqueue[q] = enq[q] && ((count[q] == 11'd0) || (deq[q] && one[q]));
      load_next_enqueue[q] = enq[q] && ((!deq[q] && one[q]) || (deq[q] && two[q]));
      load_head_next[q] = deq[q] && !one[q];
      load_next_return[q] = ret[q] && !deq[q];
      head_load[q] = load_head_enqueue[q] || load_head_next[q] || relink_head[q];
    end
  end

  // The new head of a dequeue comes from the next register, or from the
  // macro output when the head's entry returns in this cycle.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [31:0] word;
      logic hit;
      logic [4:0] entry;
      word = ret_second[q] ? read_word[1] : read_word[0];
      hit = ret_second[q] ? lookup_hit[1] : lookup_hit[0];
      entry = ret_second[q] ? lookup_entry[1] : lookup_entry[0];
      if (next_valid[q]) begin
        new_head[q] = next_cell[q];
        new_head_beats_m1[q] = next_beats_m1[q];
        new_head_eop[q] = next_eop[q];
        new_head_deferred[q] = next_deferred[q] && !next_drained[q];
        new_head_entry[q] = next_entry[q];
      end else begin
        new_head[q] = word[28:19];
        new_head_beats_m1[q] = word[18:17];
        new_head_eop[q] = word[16];
        new_head_deferred[q] = hit;
        new_head_entry[q] = entry;
      end
    end
  end

  // Link reads, one for each dequeue that leaves two cells or more, on the
  // lane of the dequeue's rank. Each egress port's new head is selected
  // before the ports are taken.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_deep[j] = |(dequeue_select[j] & deep);
      port_new_head[j] = '0;
      port_count[j] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (dequeue_select[j][q]) begin
          port_new_head[j] = port_new_head[j] | new_head[q];
          port_count[j] = port_count[j] | count[q];
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      read_link[r] = 1'b0;
      read_cell[r] = '0;
      for (int j = 0; j < 4; j++) begin
        if (dequeue_rank[r][j] && dequeue_take[j]) begin
          read_link[r] = read_link[r] | port_deep[j];
          read_cell[r] = read_cell[r] | port_new_head[j];
        end
      end
    end
  end

  pbuf_link_list u_link (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(enqueue_take & port_link_write),
    .write_possible(write_possible),
    .write_cell(port_tail),
    .write_entry(write_word),
    .read_valid(link_read_valid),
    .read_cell(link_read_cell),
    .read_entry(read_word_raw),
    .patch_valid(patch_valid),
    .patch_cell(patch_cell),
    .patch_mask(patch_mask),
    .patch_entry(patch_entry),
    .patch_taken(patch_taken),
    .entry_written(entry_written),
    .written_row(written_row),
    .written_upper(written_upper),
    .written_entry(written_entry)
  );

  // link read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= read_link;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic [NUM_QUEUES-1:0] select;
      logic [5:0] queue;
      select = '0;
      queue = '0;
      for (int j = 0; j < 4; j++) begin
        if (dequeue_rank[r][j]) begin
          select = select | dequeue_select[j];
          queue = queue | dequeue_queue[j];
        end
      end
      stage1_select[r] <= select;
      stage1_queue[r] <= queue;
    end
    stage2_select <= stage1_select;
    stage2_queue <= stage1_queue;
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      link_reading[q] = (stage1_valid[0] && stage1_select[0][q]) || (stage1_valid[1] && stage1_select[1][q]);
      link_returning[q] = ret[q];
      link_return_second[q] = ret_second[q];
    end
    for (int r = 0; r < 2; r++) begin
      lookup_valid[r] = stage2_valid[r];
      lookup_cell[r] = read_word[r][28:19];
      // The macro's output is undefined in a cycle without a returning read, and the dequeue scheduler's
      // pairing indexes its precomputed picks with these bits, so they are held at 0 then.
      link_return_macro[r] = stage2_valid[r] ? link_macro(read_word[r][28:19]) : 2'd0;
    end
  end

  // Nonzero and below-threshold flags of the next count, compared for each
  // outcome ahead of the late enqueues and dequeues. The threshold is taken
  // a cycle early, which its free write order allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        below_threshold[q] <= (threshold[q] != 11'd0);
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (enq[q] && !deq[q]) begin
          holding[q] <= 1'b1;
          below_threshold[q] <= below[q] && (count_up[q] != threshold[q]);
        end else if (deq[q] && !enq[q]) begin
          holding[q] <= !one[q];
          below_threshold[q] <= below[q] || (count[q] == threshold[q]);
        end else begin
          holding[q] <= holding[q];
          below_threshold[q] <= below[q];
        end
      end
    end
  end

  // count, deferral places and reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_deferred <= '0;
      next_valid <= '0;
      next_deferred <= '0;
      foreign <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (enq[q] && !deq[q]) begin
          count[q] <= count_up[q];
        end else if (deq[q] && !enq[q]) begin
          count[q] <= count_down[q];
        end

        if (load_head_enqueue[q] || load_head_next[q]) begin
          head_deferred[q] <= short_queue[q] ? enq_deferred[q] : new_head_deferred[q];
        end else if (relink_head[q]) begin
          head_deferred[q] <= relink_deferred;
        end else if (head_drained[q]) begin
          head_deferred[q] <= 1'b0;
        end

        if (load_next_enqueue[q]) begin
          next_valid[q] <= 1'b1;
          next_deferred[q] <= enq_deferred[q];
        end else if (deq[q]) begin
          next_valid[q] <= 1'b0;
        end else if (load_next_return[q]) begin
          next_valid[q] <= 1'b1;
          next_deferred[q] <= ret_second[q] ? lookup_hit[1] : lookup_hit[0];
        end else if (relink_next[q]) begin
          next_deferred[q] <= relink_deferred;
        end else if (next_drained[q]) begin
          next_deferred[q] <= 1'b0;
        end

        // reserved for a port other than i
        for (int p = 0; p < 4; p++) begin
          if (enqueue_take[p] && enqueue_select[p][q] && enqueue_reserve[p]) begin
            for (int i = 0; i < 4; i++) begin
              foreign[i][q] <= (p != i);
            end
          end
          if (enqueue_take[p] && enqueue_select[p][q] && enqueue_release[p]) begin
            for (int i = 0; i < 4; i++) begin
              foreign[i][q] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [31:0] word;
      word = ret_second[q] ? read_word[1] : read_word[0];
      if (enq[q]) begin
        tail[q] <= enq_cell[q];
      end else if (relink_tail[q]) begin
        tail[q] <= relink_target;
      end
      // The source follows from the count alone, which keeps the late
      // dequeue off the data select.
      if (load_head_enqueue[q] || load_head_next[q]) begin
        if (short_queue[q]) begin
          head[q] <= enq_cell[q];
          head_beats_m1[q] <= enq_beats_m1[q];
          head_eop[q] <= enq_eop[q];
          head_entry[q] <= enqueue_entry;
        end else begin
          head[q] <= new_head[q];
          head_beats_m1[q] <= new_head_beats_m1[q];
          head_eop[q] <= new_head_eop[q];
          head_entry[q] <= new_head_entry[q];
        end
      end else if (relink_head[q]) begin
        head[q] <= relink_target;
        head_entry[q] <= relink_entry;
      end
      if (load_next_enqueue[q]) begin
        next_cell[q] <= enq_cell[q];
        next_beats_m1[q] <= enq_beats_m1[q];
        next_eop[q] <= enq_eop[q];
        next_entry[q] <= enqueue_entry;
      end else if (load_next_return[q]) begin
        next_cell[q] <= word[28:19];
        next_beats_m1[q] <= word[18:17];
        next_eop[q] <= word[16];
        next_entry[q] <= ret_second[q] ? lookup_entry[1] : lookup_entry[0];
      end else if (relink_next[q]) begin
        next_cell[q] <= relink_target;
        next_entry[q] <= relink_entry;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      next_macro[q] = link_macro(next_cell[q]);
    end
  end

  // banks holding a head, by egress port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_banks <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        head_banks[j] <= '0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (holding[q]) begin
          head_banks[q % 4][head[q][9:6]] <= 1'b1;
        end
      end
    end
  end

  // Revision b0: back pointers, the held copy, the relink and its patches
  if (COMPACTION) begin : g_compaction
    logic [NUM_QUEUES-1:0][9:0] tail_pred;
    logic [NUM_QUEUES-1:0] relink_pred;

    // An enqueue writes the old tail's entry with the old tail's predecessor.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        port_back[i] = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (enqueue_select[i][q]) begin
            port_back[i] = port_back[i] | tail_pred[q];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (enq[q] && !load_head_enqueue[q]) begin
          tail_pred[q] <= tail[q];
        end else if (relink_pred[q]) begin
          tail_pred[q] <= relink_target;
        end
      end
    end

    // The move start reads the source's entry on the first read lane, which
    // no dequeue uses in that cycle.
    logic move_read_first;
    logic move_read_second;
    logic [31:0] held_word;
    logic held_snoop;
    logic held_snoop_last;
    logic [1:0] source_macro;

    assign link_read_valid = {read_link[1], read_link[0] || move_start};
    assign link_read_cell = {read_cell[1], move_start ? move_source : read_cell[0]};

    // An enqueue that writes the source's entry also writes the held copy,
    // taken from the macro write a cycle after the enqueue so that the late
    // grant stays off these registers. Its word takes the place of the read
    // data, which the macro returns in the cycle of the earliest such write.
    assign source_macro = link_macro(move_source);
    assign held_snoop = move_active
                     && entry_written[source_macro]
                     && (written_row[source_macro] == move_source[9:3])
                     && (written_upper[source_macro] == move_source[2]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        move_read_first <= 1'b0;
        move_read_second <= 1'b0;
        held_snoop_last <= 1'b0;
      end else begin
        move_read_first <= move_start;
        move_read_second <= move_read_first;
        held_snoop_last <= held_snoop;
      end
    end

    always_ff @(posedge clk) begin
      if (move_read_second) begin
        held_word <= read_word_raw[0];
      end
      if (held_snoop) begin
        held_word <= written_entry[source_macro];
      end
    end

    // The relink's queue is the one whose tail is the source, or else the one
    // that the held copy names.
    logic [NUM_QUEUES-1:0] relink_select;

    always_ff @(posedge clk) begin
      logic [NUM_QUEUES-1:0] tail_hit;
      logic [NUM_QUEUES-1:0] held_line;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        tail_hit[q] = holding[q] && (tail[q] == move_source);
        held_line[q] = (held_word[15:10] == 6'(q));
      end
      relink_select <= (|tail_hit) ? tail_hit : held_line;
    end

    // The relink is decided from registered state only, so that it stays out
    // of the cone of this cycle's grants and dequeues. It waits while a
    // request for its queue is the oldest of any port, because only such a
    // request can be taken in the relink's cycle, and for a cycle after an
    // enqueue or dequeue of the queue.
    logic [NUM_QUEUES-1:0] enqueued_last;
    logic [NUM_QUEUES-1:0] dequeued_last;
    logic [1:0] dequeue_last_valid;
    logic [1:0][9:0] dequeue_last_cell;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enqueued_last <= '0;
        dequeued_last <= '0;
        dequeue_last_valid <= '0;
      end else begin
        enqueued_last <= enq;
        dequeued_last <= deq;
        dequeue_last_valid <= dequeue_cell_valid;
      end
    end

    always_ff @(posedge clk) begin
      dequeue_last_cell <= dequeue_cell;
    end

    logic [10:0] select_count;
    logic [9:0] select_head;
    logic [9:0] select_next;
    logic [9:0] select_tail;
    logic [9:0] select_pred;
    logic select_busy;
    logic source_head;
    logic source_next;
    logic source_tail;
    logic successor_tail;
    logic [9:0] held_next;
    logic [9:0] held_back;
    logic relink_fire;

    always_comb begin
      select_count = '0;
      select_head = '0;
      select_next = '0;
      select_tail = '0;
      select_pred = '0;
      relink_queue = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (relink_select[q]) begin
          select_count = select_count | count[q];
          select_head = select_head | head[q];
          select_next = select_next | next_cell[q];
          select_tail = select_tail | tail[q];
          select_pred = select_pred | tail_pred[q];
          relink_queue = relink_queue | 6'(q);
        end
      end

      // The queue select lags the held copy by a cycle, so the relink also
      // waits in the cycle after the held copy was written.
      select_busy = (|(relink_select & (queue_requested | enqueued_last | dequeued_last | link_reading | ret)))
                 || held_snoop
                 || held_snoop_last;

      held_next = held_word[28:19];
      held_back = held_word[9:0];
      source_head = (select_head == move_source);
      source_next = !source_head && (select_count >= 11'd2) && (select_next == move_source);
      source_tail = (select_tail == move_source);
      successor_tail = (held_next == select_tail);
      relink_fire = relink_request && patch_empty && !select_busy && (|relink_select);

      for (int q = 0; q < NUM_QUEUES; q++) begin
        relink_head[q] = relink_fire && relink_select[q] && source_head;
        relink_next[q] = relink_fire && relink_select[q] && source_next;
        relink_tail[q] = relink_fire && relink_select[q] && source_tail;
        relink_pred[q] = relink_fire && relink_select[q] && !source_tail && successor_tail;
      end
    end

    assign relink_taken = relink_fire;

    // Patch buffer, one place for each kind of entry write of a relink: the
    // predecessor's next cell, the target's whole entry from the held copy,
    // and the successor's back pointer.
    localparam logic [31:0] NEXT_FIELD = 32'h1FF8_0000;
    localparam logic [31:0] BACK_FIELD = 32'h0000_03FF;

    logic [2:0] patch_waiting;
    logic [2:0][9:0] patch_cells;
    logic [9:0] patch_target;
    logic [2:0] patch_offered;
    logic [2:0][31:0] patch_masks;
    logic [2:0][31:0] patch_words;

    always_comb begin
      patch_masks[0] = NEXT_FIELD;
      patch_masks[1] = '1;
      patch_masks[2] = BACK_FIELD;
      patch_words[0] = {3'd0, patch_target, 19'd0};
      patch_words[1] = held_word;
      patch_words[2] = {22'd0, patch_target};
      patch_offered[0] = patch_waiting[0];
      patch_offered[1] = patch_waiting[1] && !patch_waiting[0];
      patch_offered[2] = patch_waiting[2] && !patch_waiting[1] && !patch_waiting[0];
      patch_valid = |patch_waiting;
      patch_cell = '0;
      patch_mask = '0;
      patch_entry = '0;
      for (int p = 0; p < 3; p++) begin
        if (patch_offered[p]) begin
          patch_cell = patch_cell | patch_cells[p];
          patch_mask = patch_mask | patch_masks[p];
          patch_entry = patch_entry | patch_words[p];
        end
      end
    end

    assign patch_empty = !(|patch_waiting);

    // A dequeue of a cell drops its patch a cycle later, so that a patch
    // never lands on a slot that was freed and taken again. The freed slot
    // is granted two cycles after the dequeue at the earliest, and its entry
    // is written only when that cell gets a successor, so a patch that lands
    // in the cycle after the dequeue meets no live entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        patch_waiting <= '0;
      end else if (relink_fire) begin
        patch_waiting[0] <= !source_head;
        patch_waiting[1] <= !source_tail;
        patch_waiting[2] <= !source_head && !source_tail && !successor_tail;
      end else begin
        for (int p = 0; p < 3; p++) begin
          logic dropped;
          dropped = 1'b0;
          for (int r = 0; r < 2; r++) begin
            dropped = dropped || (dequeue_last_valid[r] && (dequeue_last_cell[r] == patch_cells[p]));
          end
          if ((patch_offered[p] && patch_taken) || dropped) begin
            patch_waiting[p] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (relink_fire) begin
        patch_target <= relink_target;
        if (source_next) begin
          patch_cells[0] <= select_head;
        end else if (source_tail) begin
          patch_cells[0] <= select_pred;
        end else begin
          patch_cells[0] <= held_back;
        end
        patch_cells[1] <= relink_target;
        patch_cells[2] <= held_next;
      end
    end

    // Every link read takes the waiting fields of its cell from the buffer.
    // The match is found when the read is made and applied to the macro
    // output two cycles later, so a patch written meanwhile counts once.
    logic [1:0][2:0] forward_first;
    logic [1:0][2:0] forward_second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward_first <= '0;
        forward_second <= '0;
      end else begin
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 3; p++) begin
            forward_first[r][p] <= read_link[r] && patch_waiting[p] && (read_cell[r] == patch_cells[p]);
          end
        end
        forward_second <= forward_first;
      end
    end

    always_comb begin
      for (int r = 0; r < 2; r++) begin
        logic [31:0] mask;
        logic [31:0] word;
        mask = '0;
        word = '0;
        for (int p = 0; p < 3; p++) begin
          if (forward_second[r][p]) begin
            mask = mask | patch_masks[p];
            word = word | patch_words[p];
          end
        end
        read_word[r] = (read_word_raw[r] & ~mask) | (word & mask);
      end
    end

    assign link_in_flight = (|stage1_valid) || (|stage2_valid);

    // banks that hold a head or a next cell
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_banks <= '0;
      end else begin
        held_banks <= '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (holding[q]) begin
            held_banks[head[q][9:6]] <= 1'b1;
          end
          if (next_valid[q]) begin
            held_banks[next_cell[q][9:6]] <= 1'b1;
          end
        end
      end
    end

    // The checks start once reset has reached this unit.
    bit compaction_checks_armed = 1'b0;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        compaction_checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && compaction_checks_armed) begin
        // An enqueue writes only the tail's entry, and patches are only for
        // cells with a successor.
        for (int i = 0; i < 4; i++) begin
          for (int p = 0; p < 3; p++) begin
            assert (!(enqueue_take[i] && port_link_write[i] && patch_waiting[p] && (port_tail[i] == patch_cells[p])))
              else $error("enqueue into queue %0d meets a relink patch of cell %0d", enqueue_queue[i], patch_cells[p]);
          end
        end
        if (move_start) begin
          assert (patch_empty && !read_link[0])
            else $error("move start with a relink patch waiting or the first link read lane taken");
        end
        if (relink_fire) begin
          assert ($onehot(relink_select))
            else $error("relink of cell %0d finds no single queue", move_source);
          assert (!move_read_first && !move_read_second)
            else $error("relink of cell %0d before its held copy is read", move_source);
          assert (source_head || source_next || source_tail || (select_count >= 11'd4))
            else $error("relink of cell %0d, which is not listed in queue %0d", move_source, relink_queue);
          if (!source_tail) begin
            assert (held_word[15:10] == relink_queue)
              else $error("held copy of cell %0d names queue %0d, relinked in %0d", move_source, held_word[15:10], relink_queue);
            assert ((held_next != move_source) && (held_next != relink_target))
              else $error("held copy of cell %0d names itself or its copy as next", move_source);
          end
          if (!source_head && !source_next && !source_tail) begin
            assert ((held_back != move_source) && (held_back != relink_target))
              else $error("back pointer of cell %0d names itself or its copy", move_source);
          end
          // the copy is reachable once
          for (int q = 0; q < NUM_QUEUES; q++) begin
            if (holding[q]) begin
              assert ((head[q] != relink_target) && (tail[q] != relink_target))
                else $error("relink target %0d is already listed in queue %0d", relink_target, q);
            end
            if (next_valid[q]) begin
              assert (next_cell[q] != relink_target)
                else $error("relink target %0d is already the next cell of queue %0d", relink_target, q);
            end
          end
        end
      end
    end
  end else begin : g_no_compaction
    logic unused_move;

    assign port_back = '0;
    assign read_word = read_word_raw;
    assign link_read_valid = read_link;
    assign link_read_cell = read_cell;
    assign patch_valid = 1'b0;
    assign patch_cell = '0;
    assign patch_mask = '0;
    assign patch_entry = '0;
    assign relink_head = '0;
    assign relink_next = '0;
    assign relink_tail = '0;
    assign relink_taken = 1'b0;
    assign relink_queue = '0;
    assign patch_empty = 1'b1;
    assign link_in_flight = 1'b0;
    assign held_banks = '0;
    assign unused_move = ^{move_start, move_active, move_source, relink_request, relink_target, relink_deferred,
                           relink_entry, dequeue_cell_valid, dequeue_cell, queue_requested, enqueue_waiting,
                           patch_taken};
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
      for (int q = 0; q < NUM_QUEUES; q++) begin
        assert (holding[q] == (count[q] != 11'd0))
          else $error("queue %0d flags disagree with its count", q);
        assert (next_valid[q] == ((count[q] >= 11'd2) && !link_reading[q] && !ret[q]))
          else $error("next register of queue %0d disagrees with its count", q);
        if (load_head_next[q]) begin
          assert (next_valid[q] || ret[q])
            else $error("dequeue of queue %0d with its next cell unknown", q);
        end
        if (ret[q]) begin
          assert (!load_next_enqueue[q] || deq[q])
            else $error("next register of queue %0d loaded twice", q);
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (dequeue_take[j]) begin
          assert (port_count[j] != 11'd0)
            else $error("dequeue of empty queue %0d", dequeue_queue[j]);
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (stage2_valid[r]) begin
          assert (read_word[r][15:10] == stage2_queue[r])
            else $error("link entry names queue %0d, expected %0d", read_word[r][15:10], stage2_queue[r]);
        end
      end
      assert ($countones(dequeue_take) <= 2)
        else $error("more than two dequeues in one cycle");
      assert ($countones(enqueue_take) <= 2)
        else $error("more than two enqueues in one cycle");
      assert ($countones(enqueue_take & enqueue_deferred) <= 1)
        else $error("two deferred enqueues in one cycle");
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (dequeue_take[a] && dequeue_take[b]) begin
            assert (!(|(dequeue_select[a] & dequeue_select[b])))
              else $error("two dequeues of queue %0d", dequeue_queue[a]);
          end
          if (enqueue_take[a] && enqueue_take[b]) begin
            assert (enqueue_queue[a] != enqueue_queue[b])
              else $error("two enqueues into queue %0d", enqueue_queue[a]);
          end
        end
      end
    end
  end

endmodule
