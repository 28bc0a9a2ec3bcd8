// Ingress write placement, one cell grant a cycle
// Each port's oldest cell request is checked for drop, queue reservation,
// write lane and a bank, and the first port in round robin that can go is
// granted. Banks are preferred bound to the cell's egress port without a head
// of that port, then empty, then bound with heads. A cell with no bank goes
// to the waking bank through the deferral buffer, or, with no bank asleep or
// waking, to any awake bank (fallback).
module pbuf_write_allocator #(
  parameter int NUM_QUEUES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] request_valid,
  input  logic [3:0][5:0] request_queue,
  input  logic [3:0][NUM_QUEUES-1:0] request_select,
  input  logic [3:0][1:0] request_beats_m1,
  input  logic [3:0] request_eop,
  input  logic [3:0] request_sop,

  input  logic [NUM_QUEUES-1:0] below_threshold,
  input  logic [NUM_QUEUES-1:0] reserved,
  input  logic [NUM_QUEUES-1:0][1:0] owner,
  input  logic [3:0][15:0] head_banks,

  input  logic [15:0][3:0] busy,
  input  logic [15:0][5:0] first_free,
  input  logic [15:0] has_free,
  input  logic [15:0] granted_last,
  input  logic [15:0] empty,
  input  logic [15:0][3:0] binding,
  input  logic [15:0] awake,
  input  logic waking_valid,
  input  logic [3:0] waking_bank,
  input  logic any_asleep,
  input  logic [15:0] exclude,

  input  logic defer_ready,
  input  logic [3:0] defer_write_busy,

  output logic grant_valid,
  output logic [1:0] grant_port,
  output logic grant_drop,
  output logic grant_deferred,
  output logic grant_write,
  output logic grant_fallback,
  output logic [3:0] grant_bank,
  output logic [15:0] grant_line,
  output logic [5:0] grant_slot,
  output logic [5:0] grant_queue,
  output logic [NUM_QUEUES-1:0] grant_select,
  output logic [1:0] grant_beats_m1,
  output logic grant_eop,
  output logic [2:0] grant_source,
  output logic [2:0] grant_wait,
  output logic [3:0] grant_busy,
  output logic packet_dropped,
  output logic reserve_valid,
  output logic release_valid,

  output logic [3:0] take,
  output logic [3:0] waiting,
  output logic demand_valid,
  output logic [1:0] demand_port
);

  import pbuf_pkg::*;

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
  logic [3:0] dropping;
  logic [1:0] last_port;

  logic [3:0] case_drop;
  logic [3:0] case_place;
  logic [3:0] port_defer;
  logic [3:0] port_fallback;
  logic [3:0] port_ok;
  logic [3:0] port_needs_wake;
  logic [3:0][3:0] port_bank;
  logic [3:0][5:0] port_slot;
  logic [3:0][2:0] port_source;
  logic [3:0][2:0] port_wait;
  logic [3:0][3:0] port_busy;
  logic [3:0][NUM_QUEUES-1:0] held_other;

  // per queue admission and reservation, ready before the lookup
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int i = 0; i < 4; i++) begin
        held_other[i][q] = reserved[q] && (owner[q] != 2'(i));
      end
    end
  end
  // per port placement
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] p;
      logic mapped;
      logic held_elsewhere;
      logic admit;
      logic lane_fits;
      logic [15:0] base;
      logic [15:0] static_candidate;
      logic [15:0] prefer_first;
      logic [15:0] prefer_second;
      logic [15:0] prefer_third;
      logic [15:0] any_binding;
      logic defer_target;
      logic found;
      p = request_queue[i][1:0];
      mapped = |request_select[i];
      held_elsewhere = |(request_select[i] & held_other[i]);
      admit = |(request_select[i] & below_threshold);
      lane_fits = (lane_busy[i] <= (outer_partition(i) ? 4'd4 : 4'd3));
      if (request_sop[i]) begin
        case_drop[i] = !mapped || (!held_elsewhere && !admit);
        case_place[i] = mapped && !held_elsewhere && admit;
      end else begin
        case_drop[i] = dropping[i];
        case_place[i] = !dropping[i];
      end

      for (int b = 0; b < 16; b++) begin
        logic [3:0] offset;
        offset = 4'(3 + (outer_partition(i) ? 1 : 0) + hop_count(i, b / 4));
        base[b] = awake[b] && has_free[b] && (busy[b] <= offset) && !granted_last[b] && !exclude[b];
        static_candidate[b] = awake[b] && has_free[b] && (binding[b][p] || ((binding[b] == 4'd0) && empty[b]));
        prefer_first[b] = base[b] && binding[b][p] && !head_banks[p][b];
        prefer_second[b] = base[b] && (binding[b] == 4'd0) && empty[b];
        prefer_third[b] = base[b] && binding[b][p] && head_banks[p][b];
        any_binding[b] = base[b];
      end

      defer_target = waking_valid
                  && (binding[waking_bank][p] || (binding[waking_bank] == 4'd0))
                  && has_free[waking_bank]
                  && !granted_last[waking_bank];

      found = 1'b0;
      port_bank[i] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (prefer_third[b]) begin
          port_bank[i] = 4'(b);
          found = 1'b1;
        end
      end
      for (int b = 15; b >= 0; b--) begin
        if (prefer_second[b]) begin
          port_bank[i] = 4'(b);
          found = 1'b1;
        end
      end
      for (int b = 15; b >= 0; b--) begin
        if (prefer_first[b]) begin
          port_bank[i] = 4'(b);
          found = 1'b1;
        end
      end

      port_defer[i] = 1'b0;
      port_fallback[i] = 1'b0;
      if (!found) begin
        if (defer_target) begin
          port_defer[i] = defer_ready && (defer_write_busy <= (outer_partition(i) ? 4'd5 : 4'd3));
          port_bank[i] = waking_bank;
        end else if (!any_asleep && !waking_valid) begin
          for (int b = 15; b >= 0; b--) begin
            if (any_binding[b]) begin
              port_bank[i] = 4'(b);
              port_fallback[i] = 1'b1;
            end
          end
        end
      end

      port_ok[i] = request_valid[i]
                && (case_drop[i] || (case_place[i] && lane_fits && (found || port_defer[i] || port_fallback[i])));
      port_needs_wake[i] = request_valid[i]
                        && case_place[i]
                        && !(|static_candidate)
                        && !defer_target
                        && any_asleep
                        && !waking_valid;
    end
  end

  // round robin from the port after the last one granted
  always_comb begin
    take = 4'd0;
    grant_port = 2'd0;
    grant_valid = 1'b0;
    for (int n = 4; n >= 1; n--) begin
      logic [1:0] i;
      i = last_port + 2'(n);
      if (port_ok[i]) begin
        grant_port = i;
        grant_valid = 1'b1;
      end
    end
    if (grant_valid) begin
      take[grant_port] = 1'b1;
    end
  end

  assign waiting = request_valid & ~take;
  assign grant_drop = case_drop[grant_port];
  assign grant_deferred = grant_valid && !grant_drop && port_defer[grant_port];
  assign grant_write = grant_valid && !grant_drop && !port_defer[grant_port];
  assign grant_fallback = grant_write && port_fallback[grant_port];
  // command fields of each port's choice, ready before the round robin
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_slot[i] = first_free[port_bank[i]];
      port_source[i] = WSRC_OWN;
      port_wait[i] = 3'd1;
      port_busy[i] = 4'd0;
      for (int k = 0; k < 4; k++) begin
        if (port_bank[i][3:2] == 2'(k)) begin
          port_source[i] = lane_code(k, i);
          port_wait[i] = 3'(1 + (outer_partition(i) ? 1 : 0) + hop_count(i, k) - (outer_partition(k) ? 1 : 0));
          port_busy[i] = 4'(6 + (outer_partition(i) ? 1 : 0) + hop_count(i, k));
        end
      end
    end
  end

  always_comb begin
    grant_bank = '0;
    grant_slot = '0;
    grant_source = '0;
    grant_wait = '0;
    grant_busy = '0;
    grant_line = '0;
    for (int i = 0; i < 4; i++) begin
      if (take[i]) begin
        grant_bank = grant_bank | port_bank[i];
        grant_slot = grant_slot | port_slot[i];
        grant_source = grant_source | port_source[i];
        grant_wait = grant_wait | port_wait[i];
        grant_busy = grant_busy | port_busy[i];
        if (!case_drop[i]) begin
          grant_line = grant_line | (16'd1 << port_bank[i]);
        end
      end
    end
  end

  assign grant_queue = request_queue[grant_port];
  assign grant_select = grant_valid ? request_select[grant_port] : '0;
  assign grant_beats_m1 = request_beats_m1[grant_port];
  assign grant_eop = request_eop[grant_port];
  assign packet_dropped = grant_valid && grant_drop && request_sop[grant_port];
  assign reserve_valid = grant_valid && !grant_drop && request_sop[grant_port] && !request_eop[grant_port];
  assign release_valid = grant_valid && !grant_drop && !request_sop[grant_port] && request_eop[grant_port];

  // lane busy, drop state and round robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= '0;
      dropping <= '0;
      last_port <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (take[i] && !case_drop[i]) begin
          lane_busy[i] <= outer_partition(i) ? 4'd7 : 4'd6;
        end else if (lane_busy[i] != 4'd0) begin
          lane_busy[i] <= lane_busy[i] - 4'd1;
        end
        if (take[i]) begin
          dropping[i] <= case_drop[i] && !request_eop[i];
        end
      end
      if (grant_valid) begin
        last_port <= grant_port;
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

endmodule
