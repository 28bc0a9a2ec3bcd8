// Queue manager: head, tail and count of every queue over the link list
// An enqueue writes the old tail's link entry in its grant cycle. A dequeue
// reads the head's entry, and the next head is loaded two cycles after the
// decision, only when the queue held two cells or more, because otherwise
// the head comes from the enqueue (directly or by bypass). The head's place in
// the deferral buffer is kept beside it for direct reads.
module pbuf_queue_manager #(
  parameter int NUM_QUEUES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic enqueue_valid,
  input  logic [5:0] enqueue_queue,
  input  logic [NUM_QUEUES-1:0] enqueue_select,
  input  logic [9:0] enqueue_cell,
  input  logic [1:0] enqueue_beats_m1,
  input  logic enqueue_eop,
  input  logic enqueue_deferred,
  input  logic [4:0] enqueue_entry,
  input  logic [3:0] port_take,
  input  logic [3:0][NUM_QUEUES-1:0] port_select,

  input  logic reserve_valid,
  input  logic release_valid,
  input  logic [1:0] reserve_port,

  input  logic dequeue_valid,
  input  logic [5:0] dequeue_queue,
  input  logic [NUM_QUEUES-1:0] dequeue_select,
  input  logic [9:0] dequeue_cell,

  output logic [9:0] link_cell,
  input  logic link_deferred,
  input  logic [4:0] link_entry,

  input  logic [NUM_QUEUES-1:0][10:0] threshold,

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
  output logic [3:0][NUM_QUEUES-1:0] foreign,
  output logic [3:0][15:0] head_banks
);

  logic [NUM_QUEUES-1:0][9:0] tail;
  logic [31:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic link_stage1;
  logic [5:0] link_queue1;
  logic link_stage2;
  logic [5:0] link_queue2;
  logic [10:0] enqueue_count;
  logic [10:0] dequeue_count;
  logic [9:0] enqueue_tail;
  logic [NUM_QUEUES-1:0][10:0] count_up;
  logic [NUM_QUEUES-1:0][10:0] count_down;
  logic [NUM_QUEUES-1:0] below;
  logic [NUM_QUEUES-1:0] two_or_more;
  logic [3:0][9:0] port_tail;
  logic [3:0] port_holding;
  logic link_write;

  // Both next counts and their threshold flags, ahead of the late enqueue
  // and dequeue. One more cell is below the threshold when the count is below
  // it and one less is when the count is at most the threshold.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      count_up[q] = count[q] + 11'd1;
      count_down[q] = count[q] - 11'd1;
      below[q] = (count[q] < threshold[q]);
      two_or_more[q] = (count[q] >= 11'd2);
    end
  end

  // lookups by the decoded queue lines
  always_comb begin
    enqueue_count = '0;
    dequeue_count = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (enqueue_select[q]) begin
        enqueue_count = enqueue_count | count[q];
      end
      if (dequeue_select[q]) begin
        dequeue_count = dequeue_count | count[q];
      end
    end
  end

  // Tail and nonzero count of each ingress port's oldest cell's queue,
  // selected before the grant picks the port.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_tail[i] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (port_select[i][q]) begin
          port_tail[i] = port_tail[i] | tail[q];
        end
      end
      port_holding[i] = |(port_select[i] & holding);
    end
    link_write = 1'b0;
    enqueue_tail = '0;
    for (int i = 0; i < 4; i++) begin
      if (port_take[i]) begin
        link_write = link_write | port_holding[i];
        enqueue_tail = enqueue_tail | port_tail[i];
      end
    end
  end

  // link list
  assign write_word = {3'd0, enqueue_cell, enqueue_beats_m1, enqueue_eop, enqueue_queue, 10'd0};

  pbuf_link_list u_link (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(enqueue_valid && link_write),
    .write_cell(enqueue_tail),
    .write_entry(write_word),
    .read_valid(dequeue_valid),
    .read_cell(dequeue_cell),
    .read_entry(read_word)
  );

  // next head pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_stage1 <= 1'b0;
      link_stage2 <= 1'b0;
    end else begin
      link_stage1 <= dequeue_valid && (|(dequeue_select & two_or_more));
      link_stage2 <= link_stage1;
    end
  end

  always_ff @(posedge clk) begin
    link_queue1 <= dequeue_queue;
    link_queue2 <= link_queue1;
  end

  assign link_cell = read_word[28:19];

  // Nonzero and below-threshold flags of the next count, compared for each
  // outcome ahead of the late enqueue and dequeue. The threshold is taken a
  // cycle early, which its free write order allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        below_threshold[q] <= (threshold[q] != 11'd0);
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic enq;
        logic deq;
        enq = enqueue_valid && enqueue_select[q];
        deq = dequeue_valid && dequeue_select[q];
        if (enq && !deq) begin
          holding[q] <= 1'b1;
          below_threshold[q] <= below[q] && (count_up[q] != threshold[q]);
        end else if (deq && !enq) begin
          holding[q] <= (count[q] != 11'd1);
          below_threshold[q] <= below[q] || (count[q] == threshold[q]);
        end else begin
          holding[q] <= holding[q];
          below_threshold[q] <= below[q];
        end
      end
    end
  end

  // heads written at the end of this cycle
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic enq;
      logic deq;
      enq = enqueue_valid && enqueue_select[q];
      deq = dequeue_valid && dequeue_select[q];
      head_load[q] = (link_stage2 && (link_queue2 == 6'(q)))
                  || (enq && ((count[q] == 11'd0) || (deq && (count[q] == 11'd1))));
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_deferred <= '0;
      foreign <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic enq;
        logic deq;
        enq = enqueue_valid && enqueue_select[q];
        deq = dequeue_valid && dequeue_select[q];
        if (enq && !deq) begin
          count[q] <= count_up[q];
        end else if (deq && !enq) begin
          count[q] <= count_down[q];
        end
        if (drain_valid && (drain_queue == 6'(q)) && (head_entry[q] == drain_entry)) begin
          head_deferred[q] <= 1'b0;
        end
        if (link_stage2 && (link_queue2 == 6'(q))) begin
          head_deferred[q] <= link_deferred;
        end
        if (enq && ((count[q] == 11'd0) || (deq && (count[q] == 11'd1)))) begin
          head_deferred[q] <= enqueue_deferred;
        end
        // reserved for a port other than i
        for (int i = 0; i < 4; i++) begin
          if (reserve_valid && enqueue_select[q]) begin
            foreign[i][q] <= (reserve_port != 2'(i));
          end
          if (release_valid && enqueue_select[q]) begin
            foreign[i][q] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic enq;
      logic deq;
      enq = enqueue_valid && enqueue_select[q];
      deq = dequeue_valid && dequeue_select[q];
      if (enq) begin
        tail[q] <= enqueue_cell;
      end
      if (link_stage2 && (link_queue2 == 6'(q))) begin
        head[q] <= read_word[28:19];
        head_beats_m1[q] <= read_word[18:17];
        head_eop[q] <= read_word[16];
        head_entry[q] <= link_entry;
      end
      if (enq && ((count[q] == 11'd0) || (deq && (count[q] == 11'd1)))) begin
        head[q] <= enqueue_cell;
        head_beats_m1[q] <= enqueue_beats_m1;
        head_eop[q] <= enqueue_eop;
        head_entry[q] <= enqueue_entry;
      end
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
      end
      if (dequeue_valid) begin
        assert (dequeue_count != 11'd0)
          else $error("dequeue of empty queue %0d", dequeue_queue);
      end
      if (enqueue_valid && link_stage2 && (enqueue_queue == link_queue2)) begin
        assert (enqueue_count != 11'd0)
          else $error("next head of queue %0d meets an enqueue into the empty queue", enqueue_queue);
      end
      if (link_stage2) begin
        assert (read_word[15:10] == link_queue2)
          else $error("link entry names queue %0d, expected %0d", read_word[15:10], link_queue2);
      end
    end
  end

endmodule
