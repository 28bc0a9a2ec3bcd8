// Allocator and queue manager of the slice
// Every cycle we take at most one dequeue, one ingress write grant and one
// drain, in that order, against busy counters for banks, egress outputs,
// write lanes and the deferral buffer ports. Reads and grants may start a
// few cycles after their fixed offsets, and the wait goes out in the command. The write avoids every port's
// candidate read bank and the drain candidate's bank, so the three decisions
// are made side by side. Commands leave on the down buses from registers.
module pbuf_scheduler #(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [4*pbuf_pkg::UP_BITS-1:0] up_in,
  output logic [4*pbuf_pkg::DN_BITS-1:0] dn_out,
  input  logic [4*pbuf_pkg::WLANE_BITS-1:0] lane_in,
  output logic [4*pbuf_pkg::RLANE_BITS-1:0] inject_out,
  output logic [pbuf_pkg::WLANE_BITS-1:0] drain_out,
  input  logic [4:0] cfg_spare_count,
  input  logic [7:0] cfg_wake_delay,
  input  logic [NUM_QUEUES*11-1:0] cfg_threshold,
  output logic [NUM_QUEUES*11-1:0] queue_cells,
  output logic [15:0] bank_awake,
  output logic [10:0] free_cells,
  output logic status_waking,
  output logic status_deferred,
  output logic status_mismatch,
  output logic [3:0] event_cell_written,
  output logic [3:0] event_cell_read,
  output logic [3:0] event_packet_dropped,
  output logic [3:0] event_empty_response,
  output logic event_wake,
  output logic event_deferred,
  output logic event_contention
);

  import pbuf_pkg::*;

  function automatic logic outer_partition(input logic [1:0] k);
    return (k == 2'd0) || (k == 2'd3);
  endfunction

  up_bus_t [3:0] up;
  wlane_t [3:0] lane;
  rlane_t [3:0] inject;
  wlane_t drain_lane;
  dn_bus_t [3:0] dn_next;
  dn_bus_t [3:0] dn;

  logic [15:0][1:0] reported_state;

  // request queues
  logic [3:0] cell_head_valid;
  logic [3:0][9:0] cell_head;
  logic [3:0][5:0] cell_queue;
  logic [3:0][1:0] cell_beats_m1;
  logic [3:0] cell_eop;
  logic [3:0] cell_sop;
  logic [3:0] cell_overflow;
  logic [3:0][NUM_QUEUES-1:0] cell_select;
  logic [3:0][NUM_QUEUES-1:0] dq_select;
  logic [NUM_QUEUES-1:0] grant_select;
  logic [NUM_QUEUES-1:0] take_select;
  logic [3:0] dq_head_valid;
  logic [3:0][5:0] dq_queue;
  logic [3:0] dq_overflow;

  // queue state
  logic [NUM_QUEUES-1:0][10:0] count;
  logic [NUM_QUEUES-1:0][10:0] threshold;
  logic [NUM_QUEUES-1:0] holding;
  logic [NUM_QUEUES-1:0] below_threshold;
  logic [NUM_QUEUES-1:0][9:0] head;
  logic [NUM_QUEUES-1:0][1:0] head_beats_m1;
  logic [NUM_QUEUES-1:0] head_eop;
  logic [NUM_QUEUES-1:0] head_deferred;
  logic [NUM_QUEUES-1:0][4:0] head_entry;
  logic [3:0][NUM_QUEUES-1:0] foreign;
  logic [3:0][15:0] head_banks;
  logic [9:0] link_cell;
  logic link_deferred;
  logic [4:0] link_entry;

  // bank state
  logic [15:0][4:0] busy;
  logic [15:0] read_fits;
  logic [15:0] drain_fits;
  logic [15:0][5:0] first_free;
  logic [15:0] has_free;
  logic [15:0] granted_last;
  logic [15:0] empty;
  logic [15:0][3:0] binding;
  logic [15:0] awake;
  logic waking_valid;
  logic [3:0] waking_bank;
  logic any_asleep;

  // dequeue decision
  logic [3:0] dq_take;
  logic [1:0] take_port;
  logic [5:0] take_queue;
  logic take_empty;
  logic take_direct;
  logic take_read;
  logic [9:0] take_cell;
  logic [1:0] take_beats_m1;
  logic take_eop;
  logic [4:0] take_entry;
  logic take_late;
  logic [4:0] take_bank_busy;
  logic [3:0] port_read;
  logic [3:0] port_empty;
  logic [3:0][9:0] port_cell;
  logic [3:0][1:0] port_beats_m1;
  logic [3:0] port_eop;
  logic [3:0][2:0] port_wait;
  logic [3:0][2:0] port_destination;
  logic [15:0] candidate_banks;
  logic direct_possible;
  logic [3:0] dq_waiting;

  // write decision
  logic [1:0] grant_port;
  logic grant_drop;
  logic grant_deferred;
  logic grant_write;
  logic grant_fallback;
  logic [3:0] grant_bank;
  logic [15:0] grant_line;
  logic [3:0] grant_partition;
  logic [15:0] take_line;
  logic [5:0] grant_slot;
  logic [5:0] grant_queue;
  logic [1:0] grant_beats_m1;
  logic grant_eop;
  logic [2:0] grant_source;
  logic [3:0] grant_bank_wait;
  logic [2:0] grant_send_wait;
  logic [3:0] grant_defer_busy;
  logic [4:0] grant_busy;
  logic packet_dropped;
  logic reserve_valid;
  logic release_valid;
  logic [3:0] cell_take;
  logic [3:0] cell_waiting;
  logic demand_valid;
  logic [1:0] demand_port;
  logic [15:0] exclude;
  logic [15:0] blocked;
  logic [15:0] pending_line;
  logic [15:0] touched_line;
  logic [15:0] read_banks_last;
  logic [15:0] touched_last;
  logic [3:0][3:0] read_bank;
  logic [3:0] read_bank_valid;

  // deferral buffer
  logic alloc_ready;
  logic [4:0] alloc_entry;
  logic [3:0] defer_write_busy;
  logic read_port_free;
  logic [31:0] entry_ready;
  logic [NUM_QUEUES-1:0] head_load;
  logic drain_candidate_valid;
  logic [15:0] drain_candidate_line;
  logic drain_fire;
  logic [9:0] drain_cell;
  logic [5:0] drain_queue;
  logic [4:0] drain_entry;
  logic holds_cell;

  // wake and sleep
  logic wake_fire;
  logic [3:0] wake_bank;
  logic [7:0] wake_delay;
  logic bind_valid;
  logic [1:0] bind_port;
  logic sleep_fire;
  logic [3:0] sleep_bank;
  logic sleep_pending;
  logic mismatch;

  // buses
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      up[k] = up_in[k*UP_BITS +: UP_BITS];
      lane[k] = lane_in[k*WLANE_BITS +: WLANE_BITS];
      inject_out[k*RLANE_BITS +: RLANE_BITS] = inject[k];
      dn_out[k*DN_BITS +: DN_BITS] = dn[k];
    end
    drain_out = drain_lane;
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue_port
    assign threshold[q] = cfg_threshold[q*11 +: 11];
    assign queue_cells[q*11 +: 11] = count[q];
  end

  // bank state reports, registered on entry
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        reported_state[k*4 + n] <= up[k].bank_state[n*2 +: 2];
      end
    end
  end

  // request queues, loaded straight from the up buses
  for (genvar k = 0; k < 4; k++) begin : g_requests
    pbuf_request_fifo #(
      .WIDTH(10),
      .DEPTH(ASSEMBLY_CELLS),
      .SELECTS(NUM_QUEUES)
    ) u_cell_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push(up[k].cell_valid),
      .push_data({up[k].cell_queue, up[k].cell_beats_m1, up[k].cell_eop, up[k].cell_sop}),
      .pop(cell_take[k]),
      .head_valid(cell_head_valid[k]),
      .head_data(cell_head[k]),
      .head_select(cell_select[k]),
      .overflow(cell_overflow[k])
    );

    assign cell_queue[k] = cell_head[k][9:4];
    assign cell_beats_m1[k] = cell_head[k][3:2];
    assign cell_eop[k] = cell_head[k][1];
    assign cell_sop[k] = cell_head[k][0];

    pbuf_request_fifo #(
      .WIDTH(6),
      .DEPTH(DQ_TOKENS),
      .SELECTS(NUM_QUEUES)
    ) u_dequeue_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push(up[k].dq_valid),
      .push_data(up[k].dq_queue),
      .pop(dq_take[k]),
      .head_valid(dq_head_valid[k]),
      .head_data(dq_queue[k]),
      .head_select(dq_select[k]),
      .overflow(dq_overflow[k])
    );
  end

  // dequeue
  pbuf_dequeue_scheduler #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_dequeue (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(dq_head_valid),
    .request_queue(dq_queue),
    .request_select(dq_select),
    .holding(holding),
    .head(head),
    .head_beats_m1(head_beats_m1),
    .head_eop(head_eop),
    .head_deferred(head_deferred),
    .head_entry(head_entry),
    .head_load(head_load),
    .entry_ready(entry_ready),
    .read_port_free(read_port_free),
    .bank_read_fits(read_fits),
    .bank_busy(busy),
    .bank_touched(touched_last),
    .take(dq_take),
    .take_port(take_port),
    .take_queue(take_queue),
    .take_select(take_select),
    .take_empty(take_empty),
    .take_direct(take_direct),
    .take_read(take_read),
    .take_cell(take_cell),
    .take_beats_m1(take_beats_m1),
    .take_eop(take_eop),
    .take_entry(take_entry),
    .take_line(take_line),
    .take_late(take_late),
    .take_bank_busy(take_bank_busy),
    .port_read(port_read),
    .port_empty(port_empty),
    .port_cell(port_cell),
    .port_beats_m1(port_beats_m1),
    .port_eop(port_eop),
    .port_wait(port_wait),
    .port_destination(port_destination),
    .candidate_banks(candidate_banks),
    .read_bank(read_bank),
    .read_bank_valid(read_bank_valid),
    .direct_possible(direct_possible),
    .waiting(dq_waiting)
  );

  // Ingress write, kept off the banks that the dequeue, the drain or a sleep
  // may take. The candidate stage takes the dequeue's banks of the cycle
  // before, and the decision stage checks this cycle's and every bank
  // touched in the cycle before.
  always_comb begin
    pending_line = '0;
    if (drain_candidate_valid) begin
      pending_line = pending_line | drain_candidate_line;
    end
    if (sleep_pending) begin
      pending_line[sleep_bank] = 1'b1;
    end
    touched_line = grant_line | take_line;
    if (drain_fire) begin
      touched_line[drain_cell[9:6]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_banks_last <= '0;
      touched_last <= '0;
    end else begin
      read_banks_last <= candidate_banks;
      touched_last <= touched_line;
    end
  end

  assign exclude = read_banks_last | pending_line;
  assign blocked = touched_last | pending_line;

  pbuf_write_allocator #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(cell_head_valid),
    .request_queue(cell_queue),
    .request_select(cell_select),
    .request_beats_m1(cell_beats_m1),
    .request_eop(cell_eop),
    .request_sop(cell_sop),
    .below_threshold(below_threshold),
    .foreign(foreign),
    .head_banks(head_banks),
    .busy(busy),
    .first_free(first_free),
    .has_free(has_free),
    .granted_last(granted_last),
    .empty(empty),
    .binding(binding),
    .awake(awake),
    .waking_valid(waking_valid),
    .waking_bank(waking_bank),
    .any_asleep(any_asleep),
    .exclude(exclude),
    .blocked(blocked),
    .read_bank(read_bank),
    .read_bank_valid(read_bank_valid),
    .defer_ready(alloc_ready),
    .defer_write_busy(defer_write_busy),
    .grant_port(grant_port),
    .grant_drop(grant_drop),
    .grant_deferred(grant_deferred),
    .grant_write(grant_write),
    .grant_fallback(grant_fallback),
    .grant_bank(grant_bank),
    .grant_line(grant_line),
    .grant_partition(grant_partition),
    .grant_slot(grant_slot),
    .grant_queue(grant_queue),
    .grant_select(grant_select),
    .grant_beats_m1(grant_beats_m1),
    .grant_eop(grant_eop),
    .grant_source(grant_source),
    .grant_bank_wait(grant_bank_wait),
    .grant_send_wait(grant_send_wait),
    .grant_defer_busy(grant_defer_busy),
    .grant_busy(grant_busy),
    .packet_dropped(packet_dropped),
    .reserve_valid(reserve_valid),
    .release_valid(release_valid),
    .take(cell_take),
    .waiting(cell_waiting),
    .demand_valid(demand_valid),
    .demand_port(demand_port)
  );

  // queue manager
  pbuf_queue_manager #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .enqueue_valid(grant_write || grant_deferred),
    .enqueue_queue(grant_queue),
    .enqueue_select(grant_select),
    .enqueue_cell({grant_bank, grant_slot}),
    .enqueue_beats_m1(grant_beats_m1),
    .enqueue_eop(grant_eop),
    .enqueue_deferred(grant_deferred),
    .enqueue_entry(alloc_entry),
    .port_take(cell_take),
    .port_select(cell_select),
    .reserve_valid(reserve_valid),
    .release_valid(release_valid),
    .reserve_port(grant_port),
    .dequeue_valid(take_read || take_direct),
    .dequeue_queue(take_queue),
    .dequeue_select(take_select),
    .dequeue_cell(take_cell),
    .link_cell(link_cell),
    .link_deferred(link_deferred),
    .link_entry(link_entry),
    .threshold(threshold),
    .drain_valid(drain_fire),
    .drain_queue(drain_queue),
    .drain_entry(drain_entry),
    .count(count),
    .holding(holding),
    .below_threshold(below_threshold),
    .head(head),
    .head_beats_m1(head_beats_m1),
    .head_eop(head_eop),
    .head_deferred(head_deferred),
    .head_entry(head_entry),
    .head_load(head_load),
    .foreign(foreign),
    .head_banks(head_banks)
  );

  // bank table
  pbuf_bank_table u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(grant_write || grant_deferred),
    .alloc_bank(grant_bank),
    .alloc_line(grant_line),
    .alloc_slot(grant_slot),
    .alloc_port(grant_queue[1:0]),
    .alloc_direct(grant_write),
    .alloc_busy(grant_busy),
    .read_valid(take_read),
    .read_line(take_line),
    .read_late(take_late),
    .read_busy(take_bank_busy),
    .drain_valid(drain_fire),
    .drain_bank(drain_cell[9:6]),
    .drain_busy(outer_partition(drain_cell[9:8]) ? 5'd7 : 5'd6),
    .release_valid(take_read || take_direct),
    .release_cell(take_cell),
    .bind_valid(bind_valid),
    .bind_bank(wake_bank),
    .bind_port(bind_port),
    .awake(awake),
    .busy(busy),
    .read_fits(read_fits),
    .drain_fits(drain_fits),
    .first_free(first_free),
    .has_free(has_free),
    .granted_last(granted_last),
    .empty(empty),
    .binding(binding),
    .free_cells(free_cells)
  );

  // deferral buffer
  pbuf_deferral_buffer u_deferral (
    .clk(clk),
    .rst_n(rst_n),
    .defer_valid(grant_deferred),
    .defer_cell({grant_bank, grant_slot}),
    .defer_queue(grant_queue),
    .defer_port(grant_port),
    .defer_wait(grant_send_wait),
    .defer_busy(grant_defer_busy),
    .alloc_ready(alloc_ready),
    .alloc_entry(alloc_entry),
    .write_busy(defer_write_busy),
    .lane(lane),
    .busy(busy),
    .drain_fits(drain_fits),
    .awake(awake),
    .direct_valid(take_direct),
    .direct_entry(take_entry),
    .direct_port(take_port),
    .direct_beats_m1(take_beats_m1),
    .direct_eop(take_eop),
    .direct_possible(direct_possible),
    .read_banks(candidate_banks),
    .read_port_free(read_port_free),
    .entry_ready(entry_ready),
    .drain_candidate_valid(drain_candidate_valid),
    .drain_candidate_line(drain_candidate_line),
    .drain_fire(drain_fire),
    .drain_cell(drain_cell),
    .drain_queue(drain_queue),
    .drain_entry(drain_entry),
    .lookup_cell(link_cell),
    .lookup_hit(link_deferred),
    .lookup_entry(link_entry),
    .inject(inject),
    .drain_lane(drain_lane),
    .holds_cell(holds_cell)
  );

  // wake and sleep
  pbuf_wake_control u_wake (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_spare_count(cfg_spare_count),
    .cfg_wake_delay(cfg_wake_delay),
    .empty(empty),
    .binding(binding),
    .busy(busy),
    .demand_valid(demand_valid),
    .demand_port(demand_port),
    .reported_state(reported_state),
    .awake(awake),
    .waking_valid(waking_valid),
    .waking_bank(waking_bank),
    .any_asleep(any_asleep),
    .wake_fire(wake_fire),
    .wake_bank(wake_bank),
    .wake_delay(wake_delay),
    .bind_valid(bind_valid),
    .bind_port(bind_port),
    .sleep_fire(sleep_fire),
    .sleep_bank(sleep_bank),
    .sleep_pending(sleep_pending),
    .mismatch(mismatch)
  );

  // Down bus words. Each field is a one-hot select by the taken port of
  // values that are ready early, because the decisions come late and the
  // output registers sit near the partitions.
  always_comb begin
    dn_next = '0;

    for (int i = 0; i < 4; i++) begin
      if (cell_take[i]) begin
        dn_next[i].grant_valid = 1'b1;
        dn_next[i].grant_drop = grant_drop;
        dn_next[i].grant_wait = grant_send_wait;
      end
    end

    for (int j = 0; j < 4; j++) begin
      if (dq_take[j]) begin
        dn_next[j].dq_token = 1'b1;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (grant_write && grant_partition[k]) begin
        dn_next[k].wr_valid = 1'b1;
        dn_next[k].wr_bank = grant_bank[1:0];
        dn_next[k].wr_slot = grant_slot;
        dn_next[k].wr_src = grant_source;
        dn_next[k].wr_wait = grant_bank_wait;
      end
    end

    if (drain_fire) begin
      dn_next[drain_cell[9:8]].dr_valid = 1'b1;
      dn_next[drain_cell[9:8]].dr_bank = drain_cell[7:6];
      dn_next[drain_cell[9:8]].dr_slot = drain_cell[5:0];
    end

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (dq_take[j] && port_read[j] && (port_cell[j][9:8] == 2'(k))) begin
          dn_next[k].rd_op = dn_next[k].rd_op | ROP_READ;
          dn_next[k].rd_wait = dn_next[k].rd_wait | port_wait[j];
          dn_next[k].rd_bank = dn_next[k].rd_bank | port_cell[j][7:6];
          dn_next[k].rd_slot = dn_next[k].rd_slot | port_cell[j][5:0];
          dn_next[k].rd_dst = dn_next[k].rd_dst | port_destination[j];
          dn_next[k].rd_beats_m1 = dn_next[k].rd_beats_m1 | port_beats_m1[j];
          dn_next[k].rd_eop = dn_next[k].rd_eop | port_eop[j];
        end
      end
      if (dq_take[j] && port_empty[j]) begin
        dn_next[j].rd_op = dn_next[j].rd_op | ROP_EMPTY;
      end
    end

    if (wake_fire) begin
      dn_next[wake_bank[3:2]].wake_valid = 1'b1;
      dn_next[wake_bank[3:2]].wake_bank = wake_bank[1:0];
      dn_next[wake_bank[3:2]].wake_delay = wake_delay;
    end

    if (sleep_fire) begin
      dn_next[sleep_bank[3:2]].sleep_valid = 1'b1;
      dn_next[sleep_bank[3:2]].sleep_bank = sleep_bank[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn <= '0;
    end else begin
      dn <= dn_next;
    end
  end

  // events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_cell_written <= '0;
      event_cell_read <= '0;
      event_packet_dropped <= '0;
      event_empty_response <= '0;
      event_wake <= 1'b0;
      event_deferred <= 1'b0;
      event_contention <= 1'b0;
      status_deferred <= 1'b0;
    end else begin
      event_cell_written <= (grant_write || grant_deferred) ? (4'd1 << grant_port) : 4'd0;
      event_cell_read <= (take_read || take_direct) ? (4'd1 << take_port) : 4'd0;
      event_packet_dropped <= packet_dropped ? (4'd1 << grant_port) : 4'd0;
      event_empty_response <= take_empty ? (4'd1 << take_port) : 4'd0;
      event_wake <= wake_fire;
      event_deferred <= grant_deferred;
      event_contention <= (|dq_waiting) || (|cell_waiting);
      status_deferred <= holds_cell;
    end
  end

  assign bank_awake = awake;
  assign status_waking = waking_valid;
  assign status_mismatch = mismatch;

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
      if (grant_write) begin
        assert (busy[grant_bank] <= (outer_partition(grant_bank[3:2]) ? 5'd7 : 5'd6))
          else $error("write into bank %0d before its last operation has started", grant_bank);
      end
      if (take_read) begin
        assert (busy[take_cell[9:6]] <= (outer_partition(take_cell[9:8]) ? 5'd7 : 5'd6))
          else $error("read of bank %0d before its last operation has started", take_cell[9:6]);
      end
      if (grant_write || grant_deferred) begin
        assert (empty[grant_bank] || binding[grant_bank][grant_queue[1:0]] || grant_fallback)
          else $error("bank %0d takes a cell of port %0d outside the fallback rule", grant_bank, grant_queue[1:0]);
      end
      for (int k = 0; k < 4; k++) begin
        assert (!cell_overflow[k])
          else $error("cell request of port %0d lost", k);
        assert (!dq_overflow[k])
          else $error("dequeue request of port %0d lost", k);
      end
    end
  end

endmodule
