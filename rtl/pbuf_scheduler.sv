// Allocator and queue manager of the slice
// Every cycle we take up to two dequeues, two ingress write grants and one
// drain, ranked in that order, against busy counters for banks, egress
// outputs, write lanes and the deferral buffer ports. Reads and grants may
// start a few cycles after their fixed offsets, and the wait goes out in the
// command. The writes avoid every port's candidate read bank and the drain
// candidate's bank, so the three kinds are decided side by side and only the
// two decisions of one kind are paired. Commands leave on the down buses from
// registers. In b0 a compaction move is the last decision of an idle cycle.
module pbuf_scheduler #(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [4*pbuf_pkg::UP_BITS-1:0] up_in,
  output logic [4*pbuf_pkg::DN_BITS-1:0] dn_out,
  input  logic [4*pbuf_pkg::WLANE_BITS-1:0] lane_in,
  input  logic [2*pbuf_pkg::RLANE_BITS-1:0] move_lane_in,
  output logic [4*pbuf_pkg::RLANE_BITS-1:0] inject_out,
  output logic [pbuf_pkg::WLANE_BITS-1:0] drain_out,
  input  logic [4:0] cfg_spare_count,
  input  logic [7:0] cfg_wake_delay,
  input  logic [NUM_QUEUES*11-1:0] cfg_threshold,
  input  logic cfg_compact_enable,
  input  logic [6:0] cfg_compact_source_max,
  input  logic [6:0] cfg_compact_target_min,
  input  logic [9:0] cfg_compact_interval,
  output logic [NUM_QUEUES*11-1:0] queue_cells,
  output logic [15:0] bank_awake,
  output logic [10:0] free_cells,
  output logic status_waking,
  output logic status_deferred,
  output logic status_mismatch,
  output logic status_moving,
  output logic [3:0] event_cell_written,
  output logic [3:0] event_cell_read,
  output logic [3:0] event_packet_dropped,
  output logic [3:0] event_empty_response,
  output logic event_wake,
  output logic event_deferred,
  output logic event_contention,
  output logic event_moved,
  output logic event_abandoned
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
  logic [3:0][5:0] second_cell_queue;
  logic [3:0] second_cell_sop;
  logic [3:0] cell_overflow;
  logic [3:0] cell_second_valid;
  logic [3:0][9:0] cell_second;
  logic [3:0][NUM_QUEUES-1:0] cell_second_select;
  logic [3:0] dq_second_valid;
  logic [3:0][5:0] dq_second_queue;
  logic [3:0][NUM_QUEUES-1:0] dq_second_select;
  logic [3:0][NUM_QUEUES-1:0] cell_select;
  logic [3:0][NUM_QUEUES-1:0] dq_select;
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
  logic [NUM_QUEUES-1:0] head_load;
  logic [NUM_QUEUES-1:0] link_reading;
  logic [NUM_QUEUES-1:0] link_returning;
  logic [NUM_QUEUES-1:0] link_return_second;
  logic [1:0][1:0] link_return_macro;
  logic [NUM_QUEUES-1:0] deep;
  logic [NUM_QUEUES-1:0][1:0] next_macro;
  logic [3:0] port_link_write;
  logic [3:0][1:0] port_link_macro;
  logic [3:0][NUM_QUEUES-1:0] foreign;
  logic [3:0][15:0] head_banks;
  logic [1:0] lookup_valid;
  logic [1:0][9:0] lookup_cell;
  logic [1:0] lookup_hit;
  logic [1:0][4:0] lookup_entry;

  // bank state
  logic [15:0][4:0] busy;
  logic [15:0] pending_fits;
  logic [15:0][1:0] last_rows_m1;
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

  // dequeue decisions
  logic [3:0] dq_take;
  logic [1:0][3:0] dq_rank;
  logic [1:0] dequeue_valid;
  logic [1:0][5:0] dequeue_queue;
  logic [1:0][9:0] dequeue_cell;
  logic [1:0] read_valid;
  logic [1:0][15:0] read_line;
  logic [3:0][15:0] dq_port_line;
  logic [3:0][4:0] dq_port_bank_busy;
  logic [3:0][4:0] dq_port_bank_start;
  logic take_direct;
  logic [4:0] direct_entry;
  logic [1:0] direct_port;
  logic [1:0] direct_beats_m1;
  logic direct_eop;
  logic [3:0] port_read;
  logic [3:0] port_empty;
  logic [3:0] port_direct;
  logic [3:0][9:0] port_cell;
  logic [3:0][1:0] port_beats_m1;
  logic [3:0] port_eop;
  logic [3:0][2:0] port_wait;
  logic [3:0][2:0] port_destination;
  logic [15:0] candidate_banks;
  logic direct_possible;
  logic [3:0] dq_waiting;
  logic [3:0][3:0] read_bank;
  logic [3:0] read_bank_valid;

  // write decisions
  logic [3:0] cell_take;
  logic [1:0][3:0] cell_rank;
  logic [3:0] cell_waiting;
  logic [3:0] port_drop;
  logic [3:0] port_write;
  logic [3:0] port_defer;
  logic [3:0] port_dropped_packet;
  logic [3:0][3:0] port_partition;
  logic [3:0][3:0] port_bank;
  logic [3:0][5:0] port_slot;
  logic [3:0][2:0] port_source;
  logic [3:0][3:0] port_bank_wait;
  logic [3:0][2:0] port_send_wait;
  logic [3:0][15:0] port_line;
  logic [3:0][4:0] port_busy;
  logic [3:0][4:0] port_start;
  logic [3:0][9:0] port_cell_id;
  logic [3:0] port_reserve;
  logic [3:0] port_release;
  logic [1:0] grant_valid;
  logic [1:0] grant_deferred;
  logic [1:0] grant_write;
  logic [1:0] grant_fallback;
  logic [1:0][3:0] grant_bank;
  logic [1:0][15:0] grant_line;
  logic [1:0][5:0] grant_slot;
  logic [1:0][5:0] grant_queue;
  logic defer_valid;
  logic [1:0] defer_port;
  logic [2:0] defer_wait;
  logic [3:0] defer_busy;
  logic demand_valid;
  logic [1:0] demand_port;
  logic [15:0] exclude;
  logic [15:0] blocked;
  logic [15:0] pending_line;
  logic [15:0] touched_line;
  logic [15:0] read_banks_last;
  logic [15:0] touched_last;

  // deferral buffer
  logic alloc_ready;
  logic [4:0] alloc_entry;
  logic [3:0] defer_write_busy;
  logic read_port_free;
  logic [31:0] entry_ready;
  logic [31:0][9:0] entry_cell;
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

  // compaction, b0
  rlane_t [1:0] move_lane;
  logic move_start;
  logic move_local;
  logic [9:0] move_source;
  logic [9:0] move_target;
  logic [1:0] move_port;
  logic [4:0] move_entry;
  logic move_active;
  logic relink_request;
  logic relink_taken;
  logic [5:0] relink_queue;
  logic abandon;
  logic abandon_source;
  logic [15:0] source_kept;
  logic patch_empty;
  logic link_in_flight;
  logic [15:0] held_banks;
  logic [15:0] deferred_banks;
  logic [3:0] drain_lane_busy;
  logic [15:0][6:0] bank_cells;
  logic [15:0][63:0] slot_free;
  logic [1:0] release_valid;
  logic [1:0][9:0] release_cell;
  logic [1:0] move_release_valid;
  logic [1:0][9:0] move_release_cell;
  logic [15:0] move_line;
  logic [NUM_QUEUES-1:0] queue_requested;
  logic [1:0] alloc_valid;
  logic [1:0][3:0] alloc_bank;
  logic [1:0][15:0] alloc_line;
  logic [1:0][5:0] alloc_slot;
  logic [1:0][1:0] alloc_port;

  // buses
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      up[k] = up_in[k*UP_BITS +: UP_BITS];
      lane[k] = lane_in[k*WLANE_BITS +: WLANE_BITS];
      inject_out[k*RLANE_BITS +: RLANE_BITS] = inject[k];
      dn_out[k*DN_BITS +: DN_BITS] = dn[k];
    end
    drain_out = drain_lane;
    for (int k = 0; k < 2; k++) begin
      move_lane[k] = move_lane_in[k*RLANE_BITS +: RLANE_BITS];
    end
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
      .second_valid(cell_second_valid[k]),
      .second_data(cell_second[k]),
      .second_select(cell_second_select[k]),
      .overflow(cell_overflow[k])
    );

    assign cell_queue[k] = cell_head[k][9:4];
    assign cell_beats_m1[k] = cell_head[k][3:2];
    assign cell_eop[k] = cell_head[k][1];
    assign cell_sop[k] = cell_head[k][0];
    assign second_cell_queue[k] = cell_second[k][9:4];
    assign second_cell_sop[k] = cell_second[k][0];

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
      .second_valid(dq_second_valid[k]),
      .second_data(dq_second_queue[k]),
      .second_select(dq_second_select[k]),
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
    .second_valid(dq_second_valid),
    .second_select(dq_second_select),
    .holding(holding),
    .head(head),
    .head_beats_m1(head_beats_m1),
    .head_eop(head_eop),
    .head_deferred(head_deferred),
    .head_entry(head_entry),
    .head_load(head_load),
    .link_reading(link_reading),
    .link_returning(link_returning),
    .link_return_second(link_return_second),
    .link_return_macro(link_return_macro),
    .deep(deep),
    .next_macro(next_macro),
    .entry_ready(entry_ready),
    .entry_cell(entry_cell),
    .read_port_free(read_port_free),
    .bank_read_fits(read_fits),
    .bank_pending_fits(pending_fits),
    .bank_busy(busy),
    .bank_touched(touched_last),
    .take(dq_take),
    .take_rank(dq_rank),
    .dequeue_valid(dequeue_valid),
    .dequeue_queue(dequeue_queue),
    .dequeue_cell(dequeue_cell),
    .read_valid(read_valid),
    .read_line(read_line),
    .port_line(dq_port_line),
    .port_bank_busy(dq_port_bank_busy),
    .port_bank_start(dq_port_bank_start),
    .take_direct(take_direct),
    .direct_entry(direct_entry),
    .direct_port(direct_port),
    .direct_beats_m1(direct_beats_m1),
    .direct_eop(direct_eop),
    .port_read(port_read),
    .port_empty(port_empty),
    .port_direct(port_direct),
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

  // Ingress writes, kept off the banks that the dequeues, the drain or a
  // sleep may take. The candidate stage takes the dequeues' banks of the
  // cycle before, and the decision stage checks this cycle's and every bank
  // touched in the cycle before.
  always_comb begin
    pending_line = '0;
    if (drain_candidate_valid) begin
      pending_line = pending_line | drain_candidate_line;
    end
    if (sleep_pending) begin
      pending_line[sleep_bank] = 1'b1;
    end
    touched_line = grant_line[0] | grant_line[1];
    for (int r = 0; r < 2; r++) begin
      if (read_valid[r]) begin
        touched_line = touched_line | read_line[r];
      end
    end
    if (drain_fire) begin
      touched_line[drain_cell[9:6]] = 1'b1;
    end
    touched_line = touched_line | move_line;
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
    .second_valid(cell_second_valid),
    .second_queue(second_cell_queue),
    .second_select(cell_second_select),
    .second_sop(second_cell_sop),
    .below_threshold(below_threshold),
    .foreign(foreign),
    .head_banks(head_banks),
    .port_link_write(port_link_write),
    .port_link_macro(port_link_macro),
    .busy(busy),
    .pending_fits(pending_fits),
    .first_free(first_free),
    .has_free(has_free),
    .granted_last(granted_last),
    .empty(empty),
    .binding(binding),
    .awake(awake),
    .waking_valid(waking_valid),
    .waking_bank(waking_bank),
    .any_asleep(any_asleep),
    .source_kept(source_kept),
    .exclude(exclude),
    .blocked(blocked),
    .read_bank(read_bank),
    .read_bank_valid(read_bank_valid),
    .defer_ready(alloc_ready),
    .defer_write_busy(defer_write_busy),
    .take(cell_take),
    .take_rank(cell_rank),
    .waiting(cell_waiting),
    .port_drop(port_drop),
    .port_write(port_write),
    .port_defer(port_defer),
    .port_dropped_packet(port_dropped_packet),
    .port_partition(port_partition),
    .port_bank(port_bank),
    .port_slot(port_slot),
    .port_source(port_source),
    .port_bank_wait(port_bank_wait),
    .port_send_wait(port_send_wait),
    .port_line(port_line),
    .port_busy(port_busy),
    .port_start(port_start),
    .grant_valid(grant_valid),
    .grant_deferred(grant_deferred),
    .grant_write(grant_write),
    .grant_fallback(grant_fallback),
    .grant_bank(grant_bank),
    .grant_line(grant_line),
    .grant_slot(grant_slot),
    .grant_queue(grant_queue),
    .defer_valid(defer_valid),
    .defer_port(defer_port),
    .defer_wait(defer_wait),
    .defer_busy(defer_busy),
    .demand_valid(demand_valid),
    .demand_port(demand_port)
  );

  // queue manager, fed by the taken ports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_cell_id[i] = {port_bank[i], port_slot[i]};
      port_reserve[i] = cell_sop[i] && !cell_eop[i];
      port_release[i] = !cell_sop[i] && cell_eop[i];
    end
  end

  pbuf_queue_manager #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .enqueue_take(cell_take & ~port_drop),
    .enqueue_waiting(cell_head_valid),
    .enqueue_queue(cell_queue),
    .enqueue_select(cell_select),
    .enqueue_cell(port_cell_id),
    .enqueue_beats_m1(cell_beats_m1),
    .enqueue_eop(cell_eop),
    .enqueue_deferred(port_defer),
    .enqueue_reserve(port_reserve),
    .enqueue_release(port_release),
    .enqueue_entry(alloc_entry),
    .dequeue_take(dq_take & ~port_empty),
    .dequeue_rank(dq_rank),
    .dequeue_queue(dq_queue),
    .dequeue_select(dq_select),
    .lookup_valid(lookup_valid),
    .lookup_cell(lookup_cell),
    .lookup_hit(lookup_hit),
    .lookup_entry(lookup_entry),
    .threshold(threshold),
    .drain_valid(drain_fire),
    .drain_queue(drain_queue),
    .drain_entry(drain_entry),
    .move_start(move_start),
    .move_active(move_active),
    .move_source(move_source),
    .relink_request(relink_request),
    .relink_target(move_target),
    .relink_deferred(!move_local),
    .relink_entry(move_entry),
    .dequeue_cell_valid(dequeue_valid),
    .dequeue_cell(dequeue_cell),
    .queue_requested(queue_requested),
    .relink_taken(relink_taken),
    .relink_queue(relink_queue),
    .patch_empty(patch_empty),
    .link_in_flight(link_in_flight),
    .held_banks(held_banks),
    .count(count),
    .holding(holding),
    .below_threshold(below_threshold),
    .head(head),
    .head_beats_m1(head_beats_m1),
    .head_eop(head_eop),
    .head_deferred(head_deferred),
    .head_entry(head_entry),
    .head_load(head_load),
    .link_reading(link_reading),
    .link_returning(link_returning),
    .link_return_second(link_return_second),
    .link_return_macro(link_return_macro),
    .deep(deep),
    .next_macro(next_macro),
    .port_link_write(port_link_write),
    .port_link_macro(port_link_macro),
    .foreign(foreign),
    .head_banks(head_banks)
  );

  // Bank table. A move start takes its target slot through the first
  // allocation port, which no grant uses in an idle cycle, and a dequeue of
  // a moving cell leaves its slot to the move's end.
  always_comb begin
    alloc_valid = grant_valid;
    alloc_bank = grant_bank;
    alloc_line = grant_line;
    alloc_slot = grant_slot;
    alloc_port = {grant_queue[1][1:0], grant_queue[0][1:0]};
    if (move_start) begin
      alloc_valid[0] = 1'b1;
      alloc_bank[0] = move_target[9:6];
      alloc_line[0] = 16'd1 << move_target[9:6];
      alloc_slot[0] = move_target[5:0];
      alloc_port[0] = move_port;
    end
    for (int r = 0; r < 2; r++) begin
      release_valid[r] = dequeue_valid[r] && !(move_active && (dequeue_cell[r] == move_source));
      release_cell[r] = dequeue_cell[r];
    end
    if (COMPACTION && !(|dq_head_valid)) begin
      release_valid = move_release_valid;
      release_cell = move_release_cell;
    end
  end

  pbuf_bank_table u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(alloc_valid),
    .alloc_bank(alloc_bank),
    .alloc_line(alloc_line),
    .alloc_slot(alloc_slot),
    .alloc_port(alloc_port),
    .write_take(cell_take & port_write),
    .write_line(port_line),
    .write_busy(port_busy),
    .write_start(port_start),
    .write_beats_m1(cell_beats_m1),
    .read_take(dq_take & port_read),
    .read_line(dq_port_line),
    .read_busy(dq_port_bank_busy),
    .read_start(dq_port_bank_start),
    .read_beats_m1(port_beats_m1),
    .drain_valid(drain_fire),
    .drain_bank(drain_cell[9:6]),
    .drain_busy(outer_partition(drain_cell[9:8]) ? 5'd7 : 5'd6),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .bind_valid(bind_valid),
    .bind_bank(wake_bank),
    .bind_port(bind_port),
    .awake(awake),
    .move_valid(move_start),
    .move_local(move_local),
    .move_source_bank(move_source[9:6]),
    .move_target_bank(move_target[9:6]),
    .busy(busy),
    .pending_fits(pending_fits),
    .last_rows_m1(last_rows_m1),
    .read_fits(read_fits),
    .drain_fits(drain_fits),
    .first_free(first_free),
    .has_free(has_free),
    .granted_last(granted_last),
    .empty(empty),
    .binding(binding),
    .bank_cells(bank_cells),
    .slot_free(slot_free),
    .free_cells(free_cells)
  );

  // deferral buffer
  pbuf_deferral_buffer u_deferral (
    .clk(clk),
    .rst_n(rst_n),
    .defer_valid(defer_valid),
    .defer_cell(grant_deferred[1] ? {grant_bank[1], grant_slot[1]} : {grant_bank[0], grant_slot[0]}),
    .defer_queue(grant_deferred[1] ? grant_queue[1] : grant_queue[0]),
    .defer_port(defer_port),
    .defer_wait(defer_wait),
    .defer_busy(defer_busy),
    .alloc_ready(alloc_ready),
    .alloc_entry(alloc_entry),
    .write_busy(defer_write_busy),
    .lane(lane),
    .move_start(move_start),
    .move_start_deferred(move_start && !move_local),
    .move_deferred(!move_local),
    .move_target(move_target),
    .move_side(move_source[9:8] == 2'd2),
    .move_entry(move_entry),
    .relink_valid(relink_taken),
    .relink_queue(relink_queue),
    .abandon_valid(abandon),
    .move_lane(move_lane),
    .busy(busy),
    .drain_fits(drain_fits),
    .awake(awake),
    .direct_valid(take_direct),
    .direct_entry(direct_entry),
    .direct_port(direct_port),
    .direct_beats_m1(direct_beats_m1),
    .direct_eop(direct_eop),
    .direct_possible(direct_possible),
    .read_banks(candidate_banks),
    .read_port_free(read_port_free),
    .entry_ready(entry_ready),
    .entry_cell(entry_cell),
    .drain_candidate_valid(drain_candidate_valid),
    .drain_candidate_line(drain_candidate_line),
    .drain_fire(drain_fire),
    .drain_cell(drain_cell),
    .drain_queue(drain_queue),
    .drain_entry(drain_entry),
    .lookup_cell(lookup_cell),
    .lookup_hit(lookup_hit),
    .lookup_entry(lookup_entry),
    .inject(inject),
    .drain_lane(drain_lane),
    .drain_lane_busy(drain_lane_busy),
    .deferred_banks(deferred_banks),
    .holds_cell(holds_cell)
  );

  // compaction
  if (COMPACTION) begin : g_compaction
    pbuf_compaction u_compaction (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_enable(cfg_compact_enable),
      .cfg_source_max(cfg_compact_source_max),
      .cfg_target_min(cfg_compact_target_min),
      .cfg_interval(cfg_compact_interval),
      .requests_waiting((|cell_head_valid) || (|dq_head_valid)),
      .decision_taken((|cell_take) || (|dq_take) || drain_fire || (|move_release_valid)),
      .drain_pending(drain_candidate_valid),
      .waking_valid(waking_valid),
      .link_in_flight(link_in_flight),
      .patch_empty(patch_empty),
      .awake(awake),
      .binding(binding),
      .occupancy(bank_cells),
      .free_map(slot_free),
      .first_free(first_free),
      .has_free(has_free),
      .granted_last(granted_last),
      .busy(busy),
      .pending_fits(pending_fits),
      .read_fits(read_fits),
      .held_banks(held_banks),
      .deferred_banks(deferred_banks),
      .defer_write_busy(defer_write_busy),
      .drain_lane_busy(drain_lane_busy),
      .defer_ready(alloc_ready),
      .defer_entry(alloc_entry),
      .dequeue_valid(dequeue_valid),
      .dequeue_cell(dequeue_cell),
      .relink_taken(relink_taken),
      .move_start(move_start),
      .move_local(move_local),
      .move_source(move_source),
      .move_target(move_target),
      .move_port(move_port),
      .move_entry(move_entry),
      .move_active(move_active),
      .relink_request(relink_request),
      .abandon(abandon),
      .abandon_source(abandon_source),
      .source_kept(source_kept),
      .event_moved(event_moved),
      .event_abandoned(event_abandoned)
    );

    // The relink frees the source slot, and an abandoned move its target
    // slot and a source slot that a dequeue has read. These wait for a cycle
    // in which no dequeue request waits, and so no dequeue can take the
    // release ports, which keeps the late dequeue off their select.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        move_release_valid <= '0;
      end else begin
        if (!(|dq_head_valid)) begin
          move_release_valid <= '0;
        end
        if (relink_taken || abandon) begin
          move_release_valid[0] <= 1'b1;
        end
        if (abandon && abandon_source) begin
          move_release_valid[1] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (relink_taken) begin
        move_release_cell[0] <= move_source;
      end
      if (abandon) begin
        move_release_cell[0] <= move_target;
        move_release_cell[1] <= move_source;
      end
    end

    // The banks of a move start, and the source bank at the relink, void the
    // candidates formed from them. The target bank counts as granted at the
    // move start also for a move through the deferral buffer, because the
    // target slot is still the bank's registered first free slot then.
    always_comb begin
      move_line = '0;
      if (move_start || relink_taken) begin
        move_line[move_source[9:6]] = 1'b1;
      end
      if (move_start) begin
        move_line[move_target[9:6]] = 1'b1;
      end
    end

    // queues with a request that can be taken now
    always_comb begin
      queue_requested = '0;
      for (int k = 0; k < 4; k++) begin
        if (cell_head_valid[k]) begin
          queue_requested = queue_requested | cell_select[k];
        end
        if (dq_head_valid[k]) begin
          queue_requested = queue_requested | dq_select[k];
        end
      end
    end

    assign status_moving = move_active;
  end else begin : g_no_compaction
    logic unused_move;

    assign move_start = 1'b0;
    assign move_local = 1'b0;
    assign move_source = '0;
    assign move_target = '0;
    assign move_port = '0;
    assign move_entry = '0;
    assign move_active = 1'b0;
    assign relink_request = 1'b0;
    assign abandon = 1'b0;
    assign abandon_source = 1'b0;
    assign source_kept = '0;
    assign move_release_valid = '0;
    assign move_release_cell = '0;
    assign move_line = '0;
    assign queue_requested = '0;
    assign status_moving = 1'b0;
    assign event_moved = 1'b0;
    assign event_abandoned = 1'b0;
    assign unused_move = ^{move_lane, abandon_source, cfg_compact_enable, cfg_compact_source_max, cfg_compact_target_min,
                           cfg_compact_interval, relink_taken, relink_queue, patch_empty, link_in_flight, held_banks,
                           deferred_banks, drain_lane_busy, bank_cells, slot_free};
  end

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
  // output registers sit near the partitions. The pairing rules leave at
  // most one write, one read and one drain command on each down bus.
  always_comb begin
    dn_next = '0;

    for (int i = 0; i < 4; i++) begin
      if (cell_take[i]) begin
        dn_next[i].grant_valid = 1'b1;
        dn_next[i].grant_drop = port_drop[i];
        dn_next[i].grant_wait = port_send_wait[i];
      end
    end

    for (int j = 0; j < 4; j++) begin
      if (dq_take[j]) begin
        dn_next[j].dq_token = 1'b1;
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (cell_take[i] && port_write[i] && port_partition[i][k]) begin
          dn_next[k].wr_valid = 1'b1;
          dn_next[k].wr_bank = dn_next[k].wr_bank | port_bank[i][1:0];
          dn_next[k].wr_slot = dn_next[k].wr_slot | port_slot[i];
          dn_next[k].wr_src = dn_next[k].wr_src | port_source[i];
          dn_next[k].wr_beats_m1 = dn_next[k].wr_beats_m1 | cell_beats_m1[i];
          dn_next[k].wr_wait = dn_next[k].wr_wait | port_bank_wait[i];
        end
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

    // A move reads its source onto a lane that no port uses in that
    // position, and a local move writes its target from the drain lane
    // register two cycles after the command. No other command is sent in
    // the cycle of a move start.
    if (move_start) begin
      dn_next[move_source[9:8]].rd_op = ROP_MOVE;
      dn_next[move_source[9:8]].rd_wait = 3'd0;
      dn_next[move_source[9:8]].rd_bank = move_source[7:6];
      dn_next[move_source[9:8]].rd_slot = move_source[5:0];
      dn_next[move_source[9:8]].rd_dst = outer_partition(move_source[9:8]) ? RDST_OUTER : RDST_INNER3;
      dn_next[move_source[9:8]].rd_beats_m1 = 2'd3;
      dn_next[move_source[9:8]].rd_eop = 1'b0;
      if (move_local) begin
        dn_next[move_source[9:8]].wr_valid = 1'b1;
        dn_next[move_source[9:8]].wr_bank = move_target[7:6];
        dn_next[move_source[9:8]].wr_slot = move_target[5:0];
        dn_next[move_source[9:8]].wr_src = WSRC_MOVE;
        dn_next[move_source[9:8]].wr_beats_m1 = 2'd3;
        dn_next[move_source[9:8]].wr_wait = 4'd2;
      end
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
      event_cell_written <= cell_take & ~port_drop;
      event_cell_read <= dq_take & ~port_empty;
      event_packet_dropped <= cell_take & port_dropped_packet;
      event_empty_response <= dq_take & port_empty;
      event_wake <= wake_fire;
      event_deferred <= defer_valid;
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

  // Pending register rule: the bank's last booked operation presents row 0
  // by the new command's cycle at the partition.
  function automatic logic [4:0] pending_limit(input logic [3:0] bank, input logic [1:0] rows_m1);
    return (outer_partition(bank[3:2]) ? 5'd4 : 5'd3) + 5'(rows_m1);
  endfunction

  logic [15:0] write_banks;
  logic [15:0] read_banks;

  always_comb begin
    write_banks = '0;
    read_banks = '0;
    for (int r = 0; r < 2; r++) begin
      if (grant_valid[r]) begin
        write_banks = write_banks | grant_line[r];
      end
      if (read_valid[r]) begin
        read_banks = read_banks | read_line[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int r = 0; r < 2; r++) begin
        if (grant_write[r]) begin
          assert (busy[grant_bank[r]] <= pending_limit(grant_bank[r], last_rows_m1[grant_bank[r]]))
            else $error("write into bank %0d before its last operation has presented its first row", grant_bank[r]);
        end
        if (read_valid[r]) begin
          assert (busy[dequeue_cell[r][9:6]] <= pending_limit(dequeue_cell[r][9:6], last_rows_m1[dequeue_cell[r][9:6]]))
            else $error("read of bank %0d before its last operation has presented its first row", dequeue_cell[r][9:6]);
        end
        if (grant_write[r] || grant_deferred[r]) begin
          assert (empty[grant_bank[r]] || binding[grant_bank[r]][grant_queue[r][1:0]] || grant_fallback[r])
            else $error("bank %0d takes a cell of port %0d outside the fallback rule", grant_bank[r], grant_queue[r][1:0]);
        end
      end

      // two dequeues of a cycle
      if ((|dq_rank[0]) && (|dq_rank[1])) begin
        assert (!(|(dq_rank[0] & dq_rank[1])))
          else $error("two dequeues of egress port %0b", dq_rank[0]);
        if (&dequeue_valid) begin
          assert (dequeue_queue[0] != dequeue_queue[1])
            else $error("two dequeues of queue %0d", dequeue_queue[0]);
        end
        if (&read_valid) begin
          assert (dequeue_cell[0][9:8] != dequeue_cell[1][9:8])
            else $error("two reads on the down bus of partition %0d", dequeue_cell[0][9:8]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        assert (!(dq_take[k] && port_empty[k] && (|(dq_take & port_read & read_in_partition(k)))))
          else $error("empty response and read on the down bus of partition %0d", k);
      end
      assert ($countones(dq_take & port_direct) <= 1)
        else $error("two direct reads in one cycle");

      // two grants of a cycle
      if ((|cell_rank[0]) && (|cell_rank[1])) begin
        assert (!(|(cell_rank[0] & cell_rank[1])))
          else $error("two grants of ingress port %0b", cell_rank[0]);
        assert (cell_queue_of(cell_rank[0]) != cell_queue_of(cell_rank[1]))
          else $error("two grants for queue %0d", cell_queue_of(cell_rank[0]));
      end
      if (&grant_valid) begin
        assert (grant_bank[0] != grant_bank[1])
          else $error("two grants into bank %0d", grant_bank[0]);
        assert (!(&grant_deferred))
          else $error("two grants through the deferral write port");
      end
      if (&grant_write) begin
        assert (grant_bank[0][3:2] != grant_bank[1][3:2])
          else $error("two writes on the down bus of partition %0d", grant_bank[0][3:2]);
      end

      // compaction
      if (COMPACTION && move_start) begin
        assert (!(|cell_take) && !(|dq_take) && !drain_fire && !take_direct)
          else $error("move start in a cycle with another decision");
        assert (!(|move_release_valid))
          else $error("move start with a slot of the last move still to be freed");
      end
      if (COMPACTION && (relink_taken || abandon)) begin
        assert (!(|move_release_valid) || !(|dq_head_valid))
          else $error("move ends with a slot of the last move still to be freed");
      end
      for (int r = 0; r < 2; r++) begin
        if (COMPACTION && move_active && release_valid[r]) begin
          assert (dequeue_cell[r] != move_source)
            else $error("moving cell %0d freed before its relink", move_source);
        end
        if (COMPACTION && move_active && dequeue_valid[r]) begin
          assert (dequeue_cell[r] != move_target)
            else $error("dequeue of cell %0d before its move is relinked", move_target);
        end
        if (COMPACTION && move_active && grant_valid[r]) begin
          assert ({grant_bank[r], grant_slot[r]} != move_target)
            else $error("grant into the target slot %0d of a move", move_target);
        end
      end

      // the kinds side by side
      assert (!(|(write_banks & read_banks)))
        else $error("a grant and a dequeue share bank lines %h", write_banks & read_banks);
      if (drain_fire) begin
        assert (!write_banks[drain_cell[9:6]] && !read_banks[drain_cell[9:6]])
          else $error("the drain shares bank %0d with another decision", drain_cell[9:6]);
        assert (!take_direct)
          else $error("drain and direct read share the deferral read port");
      end

      for (int k = 0; k < 4; k++) begin
        assert (!cell_overflow[k])
          else $error("cell request of port %0d lost", k);
        assert (!dq_overflow[k])
          else $error("dequeue request of port %0d lost", k);
      end
    end
  end

  function automatic logic [3:0] read_in_partition(input int k);
    logic [3:0] ports;
    for (int j = 0; j < 4; j++) begin
      ports[j] = (port_cell[j][9:8] == 2'(k));
    end
    return ports;
  endfunction

  function automatic logic [5:0] cell_queue_of(input logic [3:0] ports);
    logic [5:0] queue;
    queue = '0;
    for (int i = 0; i < 4; i++) begin
      if (ports[i]) begin
        queue = queue | cell_queue[i];
      end
    end
    return queue;
  endfunction

endmodule
