// Ingress write placement, two cell grants a cycle, in two stages
// In the cycle before the decision each port gets a candidate bank and slot
// from registered state for its oldest cell, and another for the cell behind
// it in case the oldest is granted now, so a port can be granted in
// consecutive cycles. Banks bound to the cell's egress port without a head of
// that port come first, then empty ones, then bound ones with heads, else the
// waking bank through the deferral buffer or, when no bank is asleep or waking
// and the port has no bank with room or has found none three times in a row,
// any awake bank. In b0 the bank that compaction empties comes after all of
// these but the deferral and the fallback. Each candidate carries the wait from its decision to its
// send, and in the decision cycle up to two ports whose candidates are still
// good are taken, urgent ones first, the second only when it pairs with the
// first.
module pbuf_write_allocator #(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] request_valid,
  input  logic [3:0][5:0] request_queue,
  input  logic [3:0][NUM_QUEUES-1:0] request_select,
  input  logic [3:0][1:0] request_beats_m1,
  input  logic [3:0] request_eop,
  input  logic [3:0] request_sop,
  input  logic [3:0] second_valid,
  input  logic [3:0][5:0] second_queue,
  input  logic [3:0][NUM_QUEUES-1:0] second_select,
  input  logic [3:0] second_sop,

  input  logic [NUM_QUEUES-1:0] below_threshold,
  input  logic [3:0][NUM_QUEUES-1:0] foreign,
  input  logic [3:0][15:0] head_banks,
  input  logic [3:0] port_link_write,
  input  logic [3:0][1:0] port_link_macro,

  input  logic [15:0][4:0] busy,
  input  logic [15:0] pending_fits,
  input  logic [15:0][5:0] first_free,
  input  logic [15:0] has_free,
  input  logic [15:0] granted_last,
  input  logic [15:0] empty,
  input  logic [15:0][3:0] binding,
  input  logic [15:0] awake,
  input  logic waking_valid,
  input  logic [3:0] waking_bank,
  input  logic any_asleep,
  input  logic [15:0] source_kept,
  input  logic [15:0] exclude,
  input  logic [15:0] blocked,
  input  logic [3:0][3:0] read_bank,
  input  logic [3:0] read_bank_valid,

  input  logic defer_ready,
  input  logic [3:0] defer_write_busy,

  output logic [3:0] take,
  output logic [1:0][3:0] take_rank,
  output logic [3:0] waiting,

  output logic [3:0] port_drop,
  output logic [3:0] port_write,
  output logic [3:0] port_defer,
  output logic [3:0] port_dropped_packet,
  output logic [3:0][3:0] port_partition,
  output logic [3:0][3:0] port_bank,
  output logic [3:0][5:0] port_slot,
  output logic [3:0][2:0] port_source,
  output logic [3:0][3:0] port_bank_wait,
  output logic [3:0][2:0] port_send_wait,
  output logic [3:0][15:0] port_line,
  output logic [3:0][4:0] port_busy,
  output logic [3:0][4:0] port_start,

  output logic [1:0] grant_valid,
  output logic [1:0] grant_deferred,
  output logic [1:0] grant_write,
  output logic [1:0] grant_fallback,
  output logic [1:0][3:0] grant_bank,
  output logic [1:0][15:0] grant_line,
  output logic [1:0][5:0] grant_slot,
  output logic [1:0][5:0] grant_queue,

  output logic defer_valid,
  output logic [1:0] defer_port,
  output logic [2:0] defer_wait,
  output logic [3:0] defer_busy,

  output logic demand_valid,
  output logic [1:0] demand_port
);

  import pbuf_pkg::*;

  // A grant made further ahead of its lane keeps its bank idle until the
  // delayed write, which costs the reads more than it saves.
  localparam int LANE_AHEAD = 3;

  // A cell ready to go whose search has found no bank of its port this many
  // times in a row, and fails again, counts as finding no bank. It asks for a
  // wake, or with every bank awake it may take any bank that fits.
  localparam int SEARCH_PATIENCE = 2;

  function automatic logic outer_partition(input int k);
    return (k == 0) || (k == 3);
  endfunction

  function automatic int hop_count(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // lane code of port x as seen from partition k
  function automatic logic [2:0] lane_code(input int k, input int x);
    if (x == k) begin
      return WSRC_OWN;
    end
    if (((k == 1) && (x == 0)) || ((k == 2) && (x == 3))) begin
      return WSRC_OUTER;
    end
    return 3'(int'(WSRC_INNER1) + hop_count(k, x) - 1);
  endfunction

  logic [3:0][3:0] lane_busy;
  logic [3:0][3:0] lane_wait;
  logic [3:0] dropping;
  logic [3:0] last_line;
  logic any_granted;

  // candidates for the next cycle, option 0 for the oldest cell and 1 for
  // the second
  logic [1:0][3:0][5:0] option_queue;
  logic [1:0][3:0][3:0] option_lane_wait;
  logic [1:0][3:0][15:0] option_avoid;
  logic [1:0][3:0] option_held;
  logic [3:0][15:0] oldest_line;
  logic [3:0][15:0][4:0] bank_excess;
  logic [1:0][3:0][15:0] next_line;
  logic [1:0][3:0][3:0] next_bank;
  logic [1:0][3:0][5:0] next_slot;
  logic [1:0][3:0][2:0] next_source;
  logic [1:0][3:0][2:0] next_send_wait;
  logic [1:0][3:0] lane_ahead;
  logic [1:0][3:0] next_place;
  logic [1:0][3:0] next_defer;
  logic [1:0][3:0] next_fallback;
  logic [3:0] port_needs_wake;
  logic [3:0] search_missed;
  logic [3:0][1:0] search_misses;
  logic [3:0] second_place;

  // candidates in use
  logic [3:0] candidate_held;
  logic [3:0] candidate_defer;
  logic [3:0] candidate_fallback;
  logic [3:0][15:0] candidate_line;
  logic [3:0][3:0] candidate_bank;
  logic [3:0][5:0] candidate_slot;
  logic [3:0][2:0] candidate_source;
  logic [3:0][3:0] candidate_bank_wait;
  logic [3:0][2:0] candidate_send_wait;
  logic [3:0][3:0] candidate_defer_limit;
  logic [3:0][3:0] candidate_defer_busy;
  logic [3:0][3:0] candidate_lane_busy;
  logic [3:0][4:0] candidate_busy;
  logic [3:0][4:0] candidate_start;
  logic [3:0] drop_held;
  logic [3:0][2:0] drop_send_wait;
  logic [3:0][3:0] drop_lane_busy;
  logic [3:0][3:0] candidate_partition;
  logic [3:0][3:0] pairs;

  logic [3:0] case_drop;
  logic [3:0] case_place;
  logic [3:0] port_ok;
  logic [3:0] urgent;
  logic [3:0][15:0] others;

  // candidate banks that a grant in this cycle may write
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      others[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if ((j != i) && candidate_held[j]) begin
          others[i] = others[i] | candidate_line[j];
        end
      end
    end
  end

  // Candidate stage. Busy counters of banks that no decision touches in this
  // cycle fall by one, so a use at offset L next cycle fits when busy <= L + 1.
  // The send waits for the own lane, so a port can be granted up to
  // LANE_AHEAD cycles before its lane is free. A bank fits when it is free by
  // the delayed write and its last operation presents its first row by the
  // time the new command reaches the partition. When no bank is free
  // by then, a bound or empty bank that is free a few cycles later is taken
  // and delays the send. Banks that the dequeue, the drain, a sleep or
  // another port's candidate is likely to take are left out, and the
  // decision stage checks again.
  // Each port gets two candidates side by side: option 0 for its oldest cell
  // in case the port is not granted now, and option 1 for its second cell in
  // case it is. Option 1 takes the lane after the oldest cell's booking and
  // stays off the oldest cell's bank, so a port can be granted again in the
  // next cycle.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest_line[i] = case_drop[i] ? 16'd0 : candidate_line[i];
      option_queue[0][i] = request_queue[i];
      option_queue[1][i] = second_queue[i];
      option_lane_wait[0][i] = lane_wait[i];
      option_lane_wait[1][i] = case_drop[i] ? lane_wait_of(i, drop_lane_busy[i]) : lane_wait_of(i, candidate_lane_busy[i]);
      option_avoid[0][i] = others[i];
      option_avoid[1][i] = others[i] | oldest_line[i];
    end
  end

  // Cycles by which each bank's counter exceeds the offset of a write of
  // port i without wait. The bank fits a send wait at least this large, so
  // the late send wait meets a compare and no adder.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 16; b++) begin
        logic [4:0] offset;
        offset = 5'(4 + (outer_partition(i) ? 1 : 0) + hop_count(i, b / 4));
        bank_excess[i][b] = (busy[b] > offset) ? busy[b] - offset : 5'd0;
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int i = 0; i < 4; i++) begin
        logic [1:0] p;
        logic [3:0] send_wait;
        logic [15:0] avoid;
        logic [15:0] base;
        logic [15:0] static_candidate;
        logic [15:0] prefer_first;
        logic [15:0] prefer_second;
        logic [15:0] prefer_third;
        logic [15:0] later;
        logic [15:0] kept;
        logic [15:0] kept_later;
        logic [15:0] pick;
        logic [15:0][3:0] later_send_wait;
        logic [3:0] pick_send_wait;
        logic pick_later;
        logic [3:0] pick_partition;
        logic defer_target;
        logic found;
        logic fallback_allowed;
        logic patience_out;
        logic [15:0] waking_line;

        p = option_queue[o][i][1:0];
        send_wait = option_lane_wait[o][i];
        avoid = option_avoid[o][i];
        lane_ahead[o][i] = (send_wait <= 4'(LANE_AHEAD));
        for (int b = 0; b < 16; b++) begin
          base[b] = awake[b] && has_free[b] && (bank_excess[i][b] <= 5'(send_wait)) && pending_fits[b] && !granted_last[b] && !exclude[b] && !avoid[b];
          static_candidate[b] = awake[b] && has_free[b] && (binding[b][p] || ((binding[b] == 4'd0) && empty[b]));
          kept[b] = COMPACTION && source_kept[b];
          prefer_first[b] = base[b] && binding[b][p] && !head_banks[p][b] && !kept[b];
          prefer_second[b] = base[b] && (binding[b] == 4'd0) && empty[b] && !kept[b];
          prefer_third[b] = base[b] && binding[b][p] && head_banks[p][b] && !kept[b];
          later[b] = static_candidate[b] && pending_fits[b] && !granted_last[b] && !exclude[b] && !avoid[b] && !kept[b];
          kept_later[b] = static_candidate[b] && pending_fits[b] && !granted_last[b] && !exclude[b] && !avoid[b] && kept[b];
        end

        // A bank that is not free by the lane's own wait delays the send. The
        // wait is worked out for every bank before the pick.
        for (int b = 0; b < 16; b++) begin
          logic [4:0] offset;
          logic [3:0] bank_wait;
          offset = 5'(4 + (outer_partition(i) ? 1 : 0) + hop_count(i, b / 4));
          bank_wait = (busy[b] > offset) ? 4'(busy[b] - offset) : 4'd0;
          later_send_wait[b] = (bank_wait > send_wait) ? bank_wait : send_wait;
        end

        waking_line = 16'd1 << waking_bank;
        defer_target = waking_valid
                    && (binding[waking_bank][p] || (binding[waking_bank] == 4'd0))
                    && has_free[waking_bank]
                    && !granted_last[waking_bank]
                    && !(|(waking_line & avoid));

        found = (|prefer_first) || (|prefer_second) || (|prefer_third) || (|later) || (|kept_later);
        patience_out = (o == 0) && (search_misses[i] == 2'(SEARCH_PATIENCE));
        fallback_allowed = !any_asleep && !waking_valid && (!(|static_candidate) || patience_out);

        // the first bank of each class, found side by side
        if (|prefer_first) begin
          pick = first_line_from(prefer_first, p);
        end else if (|prefer_second) begin
          pick = first_line_from(prefer_second, p);
        end else if (|prefer_third) begin
          pick = first_line_from(prefer_third, p);
        end else if (|later) begin
          pick = first_line_from(later, p);
        end else if (|kept_later) begin
          pick = kept_later;
        end else if (defer_target) begin
          pick = waking_line;
        end else if (fallback_allowed) begin
          pick = first_line_from(base, p);
        end else begin
          pick = '0;
        end

        pick_later = !((|prefer_first) || (|prefer_second) || (|prefer_third)) && ((|later) || (|kept_later));
        next_line[o][i] = pick;
        next_bank[o][i] = '0;
        next_slot[o][i] = '0;
        pick_send_wait = '0;
        for (int b = 0; b < 16; b++) begin
          if (pick[b]) begin
            next_bank[o][i] = next_bank[o][i] | 4'(b);
            next_slot[o][i] = next_slot[o][i] | first_free[b];
            pick_send_wait = pick_send_wait | later_send_wait[b];
          end
        end
        if (pick_later) begin
          send_wait = pick_send_wait;
        end

        next_source[o][i] = '0;
        for (int k = 0; k < 4; k++) begin
          pick_partition[k] = |pick[k*4 +: 4];
          if (pick_partition[k]) begin
            next_source[o][i] = next_source[o][i] | lane_code(k, i);
          end
        end
        next_send_wait[o][i] = 3'(send_wait);

        next_place[o][i] = found;
        next_defer[o][i] = !found && defer_target;
        next_fallback[o][i] = !found && !defer_target && fallback_allowed && (|base);

        if (o == 0) begin
          search_missed[i] = request_valid[i] && case_place[i] && lane_ahead[0][i] && !found;
          port_needs_wake[i] = request_valid[i]
                            && case_place[i]
                            && (!(|static_candidate) || (search_missed[i] && patience_out))
                            && !defer_target
                            && any_asleep
                            && !waking_valid;
        end
      end
    end
  end

  // A candidate serves the oldest cell of its port while that cell is not
  // taken. A cell that waits for its queue's reservation holds no candidate,
  // because its bank would otherwise be kept from the port that owns the
  // queue, and both would wait with no demand wake to free them. The option
  // is chosen by the late grant at the register inputs.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      option_held[0][i] = request_valid[i] && case_place[i] && lane_ahead[0][i] && (next_place[0][i] || next_defer[0][i] || next_fallback[0][i]);
      option_held[1][i] = second_valid[i] && second_place[i] && lane_ahead[1][i] && (next_place[1][i] || next_defer[1][i] || next_fallback[1][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_held <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        candidate_held[i] <= take[i] ? option_held[1][i] : option_held[0][i];
      end
    end
  end

  // A drop books its lane for one beat under the same wait rule, so it
  // keeps its place among the sends of the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_held <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        drop_held[i] <= take[i] ? (second_valid[i] && lane_ahead[1][i]) : (request_valid[i] && lane_ahead[0][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      drop_send_wait[i] <= take[i] ? 3'(option_lane_wait[1][i]) : 3'(option_lane_wait[0][i]);
    end
  end

  // The select is written out as gates to keep it behind the candidates.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      candidate_defer[i] <= (take[i] && next_defer[1][i]) || (!take[i] && next_defer[0][i]);
      candidate_fallback[i] <= (take[i] && next_fallback[1][i]) || (!take[i] && next_fallback[0][i]);
      candidate_line[i] <= ({16{take[i]}} & next_line[1][i]) | ({16{!take[i]}} & next_line[0][i]);
      candidate_bank[i] <= ({4{take[i]}} & next_bank[1][i]) | ({4{!take[i]}} & next_bank[0][i]);
      candidate_slot[i] <= ({6{take[i]}} & next_slot[1][i]) | ({6{!take[i]}} & next_slot[0][i]);
      candidate_source[i] <= ({3{take[i]}} & next_source[1][i]) | ({3{!take[i]}} & next_source[0][i]);
      candidate_send_wait[i] <= ({3{take[i]}} & next_send_wait[1][i]) | ({3{!take[i]}} & next_send_wait[0][i]);
    end
  end

  // queue checks of each port's oldest cell, from registered flags
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic mapped;
      logic held_elsewhere;
      logic admit;
      mapped = |request_select[i];
      held_elsewhere = |(request_select[i] & foreign[i]);
      admit = |(request_select[i] & below_threshold);
      if (request_sop[i]) begin
        case_drop[i] = !mapped || (!held_elsewhere && !admit);
        case_place[i] = mapped && !held_elsewhere && admit;
      end else begin
        case_drop[i] = dropping[i];
        case_place[i] = !dropping[i];
      end
      if (second_sop[i]) begin
        second_place[i] = (|(second_select[i] & below_threshold)) && !(|(second_select[i] & foreign[i]));
      end else begin
        second_place[i] = !(case_drop[i] && !request_eop[i]);
      end
    end
  end

  // Counter values that follow from the send wait and the cell's beats.
  // They are formed here from the registered wait, which is at most four for
  // a held candidate (three for the lane, four for a later bank), so it fits
  // in its three bits.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] send_wait;
      send_wait = {1'b0, candidate_send_wait[i]};
      candidate_bank_wait[i] = '0;
      candidate_busy[i] = '0;
      candidate_start[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (|candidate_line[i][k*4 +: 4]) begin
          candidate_start[i] = candidate_start[i] | (5'(3 + (outer_partition(i) ? 1 : 0) + hop_count(i, k)) + 5'(send_wait));
          candidate_bank_wait[i] = candidate_bank_wait[i] | (4'(1 + (outer_partition(i) ? 1 : 0) + hop_count(i, k) - (outer_partition(k) ? 1 : 0)) + send_wait);
          candidate_busy[i] = candidate_busy[i] | (5'(3 + (outer_partition(i) ? 1 : 0) + hop_count(i, k)) + 5'(send_wait) + 5'(request_beats_m1[i]));
        end
      end
      candidate_defer_limit[i] = (outer_partition(i) ? 4'd5 : 4'd3) + send_wait;
      candidate_defer_busy[i] = (outer_partition(i) ? 4'd8 : 4'd6) + send_wait;
      candidate_lane_busy[i] = (outer_partition(i) ? 4'd4 : 4'd3) + send_wait + 4'(request_beats_m1[i]);
      drop_lane_busy[i] = (outer_partition(i) ? 4'd4 : 4'd3) + {1'b0, drop_send_wait[i]};
      for (int k = 0; k < 4; k++) begin
        candidate_partition[i][k] = |candidate_line[i][k*4 +: 4];
      end
    end
  end

  // Decision stage. The candidate's bank must be free of this cycle's
  // dequeues, drain and sleep and untouched by the last cycle's decisions.
  // The lane fits by construction, since a held candidate's port was not
  // granted in the cycle before.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic defer_fits;
      logic bank_free;
      defer_fits = defer_ready && (defer_write_busy <= candidate_defer_limit[i]);
      bank_free = candidate_held[i] && !(|(candidate_line[i] & blocked));
      for (int j = 0; j < 4; j++) begin
        if (read_bank_valid[j] && (read_bank[j] == candidate_bank[i])) begin
          bank_free = 1'b0;
        end
      end
      urgent[i] = case_drop[i] ? (drop_send_wait[i] == 3'd0) : (candidate_send_wait[i] == 3'd0);
      port_ok[i] = request_valid[i]
                && ((case_drop[i] && drop_held[i]) || (case_place[i] && bank_free && (!candidate_defer[i] || defer_fits)));
    end
  end

  // Two grants pair when their queues differ and, for two placed cells,
  // their banks, their down bus write commands, the deferral write port and
  // their link writes do not meet. A dropped cell uses only its port and
  // its queue. All of this is known from registered state.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        logic both_placed;
        logic bank_meet;
        logic bus_meet;
        logic defer_meet;
        logic link_meet;
        both_placed = !case_drop[a] && !case_drop[b];
        bank_meet = |(candidate_line[a] & candidate_line[b]);
        bus_meet = (|(candidate_partition[a] & candidate_partition[b])) && !candidate_defer[a] && !candidate_defer[b];
        defer_meet = candidate_defer[a] && candidate_defer[b];
        link_meet = port_link_write[a] && port_link_write[b] && (port_link_macro[a] == port_link_macro[b]);
        pairs[a][b] = (a != b)
                   && (request_queue[a] != request_queue[b])
                   && !(both_placed && (bank_meet || bus_meet || defer_meet || link_meet));
      end
    end
  end

  // A port whose lane is free now is urgent, because the lane idles for
  // every cycle that its grant waits. Urgent ports go first, and each group
  // in round robin from the port after the last one granted. The order is
  // kept as a mask of the ports ahead of each port, so a pick is two gates
  // deep. The second grant is the next port in the same order that pairs
  // with the first, found for every possible first port side by side. The
  // picks are one-hot throughout to keep the grant shallow.
  always_comb begin
    logic [3:0][3:0] ahead;
    logic [3:0] first;
    logic [3:0] second;
    for (int b = 0; b < 4; b++) begin
      for (int x = 0; x < 4; x++) begin
        logic nearer;
        nearer = 1'b0;
        for (int l = 0; l < 4; l++) begin
          nearer = nearer || (last_line[l] && (((x - l + 3) % 4) < ((b - l + 3) % 4)));
        end
        ahead[b][x] = (urgent[x] && !urgent[b]) || ((urgent[x] == urgent[b]) && nearer);
      end
    end
    for (int b = 0; b < 4; b++) begin
      first[b] = port_ok[b] && !(|(port_ok & ahead[b]));
    end
    second = '0;
    for (int a = 0; a < 4; a++) begin
      logic [3:0] partners;
      partners = port_ok & pairs[a];
      for (int b = 0; b < 4; b++) begin
        if (first[a] && partners[b] && !(|(partners & ahead[b]))) begin
          second[b] = 1'b1;
        end
      end
    end
    take_rank[0] = first;
    take_rank[1] = second;
    take = first | second;
    any_granted = |port_ok;
  end

  // A cell request counts as waiting only once it has been before the
  // candidate stage: in its first cycle at the allocator no candidate can be
  // held for it yet, so that cycle is no wait for a taken resource. The
  // oldest cell of a port was before the candidate stage when it was the
  // oldest last cycle and not taken, or the second behind a cell taken last
  // cycle.
  logic [3:0] presented;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        presented[i] <= take[i] ? second_valid[i] : request_valid[i];
      end
    end
  end

  assign waiting = request_valid & ~take & presented;

  // per-port command fields for the down buses
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_drop[i] = case_drop[i];
      port_write[i] = !case_drop[i] && !candidate_defer[i];
      port_defer[i] = !case_drop[i] && candidate_defer[i];
      port_dropped_packet[i] = case_drop[i] && request_sop[i];
      port_partition[i] = candidate_partition[i];
      port_bank[i] = candidate_bank[i];
      port_slot[i] = candidate_slot[i];
      port_source[i] = candidate_source[i];
      port_bank_wait[i] = candidate_bank_wait[i];
      port_send_wait[i] = case_drop[i] ? drop_send_wait[i] : candidate_send_wait[i];
      port_line[i] = candidate_line[i];
      port_busy[i] = candidate_busy[i];
      port_start[i] = candidate_start[i];
    end
  end

  // grant fields by rank, one-hot over the ports
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      grant_valid[r] = 1'b0;
      grant_deferred[r] = 1'b0;
      grant_write[r] = 1'b0;
      grant_fallback[r] = 1'b0;
      grant_bank[r] = '0;
      grant_line[r] = '0;
      grant_slot[r] = '0;
      grant_queue[r] = '0;
      for (int i = 0; i < 4; i++) begin
        if (take_rank[r][i]) begin
          grant_queue[r] = grant_queue[r] | request_queue[i];
        end
        if (take_rank[r][i] && !case_drop[i]) begin
          grant_valid[r] = 1'b1;
          grant_deferred[r] = grant_deferred[r] | candidate_defer[i];
          grant_write[r] = grant_write[r] | !candidate_defer[i];
          grant_fallback[r] = grant_fallback[r] | candidate_fallback[i];
          grant_bank[r] = grant_bank[r] | candidate_bank[i];
          grant_line[r] = grant_line[r] | candidate_line[i];
          grant_slot[r] = grant_slot[r] | candidate_slot[i];
        end
      end
    end
  end

  // The deferral write, at most one a cycle, selected straight by the port.
  always_comb begin
    defer_valid = 1'b0;
    defer_port = '0;
    defer_wait = '0;
    defer_busy = '0;
    for (int i = 0; i < 4; i++) begin
      if (take[i] && port_defer[i]) begin
        defer_valid = 1'b1;
        defer_port = defer_port | 2'(i);
        defer_wait = defer_wait | candidate_send_wait[i];
        defer_busy = defer_busy | candidate_defer_busy[i];
      end
    end
  end

  // Wait of a send decided in the next cycle, from the lane's busy counter
  // then. It is registered beside the counter to start the candidate stage
  // early.
  function automatic logic [3:0] lane_wait_of(input int i, input logic [3:0] lane_next);
    logic [3:0] lane_offset;
    lane_offset = outer_partition(i) ? 4'd4 : 4'd3;
    return (lane_next > lane_offset) ? lane_next - lane_offset : 4'd0;
  endfunction

  // lane busy, drop state and round robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= '0;
      lane_wait <= '0;
      dropping <= '0;
      last_line <= 4'b1000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (take[i] && case_drop[i]) begin
          lane_busy[i] <= drop_lane_busy[i];
          lane_wait[i] <= lane_wait_of(i, drop_lane_busy[i] - 4'd1);
        end else if (take[i]) begin
          lane_busy[i] <= candidate_lane_busy[i];
          lane_wait[i] <= lane_wait_of(i, candidate_lane_busy[i] - 4'd1);
        end else if (lane_busy[i] != 4'd0) begin
          lane_busy[i] <= lane_busy[i] - 4'd1;
          lane_wait[i] <= lane_wait_of(i, (lane_busy[i] == 4'd1) ? 4'd0 : lane_busy[i] - 4'd2);
        end else begin
          lane_wait[i] <= 4'd0;
        end
        if (take[i]) begin
          dropping[i] <= case_drop[i] && !request_eop[i];
        end
      end
      if (any_granted) begin
        last_line <= (|take_rank[1]) ? take_rank[1] : take_rank[0];
      end
    end
  end

  // searches in a row that found no bank for a cell ready to go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_misses <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (take[i] || !search_missed[i]) begin
          search_misses[i] <= 2'd0;
        end else if (search_misses[i] != 2'(SEARCH_PATIENCE)) begin
          search_misses[i] <= search_misses[i] + 2'd1;
        end
      end
    end
  end

  // demand for a wake, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_valid <= 1'b0;
      demand_port <= 2'd0;
    end else begin
      demand_valid <= |port_needs_wake;
      demand_port <= 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (port_needs_wake[i]) begin
          demand_port <= request_queue[i][1:0];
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
      assert ($onehot(last_line))
        else $error("round robin pointer %b is not one-hot", last_line);
      for (int i = 0; i < 4; i++) begin
        if (take[i] && !case_drop[i]) begin
          assert ($onehot(candidate_line[i]))
            else $error("grant of port %0d without one candidate bank", i);
        end
      end
    end
  end

endmodule
