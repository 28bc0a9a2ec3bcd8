// Top-level testbench of pbuf_slice
`timescale 1ns/1ps

module pbuf_tb;

  localparam int NUM_QUEUES = 16;
  localparam int QUEUES_PER_PORT = NUM_QUEUES / 4;
  localparam int QUEUE_CODES = 64;
  localparam int MAX_CELLS = 262144;
  localparam int MAX_PACKETS = 131072;
  localparam int REQ_DEPTH = 512;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int LATENCY_LIMIT = 12;

  // Run selection
  string test;
  bit trace;
  int seed;
  int unsigned watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 40000;
  end

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk runs 0.05% slow of 5.0 ns from an odd offset, so its phase
  // against clk sweeps through every position during a run.
  initial begin
    #1.37;
    forever #2.50125 reg_clk = ~reg_clk;
  end

  // Design under test
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [3:0] wr_valid = '0;
  logic [3:0] wr_ready;
  logic [3:0] wr_eop = '0;
  logic [127:0] wr_data [4];
  logic [5:0] wr_queue [4];

  logic [3:0] dq_valid = '0;
  logic [3:0] dq_ready;
  logic [5:0] dq_queue [4];

  logic [3:0] rd_valid;
  logic [3:0] rd_eop;
  logic [3:0] rd_empty;
  logic [3:0] rd_credit = '0;
  logic [127:0] rd_data [4];

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_error;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  initial begin
    for (int i = 0; i < 4; i++) begin
      wr_data[i] = '0;
      wr_queue[i] = '0;
      dq_queue[i] = '0;
    end
  end

  pbuf_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .wr0_valid (wr_valid[0]), .wr0_ready (wr_ready[0]), .wr0_data (wr_data[0]), .wr0_queue (wr_queue[0]), .wr0_eop (wr_eop[0]),
    .wr1_valid (wr_valid[1]), .wr1_ready (wr_ready[1]), .wr1_data (wr_data[1]), .wr1_queue (wr_queue[1]), .wr1_eop (wr_eop[1]),
    .wr2_valid (wr_valid[2]), .wr2_ready (wr_ready[2]), .wr2_data (wr_data[2]), .wr2_queue (wr_queue[2]), .wr2_eop (wr_eop[2]),
    .wr3_valid (wr_valid[3]), .wr3_ready (wr_ready[3]), .wr3_data (wr_data[3]), .wr3_queue (wr_queue[3]), .wr3_eop (wr_eop[3]),
    .dq0_valid (dq_valid[0]), .dq0_ready (dq_ready[0]), .dq0_queue (dq_queue[0]),
    .dq1_valid (dq_valid[1]), .dq1_ready (dq_ready[1]), .dq1_queue (dq_queue[1]),
    .dq2_valid (dq_valid[2]), .dq2_ready (dq_ready[2]), .dq2_queue (dq_queue[2]),
    .dq3_valid (dq_valid[3]), .dq3_ready (dq_ready[3]), .dq3_queue (dq_queue[3]),
    .rd0_valid (rd_valid[0]), .rd0_data (rd_data[0]), .rd0_eop (rd_eop[0]), .rd0_empty (rd_empty[0]), .rd0_credit (rd_credit[0]),
    .rd1_valid (rd_valid[1]), .rd1_data (rd_data[1]), .rd1_eop (rd_eop[1]), .rd1_empty (rd_empty[1]), .rd1_credit (rd_credit[1]),
    .rd2_valid (rd_valid[2]), .rd2_data (rd_data[2]), .rd2_eop (rd_eop[2]), .rd2_empty (rd_empty[2]), .rd2_credit (rd_credit[2]),
    .rd3_valid (rd_valid[3]), .rd3_data (rd_data[3]), .rd3_eop (rd_eop[3]), .rd3_empty (rd_empty[3]), .rd3_credit (rd_credit[3]),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Failure reporting
  int unsigned cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, message, cycle, $time);
    $error("%s", message);
    $finish;
  endtask

  // Packets and cells seen at the write ports
  int packet_count;
  int packet_queue [MAX_PACKETS];
  int packet_port [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  int packet_first [MAX_PACKETS];
  int packet_cells [MAX_PACKETS];
  int packet_next [MAX_PACKETS];
  int packet_done [MAX_PACKETS];

  int cell_count;
  logic [127:0] cell_data [MAX_CELLS * 4];
  int cell_beats [MAX_CELLS];
  int cell_done [MAX_CELLS];

  // Per queue and ingress port: packets in arrival order, not yet read
  int list_head [QUEUE_CODES][4];
  int list_tail [QUEUE_CODES][4];
  int read_packet [QUEUE_CODES];
  int read_cell [QUEUE_CODES];

  // Scoreboard counts since the last core reset
  int count_accepted_cells [4];
  int count_placed_cells [4];
  int count_read_cells [4];
  int count_empty [4];
  int count_dropped [4];
  int count_write_beats [4];
  int count_read_beats [4];
  int queue_done_cells [QUEUE_CODES];
  int queue_requested [QUEUE_CODES];
  int queue_outstanding [QUEUE_CODES];
  int queue_read_cells [QUEUE_CODES];

  // Scoreboard options set per run
  bit drops_possible = 1'b0;
  bit strict_empty = 1'b0;
  int settle_cycles = 60;

  // Ingress configuration (sequencer) and state (clock process)
  int in_goal [4];
  int in_sent [4];
  logic [63:0] in_queue_mask [4];
  bit in_rotate [4];
  int in_length_min [4];
  int in_length_max [4];
  bit in_multiple4 [4];
  int in_plan_queues [4][$];
  int in_plan_lengths [4][$];
  int in_length_choices [4][$];
  int in_plan_index [4];
  int in_gap_percent [4];
  bit in_busy [4];
  int in_packet [4];
  int in_position [4];
  int in_last_queue [4];
  int first_accept_after_reset [4];

  // Traffic manager configuration and state
  int tm_mode [4];
  int tm_capacity [4];
  int tm_free_percent [4];
  bit tm_hold [4];
  int tm_bonus [4];
  int tm_bonus_seen [4];
  int tm_buffer [4];
  int tm_pending [4];
  int tm_held [4];
  int tm_margin;
  int tm_rotor [4];
  int credits_given [4];
  int credits_used [4];
  int accepted_requests [4];

  // Traffic managers of the throughput test, which ask only for cells complete
  // for RIPE_CYCLES. The done counts of the last RIPE_HISTORY cycles are kept
  // per queue.
  localparam int TM_MOST = 4;
  localparam int TM_ROUND = 5;
  localparam int TM_SAME = 6;
  localparam int RIPE_CYCLES = 20;
  localparam int RIPE_HISTORY = 32;
  int done_history [NUM_QUEUES][RIPE_HISTORY];
  int ripe_cells [NUM_QUEUES];

  int script_queue [4][SCRIPT_DEPTH];
  int script_length [4];
  int script_position [4];
  bit script_wait [4];
  int script_spacing [4];
  int script_last [4];

  int drain_epoch;
  int drain_epoch_seen;
  bit drain_flag [QUEUE_CODES];

  // Requests accepted at dq<j>, answered in order on rd<j>
  int request_queue [4][REQ_DEPTH];
  int request_cycle [4][REQ_DEPTH];
  int request_head [4];
  int request_tail [4];
  bit response_active [4];
  int response_cell [4];
  int response_beat [4];
  int response_queue [4];
  int response_last [4];

  // Latency statistics
  bit measure_latency = 1'b0;
  int latency_worst [4];
  int latency_worst_empty [4];
  int latency_last [4];
  int latency_table [4][4];
  int latency_peak [4];
  int last_accept [4];

  // Start cycles of responses, kept while a case asks for them
  bit log_responses = 1'b0;
  int response_cycles [4][$];
  bit response_empties [4][$];

  // Throughput window
  bit window_open = 1'b0;
  int window_write_beats;
  int window_read_beats;
  int window_cycles;
  int window_request_idle [4];
  int window_request_waits [4];

  // Reset tracking
  bit rst_previous = 1'b0;
  bit released_once = 1'b0;
  int reset_low_cycles = 0;
  int cycles_since_release;
  int reset_edge = 0;
  bit reset_checked;
  bit quiet;

  function automatic int outstanding(input int port);
    return request_tail[port] - request_head[port];
  endfunction

  function automatic int pick_bit(input logic [63:0] mask, input int after, input bit rotate);
    int choices;
    int chosen;
    choices = $countones(mask);
    if (choices == 0)
      return 0;
    if (rotate) begin
      for (int k = 1; k <= 64; k++)
        if (mask[(after + k) % 64])
          return (after + k) % 64;
    end
    chosen = $urandom_range(choices - 1);
    for (int q = 0; q < 64; q++)
      if (mask[q]) begin
        if (chosen == 0)
          return q;
        chosen--;
      end
    return 0;
  endfunction

  function automatic bit own_queue(input int port, input int queue);
    return queue < NUM_QUEUES && queue % 4 == port;
  endfunction

  // Bench state back to the empty slice
  task automatic clear_state();
    for (int q = 0; q < QUEUE_CODES; q++) begin
      for (int p = 0; p < 4; p++) begin
        list_head[q][p] = -1;
        list_tail[q][p] = -1;
      end
      read_packet[q] = -1;
      read_cell[q] = 0;
      queue_done_cells[q] = 0;
      queue_requested[q] = 0;
      queue_outstanding[q] = 0;
      queue_read_cells[q] = 0;
      drain_flag[q] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      count_accepted_cells[p] = 0;
      count_placed_cells[p] = 0;
      count_read_cells[p] = 0;
      count_empty[p] = 0;
      count_dropped[p] = 0;
      in_busy[p] = 1'b0;
      request_head[p] = 0;
      request_tail[p] = 0;
      response_active[p] = 1'b0;
      tm_buffer[p] = 0;
      tm_pending[p] = 0;
      tm_held[p] = 0;
      credits_given[p] = 0;
      credits_used[p] = 0;
      accepted_requests[p] = 0;
      script_position[p] = script_length[p];
      first_accept_after_reset[p] = -1;
    end
  endtask

  initial begin
    packet_count = 0;
    cell_count = 0;
    drain_epoch = 0;
    drain_epoch_seen = 0;
    tm_margin = 2;
    for (int p = 0; p < 4; p++) begin
      in_goal[p] = 0;
      in_sent[p] = 0;
      in_queue_mask[p] = 64'h1;
      in_rotate[p] = 1'b0;
      in_length_min[p] = 4;
      in_length_max[p] = 4;
      in_multiple4[p] = 1'b0;
      in_plan_index[p] = 0;
      in_gap_percent[p] = 0;
      in_last_queue[p] = 0;
      tm_mode[p] = 0;
      tm_capacity[p] = 64;
      tm_free_percent[p] = 100;
      tm_hold[p] = 1'b0;
      tm_bonus[p] = 0;
      tm_bonus_seen[p] = 0;
      tm_rotor[p] = 0;
      script_length[p] = 0;
      script_wait[p] = 1'b0;
      script_spacing[p] = 0;
      script_last[p] = 0;
      latency_worst[p] = 0;
      latency_last[p] = 0;
      latency_peak[p] = 0;
      last_accept[p] = 0;
      for (int k = 0; k < 4; k++)
        latency_table[p][k] = 0;
      latency_worst_empty[p] = 0;
      count_write_beats[p] = 0;
      count_read_beats[p] = 0;
    end
    clear_state();
  end

  // New packet at an ingress port
  task automatic start_packet(input int port);
    int queue;
    int beats;
    int id;
    if (in_plan_queues[port].size() != 0) begin
      queue = in_plan_queues[port][in_plan_index[port] % in_plan_queues[port].size()];
      beats = in_plan_lengths[port][in_plan_index[port] % in_plan_lengths[port].size()];
      in_plan_index[port]++;
    end else begin
      queue = pick_bit(in_queue_mask[port], in_last_queue[port], in_rotate[port]);
      if (in_length_choices[port].size() != 0)
        beats = in_length_choices[port][$urandom_range(in_length_choices[port].size() - 1)];
      else
        beats = $urandom_range(in_length_max[port], in_length_min[port]);
      if (in_multiple4[port])
        beats = (beats + 3) / 4 * 4;
    end
    in_last_queue[port] = queue;
    if (packet_count >= MAX_PACKETS || cell_count + (beats + 3) / 4 >= MAX_CELLS)
      fail("bench packet store exhausted");
    id = packet_count;
    packet_count++;
    packet_queue[id] = queue;
    packet_port[id] = port;
    packet_beats[id] = beats;
    packet_first[id] = cell_count;
    packet_cells[id] = (beats + 3) / 4;
    packet_next[id] = -1;
    packet_done[id] = -1;
    for (int c = 0; c < packet_cells[id]; c++) begin
      cell_beats[cell_count + c] = (c == packet_cells[id] - 1) ? beats - 4 * c : 4;
      cell_done[cell_count + c] = -1;
    end
    cell_count += packet_cells[id];
    if (queue < NUM_QUEUES) begin
      if (list_tail[queue][port] < 0)
        list_head[queue][port] = id;
      else
        packet_next[list_tail[queue][port]] = id;
      list_tail[queue][port] = id;
    end
    in_busy[port] = 1'b1;
    in_packet[port] = id;
    in_position[port] = 0;
  endtask

  // Oldest unread packet of a queue that starts with this beat, searched in
  // the list of every ingress port. Packets skipped on the way were dropped.
  function automatic int find_packet(input int queue, input logic [127:0] beat);
    int id;
    for (int p = 0; p < 4; p++) begin
      id = list_head[queue][p];
      while (id >= 0) begin
        if (cell_done[packet_first[id]] >= 0) begin
          if (cell_data[packet_first[id] * 4] === beat) begin
            while (list_head[queue][p] != id) begin
              count_dropped[p]++;
              list_head[queue][p] = packet_next[list_head[queue][p]];
            end
            list_head[queue][p] = packet_next[id];
            if (list_head[queue][p] < 0)
              list_tail[queue][p] = -1;
            return id;
          end
        end
        if (!drops_possible)
          break;
        id = packet_next[id];
      end
    end
    return -1;
  endfunction

  // A queue has a cell that must be placed by now
  function automatic int stale_cell(input int queue, input int accept_cycle);
    int id;
    if (read_packet[queue] >= 0) begin
      id = packet_first[read_packet[queue]] + read_cell[queue];
      if (cell_done[id] >= 0 && cell_done[id] + settle_cycles < accept_cycle)
        return id;
      return -1;
    end
    for (int p = 0; p < 4; p++) begin
      id = list_head[queue][p];
      if (id >= 0 && cell_done[packet_first[id]] >= 0 && cell_done[packet_first[id]] + settle_cycles < accept_cycle)
        return packet_first[id];
    end
    return -1;
  endfunction

  // Start of a response on port j
  task automatic response_start(input int port, input bit empty, input logic [127:0] beat, input bit eop);
    int queue;
    int accept_cycle;
    int latency;
    int id;
    int cell_id;
    if (outstanding(port) == 0)
      fail($sformatf("rd%0d: %s beat with no request outstanding", port, empty ? "empty" : "data"));
    queue = request_queue[port][request_head[port] % REQ_DEPTH];
    accept_cycle = request_cycle[port][request_head[port] % REQ_DEPTH];
    request_head[port]++;
    queue_outstanding[queue]--;
    latency = cycle - accept_cycle;
    latency_last[port] = latency;
    if (latency > latency_peak[port])
      latency_peak[port] = latency;
    if (log_responses) begin
      response_cycles[port].push_back(cycle);
      response_empties[port].push_back(empty);
    end
    if (measure_latency) begin
      if (empty && latency > latency_worst_empty[port])
        latency_worst_empty[port] = latency;
      if (!empty && latency > latency_worst[port])
        latency_worst[port] = latency;
      $display("latency port %0d queue %0d %s %0d", port, queue, empty ? "empty" : "cell", latency);
    end

    if (empty) begin
      credits_used[port] += 1;
      count_empty[port]++;
      if (own_queue(port, queue)) begin
        if (strict_empty) begin
          cell_id = stale_cell(queue, accept_cycle);
          if (cell_id >= 0)
            fail($sformatf("rd%0d: empty response for queue %0d accepted at %0d, but cell %0d was complete at %0d",
                           port, queue, accept_cycle, cell_id, cell_done[cell_id]));
        end
        if ((tm_mode[port] == 1 || tm_mode[port] >= TM_MOST) && queue_requested[queue] > 0)
          queue_requested[queue]--;
        drain_flag[queue] = 1'b0;
      end
      return;
    end

    if (!own_queue(port, queue))
      fail($sformatf("rd%0d: data for queue %0d, which needs an empty response", port, queue));
    if (read_packet[queue] < 0) begin
      id = find_packet(queue, beat);
      if (id < 0)
        fail($sformatf("rd%0d: queue %0d returned %032h, which starts no waiting packet", port, queue, beat));
      read_packet[queue] = id;
      read_cell[queue] = 0;
    end
    id = read_packet[queue];
    cell_id = packet_first[id] + read_cell[queue];
    if (cell_done[cell_id] < 0)
      fail($sformatf("rd%0d: queue %0d cell %0d returned before all its beats were written", port, queue, cell_id));
    credits_used[port] += cell_beats[cell_id];
    queue_read_cells[queue]++;
    count_placed_cells[packet_port[id]]++;
    count_read_cells[port]++;
    response_active[port] = 1'b1;
    response_cell[port] = cell_id;
    response_beat[port] = 0;
    response_queue[port] = queue;
    response_last[port] = (read_cell[queue] == packet_cells[id] - 1);
    read_cell[queue]++;
    if (read_cell[queue] == packet_cells[id])
      read_packet[queue] = -1;
  endtask

  task automatic response_beat_check(input int port, input logic [127:0] beat, input bit eop);
    int cell_id;
    int index;
    bit last_beat;
    cell_id = response_cell[port];
    index = response_beat[port];
    last_beat = (index == cell_beats[cell_id] - 1);
    if (beat !== cell_data[cell_id * 4 + index])
      fail($sformatf("rd%0d: queue %0d cell %0d beat %0d is %032h, expected %032h",
                     port, response_queue[port], cell_id, index, beat, cell_data[cell_id * 4 + index]));
    if (eop !== (last_beat && response_last[port]))
      fail($sformatf("rd%0d: queue %0d cell %0d beat %0d eop %0b, expected %0b",
                     port, response_queue[port], cell_id, index, eop, last_beat && response_last[port]));
    response_beat[port]++;
    if (last_beat)
      response_active[port] = 1'b0;
  endtask

  // Steady-state traffic managers: the own queue with the most ripe cells not
  // yet asked for, the own queues in turn, or the last queue again while it
  // has such a cell. Ties go to the first queue after the last one asked for.
  function automatic int steady_request(input int port);
    int queue;
    int cells;
    int best;
    int best_cells;
    if (tm_mode[port] == TM_SAME) begin
      queue = tm_rotor[port] * 4 + port;
      if (ripe_cells[queue] - queue_requested[queue] > 0)
        return queue;
    end
    best = -1;
    best_cells = 0;
    for (int k = 1; k <= QUEUES_PER_PORT; k++) begin
      queue = ((tm_rotor[port] + k) % QUEUES_PER_PORT) * 4 + port;
      cells = ripe_cells[queue] - queue_requested[queue];
      if (tm_mode[port] == TM_ROUND && cells > 0)
        return queue;
      if (cells > best_cells) begin
        best = queue;
        best_cells = cells;
      end
    end
    return best;
  endfunction

  // Next dequeue request of the traffic manager, -1 for none
  function automatic int next_request(input int port);
    int queue;
    case (tm_mode[port])
      1: begin
        for (int k = 1; k <= QUEUES_PER_PORT; k++) begin
          queue = ((tm_rotor[port] + k) % QUEUES_PER_PORT) * 4 + port;
          if (queue_done_cells[queue] - queue_requested[queue] > tm_margin)
            return queue;
        end
        return -1;
      end
      2: begin
        if (script_position[port] >= script_length[port])
          return -1;
        if (script_wait[port] && (outstanding(port) != 0 || response_active[port]))
          return -1;
        if (cycle - script_last[port] < script_spacing[port])
          return -1;
        return script_queue[port][script_position[port] % SCRIPT_DEPTH];
      end
      3: begin
        for (int k = 1; k <= QUEUES_PER_PORT; k++) begin
          queue = ((tm_rotor[port] + k) % QUEUES_PER_PORT) * 4 + port;
          if (drain_flag[queue] && queue_outstanding[queue] < 2)
            return queue;
        end
        return -1;
      end
      TM_MOST, TM_ROUND, TM_SAME: return steady_request(port);
      default: return -1;
    endcase
  endfunction

  // Clock process: reset monitor, drivers, traffic manager, scoreboard
  always @(posedge clk) begin
    bit accepted;
    int queue;
    int id;
    int cell_id;
    int limit;

    // reset monitor, silent until the power-on reset has acted
    // The port logic enters reset on the third edge after rst_n falls, so a
    // transfer on edges 1 to 3 is lost and the ready outputs are low from
    // edge 4 on. Responses may still come out up to edge 4.
    if (!rst_n || !rst_previous)
      reset_edge = reset_low_cycles + 1;
    else
      reset_edge = 0;
    quiet = reset_edge != 0;
    reset_checked = released_once || reset_low_cycles > 8;
    if (reset_checked && reset_edge >= 4 && (wr_ready !== 4'b0 || dq_ready !== 4'b0))
      fail($sformatf("ready on edge %0d after rst_n fell: wr_ready %b dq_ready %b", reset_edge, wr_ready, dq_ready));
    if (reset_checked && reset_edge >= 5 && (rd_valid !== 4'b0 || rd_empty !== 4'b0))
      fail($sformatf("response on edge %0d after rst_n fell: rd_valid %b rd_empty %b", reset_edge, rd_valid, rd_empty));
    if (!quiet && released_once && $isunknown({wr_ready, dq_ready, rd_valid, rd_empty}))
      fail($sformatf("unknown handshake output: wr_ready %b dq_ready %b rd_valid %b rd_empty %b",
                     wr_ready, dq_ready, rd_valid, rd_empty));
    if (rst_n) begin
      cycles_since_release++;
      reset_low_cycles = 0;
      if (cycles_since_release > 8)
        released_once = 1'b1;
    end else begin
      reset_low_cycles++;
    end

    // transfers lost to the reset
    if (quiet && reset_checked && trace) begin
      for (int p = 0; p < 4; p++) begin
        if (wr_valid[p] && wr_ready[p] === 1'b1)
          $display("TRACE %0d W %0d %0d %0d %032h", cycle, p, wr_queue[p], wr_eop[p], wr_data[p]);
        if (dq_valid[p] && dq_ready[p] === 1'b1)
          $display("TRACE %0d D %0d %0d", cycle, p, dq_queue[p]);
        if (rd_empty[p] === 1'b1)
          $display("TRACE %0d E %0d", cycle, p);
        else if (rd_valid[p] === 1'b1)
          $display("TRACE %0d B %0d %0d %032h", cycle, p, rd_eop[p], rd_data[p]);
      end
    end

    // write ports
    for (int p = 0; p < 4; p++) begin
      if (wr_valid[p] && wr_ready[p] === 1'b1 && !quiet) begin
        id = in_packet[p];
        cell_id = packet_first[id] + in_position[p] / 4;
        cell_data[cell_id * 4 + in_position[p] % 4] = wr_data[p];
        if (trace)
          $display("TRACE %0d W %0d %0d %0d %032h", cycle, p, wr_queue[p], wr_eop[p], wr_data[p]);
        if (first_accept_after_reset[p] < 0)
          first_accept_after_reset[p] = cycles_since_release;
        count_write_beats[p]++;
        if (window_open)
          window_write_beats++;
        in_position[p]++;
        if (in_position[p] % 4 == 0 || wr_eop[p]) begin
          cell_done[cell_id] = cycle;
          count_accepted_cells[p]++;
          queue_done_cells[packet_queue[id]]++;
        end
        if (wr_eop[p]) begin
          packet_done[id] = cycle;
          in_busy[p] = 1'b0;
          in_sent[p]++;
          if (packet_queue[id] >= NUM_QUEUES)
            count_dropped[p]++;
        end
      end
    end

    // dequeue handshakes
    for (int j = 0; j < 4; j++) begin
      if (dq_valid[j] && dq_ready[j] === 1'b1 && !quiet) begin
        limit = credits_given[j] - credits_used[j] - outstanding(j);
        if (limit < 4)
          fail($sformatf("dq%0d accepted with at most %0d credits", j, limit));
        if (outstanding(j) >= REQ_DEPTH)
          fail("bench request queue overflow");
        request_queue[j][request_tail[j] % REQ_DEPTH] = dq_queue[j];
        request_cycle[j][request_tail[j] % REQ_DEPTH] = cycle;
        request_tail[j]++;
        queue_outstanding[dq_queue[j]]++;
        accepted_requests[j]++;
        last_accept[j] = cycle;
        if (trace)
          $display("TRACE %0d D %0d %0d", cycle, j, dq_queue[j]);
        if (tm_mode[j] == 2) begin
          script_position[j]++;
          script_last[j] = cycle;
        end
        if (tm_mode[j] == 1 || tm_mode[j] == 3 || tm_mode[j] >= TM_MOST)
          tm_rotor[j] = dq_queue[j] / 4;
        if (tm_mode[j] == 1 || tm_mode[j] >= TM_MOST)
          queue_requested[dq_queue[j]]++;
      end
    end

    // read ports
    for (int j = 0; j < 4; j++) begin
      if (!quiet && (rd_valid[j] === 1'b1 || rd_empty[j] === 1'b1)) begin
        tm_buffer[j]++;
        if (tm_buffer[j] > tm_capacity[j] + tm_bonus_seen[j])
          fail($sformatf("rd%0d: beat beyond the traffic manager's credits", j));
        if (window_open)
          window_read_beats += rd_valid[j];
      end
      if (!quiet && rd_empty[j] === 1'b1) begin
        if (trace)
          $display("TRACE %0d E %0d", cycle, j);
        if (rd_valid[j] !== 1'b0)
          fail($sformatf("rd%0d: empty and valid together", j));
        if (response_active[j])
          fail($sformatf("rd%0d: empty response inside a cell", j));
        response_start(j, 1'b1, '0, 1'b0);
      end else if (!quiet && rd_valid[j] === 1'b1) begin
        if (trace)
          $display("TRACE %0d B %0d %0d %032h", cycle, j, rd_eop[j], rd_data[j]);
        count_read_beats[j]++;
        if (!response_active[j])
          response_start(j, 1'b0, rd_data[j], rd_eop[j]);
        response_beat_check(j, rd_data[j], rd_eop[j]);
      end else if (!quiet && rd_valid[j] === 1'b0 && response_active[j]) begin
        fail($sformatf("rd%0d: gap inside cell %0d", j, response_cell[j]));
      end else if (!quiet && rd_valid[j] !== 1'b0) begin
        fail($sformatf("rd%0d: valid is unknown", j));
      end
    end

    // core reset clears everything behind the ports
    if (!rst_n) begin
      clear_state();
      cycles_since_release = 0;
    end

    // traffic manager: free beats and return credits
    for (int j = 0; j < 4; j++) begin
      if (tm_bonus[j] != tm_bonus_seen[j]) begin
        tm_pending[j] += tm_bonus[j] - tm_bonus_seen[j];
        tm_bonus_seen[j] = tm_bonus[j];
      end
      if (rst_n && cycles_since_release == 8)
        tm_pending[j] += tm_capacity[j];
      if (tm_buffer[j] > 0 && $urandom_range(99) < tm_free_percent[j]) begin
        tm_buffer[j]--;
        if (tm_hold[j])
          tm_held[j]++;
        else
          tm_pending[j]++;
      end
      if (!tm_hold[j] && tm_held[j] > 0) begin
        tm_pending[j] += tm_held[j];
        tm_held[j] = 0;
      end
      if (rst_n && cycles_since_release >= 8 && tm_pending[j] > 0) begin
        rd_credit[j] <= 1'b1;
        tm_pending[j]--;
        credits_given[j]++;
        if (trace)
          $display("TRACE %0d C %0d", cycle + 1, j);
      end else begin
        rd_credit[j] <= 1'b0;
      end
    end

    // drain request from the sequencer
    if (drain_epoch != drain_epoch_seen) begin
      drain_epoch_seen = drain_epoch;
      for (int q = 0; q < NUM_QUEUES; q++)
        drain_flag[q] = 1'b1;
    end

    // ripe cells, at most the done count after a core reset
    for (int q = 0; q < NUM_QUEUES; q++) begin
      done_history[q][cycle % RIPE_HISTORY] = queue_done_cells[q];
      ripe_cells[q] = 0;
      if (cycle >= RIPE_CYCLES)
        ripe_cells[q] = done_history[q][(cycle - RIPE_CYCLES) % RIPE_HISTORY];
      if (ripe_cells[q] > queue_done_cells[q])
        ripe_cells[q] = queue_done_cells[q];
    end

    // dequeue driver
    for (int j = 0; j < 4; j++) begin
      accepted = dq_valid[j] && dq_ready[j] === 1'b1;
      if (dq_valid[j] && !accepted && (rst_n || reset_edge < 3)) begin
        // hold the request
      end else begin
        queue = (rst_n && cycles_since_release >= 8) ? next_request(j) : -1;
        if (queue >= 0) begin
          dq_valid[j] <= 1'b1;
          dq_queue[j] <= 6'(queue);
        end else begin
          dq_valid[j] <= 1'b0;
        end
      end
    end

    // ingress drivers
    for (int p = 0; p < 4; p++) begin
      accepted = wr_valid[p] && wr_ready[p] === 1'b1;
      if (wr_valid[p] && !accepted && (rst_n || reset_edge < 3)) begin
        // hold the beat
      end else begin
        if (!in_busy[p] && in_sent[p] < in_goal[p])
          start_packet(p);
        if (in_busy[p] && (in_position[p] == 0 || $urandom_range(99) >= in_gap_percent[p])) begin
          id = in_packet[p];
          wr_valid[p] <= 1'b1;
          wr_data[p] <= {$urandom, $urandom, $urandom, $urandom};
          wr_queue[p] <= 6'(packet_queue[id]);
          wr_eop[p] <= (in_position[p] == packet_beats[id] - 1);
        end else begin
          wr_valid[p] <= 1'b0;
          wr_eop[p] <= 1'b0;
          wr_data[p] <= {$urandom, $urandom, $urandom, $urandom};
          wr_queue[p] <= 6'($urandom);
        end
      end
    end

    if (window_open) begin
      window_cycles++;
      for (int j = 0; j < 4; j++) begin
        if (!dq_valid[j])
          window_request_idle[j]++;
        else if (dq_ready[j] !== 1'b1)
          window_request_waits[j]++;
      end
    end
    rst_previous = rst_n;
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // Register host on reg_clk
  int host_requests = 0;
  int host_completions = 0;
  bit host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit host_error;
  bit host_busy = 1'b0;
  bit host_abandoned = 1'b0;
  int host_wait;
  // reg_clk edges from reg_req rising to reg_ack seen, of the last access
  int host_ack_wait;
  bit ack_previous = 1'b0;
  int host_served_after_release;

  // How an access met a core reset: 0 none or acknowledged before it, 1
  // acknowledged early in the reset (finished before it), 2 served after it
  localparam int ACK_EDGES_IN_RESET = 4;
  int host_reset_class;
  bit host_reset_seen;
  int reg_edges_in_core_reset = 0;
  int reset_classes [3] = '{0, 0, 0};

  always @(posedge reg_clk) begin
    if (!rst_n)
      reg_edges_in_core_reset++;
    else
      reg_edges_in_core_reset = 0;
    if (host_busy && !rst_n && !reg_ack)
      host_reset_seen = 1'b1;
    if (!reg_rst_n) begin
      if (host_busy) begin
        host_abandoned = 1'b1;
        if (trace)
          $display("TRACE %0d X %0d %03h %08h", cycle, host_write, host_addr, host_wdata);
        host_completions++;
      end
      host_busy = 1'b0;
      reg_req <= 1'b0;
    end else if (!host_busy && host_requests != host_completions) begin
      host_busy = 1'b1;
      host_wait = 0;
      host_reset_seen = !rst_n;
      host_reset_class = 0;
      reg_addr <= host_addr;
      reg_write <= host_write;
      reg_wdata <= host_wdata;
      reg_req <= 1'b1;
    end else if (host_busy && reg_req) begin
      if (reg_ack === 1'b1) begin
        // An access that the core finished just before the reset may be
        // acknowledged in its first reg_clk cycles, any other only after it.
        if (!rst_n || cycles_since_release < 2) begin
          if (!rst_n && reg_edges_in_core_reset <= ACK_EDGES_IN_RESET)
            host_reset_class = 1;
          else
            fail($sformatf("reg_ack rose %0d reg_clk edges into a core reset", reg_edges_in_core_reset));
        end else if (host_reset_seen) begin
          host_reset_class = 2;
        end
        host_rdata = reg_rdata;
        host_error = reg_error;
        host_served_after_release = cycles_since_release;
        host_ack_wait = host_wait;
        reg_req <= 1'b0;
        if (trace)
          $display("TRACE %0d A %0d %03h %08h %08h %0d", cycle, host_write, host_addr, host_wdata, reg_rdata, reg_error);
      end else begin
        host_wait++;
        if (host_wait > 2000)
          fail($sformatf("register access to %03h never acknowledged", host_addr));
      end
    end else if (host_busy && !reg_req) begin
      if (reg_ack === 1'b0) begin
        host_busy = 1'b0;
        host_completions++;
      end else begin
        host_wait++;
        if (host_wait > 4000)
          fail($sformatf("reg_ack of %03h never fell", host_addr));
      end
    end
    ack_previous = reg_ack;
  end

  bit reg_reset_previous = 1'b0;
  int reg_reset_low_cycles = 0;
  bit reg_released_once = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_reset_previous && (reg_released_once || reg_reset_low_cycles > 2) && reg_ack !== 1'b0)
      fail("reg_ack high in register port reset");
    if (reg_rst_n) begin
      reg_reset_low_cycles = 0;
      reg_released_once = 1'b1;
    end else
      reg_reset_low_cycles++;
    if (reg_reset_previous && reg_rst_n && host_busy && $isunknown(reg_ack))
      fail("reg_ack unknown");
    reg_reset_previous = reg_rst_n;
  end

  // Sequencer loops run to bounds held in variables. With constant bounds the
  // simulator unrolls them around timed tasks, and the generated code then
  // takes many minutes to compile.
  int port_count = 4;
  int queue_count = NUM_QUEUES;
  int queues_per_port = NUM_QUEUES / 4;

  // Sequencer tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic register_start(input bit write, input int addr, input logic [31:0] data);
    while (host_requests != host_completions)
      @(negedge clk);
    host_write = write;
    host_addr = 12'(addr);
    host_wdata = data;
    host_abandoned = 1'b0;
    host_requests++;
  endtask

  task automatic register_finish(output logic [31:0] data, output bit error);
    while (host_requests != host_completions)
      @(negedge clk);
    data = host_rdata;
    error = host_error;
  endtask

  task automatic register_read(input int addr, output logic [31:0] data);
    bit error;
    register_start(1'b0, addr, '0);
    register_finish(data, error);
    if (error)
      fail($sformatf("read of %03h flagged an error", addr));
  endtask

  task automatic register_write(input int addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    register_start(1'b1, addr, data);
    register_finish(ignored, error);
    if (error)
      fail($sformatf("write of %03h flagged an error", addr));
  endtask

  task automatic register_expect(input int addr, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    register_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, value & mask, expected & mask));
  endtask

  task automatic register_expect_error(input bit write, input int addr);
    logic [31:0] value;
    bit error;
    register_start(write, addr, 32'h0000_0123);
    register_finish(value, error);
    if (!error)
      fail($sformatf("%s of %03h gave no error", write ? "write" : "read", addr));
  endtask

  task automatic set_core_reset(input bit level);
    @(negedge clk);
    rst_n = level;
    if (trace)
      $display("TRACE %0d R %0d %0d", cycle, rst_n, reg_rst_n);
  endtask

  task automatic set_register_reset(input bit level);
    @(negedge reg_clk);
    reg_rst_n = level;
    if (trace)
      $display("TRACE %0d R %0d %0d", cycle, rst_n, reg_rst_n);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    set_register_reset(1'b1);
    wait_cycles(4);
    set_core_reset(1'b1);
    wait_cycles(12);
  endtask

  task automatic core_reset(input int length);
    set_core_reset(1'b0);
    wait_cycles(length);
    set_core_reset(1'b1);
  endtask

  task automatic ingress_now(input int port, input logic [63:0] mask, input int length_min, input int length_max,
                             input int packets);
    in_queue_mask[port] = mask;
    in_length_min[port] = length_min;
    in_length_max[port] = length_max;
    in_goal[port] = in_sent[port] + (in_busy[port] ? 1 : 0) + packets;
  endtask

  task automatic ingress(input int port, input logic [63:0] mask, input int length_min, input int length_max, input int packets);
    @(negedge clk);
    ingress_now(port, mask, length_min, length_max, packets);
  endtask

  task automatic ingress_stop();
    @(negedge clk);
    for (int p = 0; p < port_count; p++)
      in_goal[p] = in_sent[p] + (in_busy[p] ? 1 : 0);
  endtask

  // Slice state for the log of a failing run
  task automatic report_state();
    logic [31:0] value;
    register_read(12'h003, value);
    note($sformatf("STATUS %08h", value));
    register_read(12'h004, value);
    note($sformatf("BANK_AWAKE %08h", value));
    register_read(12'h005, value);
    note($sformatf("FREE_CELLS %0d", value));
    register_read(12'h020, value);
    note($sformatf("WAKES %0d", value));
    register_read(12'h021, value);
    note($sformatf("DEFERRED_CELLS %0d", value));
  endtask

  task automatic wait_ingress(input int limit);
    int waited;
    waited = 0;
    while (in_sent[0] < in_goal[0] || in_sent[1] < in_goal[1] || in_sent[2] < in_goal[2] || in_sent[3] < in_goal[3]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_state();
        fail($sformatf("ingress stalled: sent %0d %0d %0d %0d of %0d %0d %0d %0d", in_sent[0], in_sent[1], in_sent[2],
                       in_sent[3], in_goal[0], in_goal[1], in_goal[2], in_goal[3]));
      end
    end
  endtask

  task automatic dequeue_now(input int port, input int queue);
    script_queue[port][script_length[port] % SCRIPT_DEPTH] = queue;
    script_length[port]++;
  endtask

  task automatic dequeue(input int port, input int queue);
    @(negedge clk);
    dequeue_now(port, queue);
  endtask

  task automatic wait_responses(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int j = 0; j < port_count; j++)
        if (outstanding(j) != 0 || response_active[j] || dq_valid[j]
            || (tm_mode[j] == 2 && script_position[j] < script_length[j]))
          busy = 1'b1;
      waited++;
      if (waited > limit)
        fail("responses missing");
    end while (busy);
  endtask

  task automatic drain_all(input int limit);
    int waited;
    bit busy;
    @(negedge clk);
    for (int j = 0; j < port_count; j++)
      tm_mode[j] = 3;
    drain_epoch++;
    waited = 0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int q = 0; q < queue_count; q++)
        if (drain_flag[q] || drain_epoch_seen != drain_epoch)
          busy = 1'b1;
      for (int j = 0; j < port_count; j++)
        if (outstanding(j) != 0 || response_active[j] || dq_valid[j])
          busy = 1'b1;
      waited++;
      if (waited > limit)
        fail("drain did not finish");
    end while (busy);
    for (int j = 0; j < port_count; j++)
      tm_mode[j] = 0;
    for (int q = 0; q < queue_count; q++)
      queue_requested[q] = queue_done_cells[q];
    wait_cycles(4);
    check_all_read();
  endtask

  // Every packet still listed was dropped, or is an error
  task automatic check_all_read();
    int id;
    for (int q = 0; q < queue_count; q++) begin
      if (read_packet[q] >= 0)
        fail($sformatf("queue %0d: packet %0d only partly returned", q, read_packet[q]));
      for (int p = 0; p < port_count; p++) begin
        id = list_head[q][p];
        while (id >= 0) begin
          if (!drops_possible)
            fail($sformatf("queue %0d: packet %0d from port %0d never returned", q, id, p));
          if (packet_done[id] >= 0)
            count_dropped[p]++;
          id = packet_next[id];
        end
        list_head[q][p] = -1;
        list_tail[q][p] = -1;
      end
    end
  endtask

  // Counters against the scoreboard, with the slice idle and drained
  task automatic check_counters(input bit drained);
    if (trace)
      $display("TRACE %0d Q %0d", cycle, drained);
    for (int p = 0; p < port_count; p++) begin
      register_expect(12'h011 + 4 * p, count_read_cells[p], '1, $sformatf("CELLS_READ%0d", p));
      register_expect(12'h013 + 4 * p, count_empty[p], '1, $sformatf("EMPTY_RESPONSES%0d", p));
      if (drained) begin
        register_expect(12'h010 + 4 * p, count_placed_cells[p], '1, $sformatf("CELLS_WRITTEN%0d", p));
        register_expect(12'h012 + 4 * p, count_dropped[p], '1, $sformatf("PACKETS_DROPPED%0d", p));
      end
    end
    if (drained) begin
      register_expect(12'h005, 1024, 32'h7ff, "FREE_CELLS");
      for (int q = 0; q < queue_count; q++)
        register_expect(12'h200 + q, 0, 32'h7ff, $sformatf("QUEUE_CELLS%0d", q));
      register_expect(12'h003, 0, 32'h6, "STATUS");
    end
  endtask

  task automatic idle_ports();
    @(negedge clk);
    for (int j = 0; j < port_count; j++)
      tm_mode[j] = 0;
  endtask

  task automatic wait_awake(input logic [15:0] expected, input int limit);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      register_read(12'h004, value);
      tries++;
      if (tries > limit)
        fail($sformatf("BANK_AWAKE stays %04h, waiting for %04h", value[15:0], expected));
    end while (value[15:0] != expected);
  endtask

  function automatic logic [63:0] port_queues(input int port);
    logic [63:0] mask;
    mask = '0;
    for (int q = port; q < queue_count; q += 4)
      mask[q] = 1'b1;
    return mask;
  endfunction

  // Register addresses
  localparam int ID = 12'h000;
  localparam int SPARE_COUNT = 12'h001;
  localparam int WAKE_DELAY = 12'h002;
  localparam int STATUS = 12'h003;
  localparam int BANK_AWAKE = 12'h004;
  localparam int FREE_CELLS = 12'h005;
  localparam int CELLS_WRITTEN = 12'h010;
  localparam int CELLS_READ = 12'h011;
  localparam int PACKETS_DROPPED = 12'h012;
  localparam int EMPTY_RESPONSES = 12'h013;
  localparam int WAKES = 12'h020;
  localparam int DEFERRED_CELLS = 12'h021;
  localparam int CONTENTION = 12'h022;
  localparam int THRESHOLD = 12'h100;
  localparam int QUEUE_CELLS = 12'h200;
  localparam int COMPACT_CONTROL = 12'h006;
  localparam int COMPACT_SOURCE_MAX = 12'h007;
  localparam int COMPACT_TARGET_MIN = 12'h008;
  localparam int COMPACT_INTERVAL = 12'h009;
  localparam int CELLS_MOVED = 12'h023;
  localparam int MOVES_ABANDONED = 12'h024;

  // queue numbers of other slices, sent now and then among the own ones
  localparam logic [63:0] FOREIGN_QUEUES = 64'h8000_0100_0001_0000;

  task automatic traffic_manager(input int mode, input int free_percent);
    @(negedge clk);
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = mode;
      tm_free_percent[j] = free_percent;
    end
  endtask

  task automatic check_first_accepts();
    for (int p = 0; p < port_count; p++)
      if (first_accept_after_reset[p] < 1 || first_accept_after_reset[p] > 8)
        fail($sformatf("wr%0d took its first beat %0d cycles after reset", p, first_accept_after_reset[p]));
  endtask

  task automatic expect_id();
    logic [31:0] value;
    register_read(ID, value);
    if (value !== 32'h504200A0 && value !== 32'h504200B0)
      fail($sformatf("ID reads %08h", value));
  endtask

  // Revision from ID, so that b0 checks stay off a0
  bit revision_b0 = 1'b0;

  task automatic read_revision();
    logic [31:0] value;
    register_read(ID, value);
    revision_b0 = (value === 32'h504200B0);
  endtask

  // Beats per 1,000 cycles over all four ports, after a warm-up
  task automatic open_window();
    window_write_beats = 0;
    window_read_beats = 0;
    window_cycles = 0;
    for (int j = 0; j < 4; j++) begin
      window_request_idle[j] = 0;
      window_request_waits[j] = 0;
    end
    window_open = 1'b1;
  endtask

  task automatic measure_window(input int warmup, input int span, output int write_rate, output int read_rate);
    wait_cycles(warmup);
    open_window();
    wait_cycles(span);
    @(negedge clk);
    window_open = 1'b0;
    write_rate = window_write_beats * 1000 / window_cycles;
    read_rate = window_read_beats * 1000 / window_cycles;
    note($sformatf("window of %0d cycles: %0d beats written, %0d read", window_cycles, window_write_beats,
                   window_read_beats));
  endtask

  // Every write port sends back to back from a plan of queues and lengths,
  // used in turn. Ingress port i sends to queues 4i to 4i+3, one of every
  // egress port, and packet n of port i goes to egress port (i + n) mod 4.
  // With an even count L of lengths the egress port moves on by one more
  // after every L packets, or else each egress port would see only half of
  // the lengths. Over 4L packets every egress port so gets each length once
  // from every write port. With one queue per egress port, write port i
  // sends to queue i only.
  task automatic planned_ingress(input bit single_queue, input int lengths [$]);
    int count;
    int shift;
    count = lengths.size();
    @(negedge clk);
    for (int p = 0; p < port_count; p++) begin
      in_gap_percent[p] = 0;
      in_plan_queues[p].delete();
      in_plan_lengths[p] = lengths;
      in_plan_index[p] = 0;
      for (int n = 0; n < 4 * count; n++) begin
        shift = (count % 2 == 0) ? n / count : 0;
        in_plan_queues[p].push_back(single_queue ? p : 4 * p + (p + n + shift) % 4);
      end
      ingress_now(p, '0, 1, 1, 1000000);
    end
  endtask

  // Throughput phase: the traffic manager starts after a head start of the
  // writers, so every queue holds a backlog and the read side never runs
  // short of cells. Ends with everything read back.
  task automatic throughput_phase(input bit single_queue, input int lengths [$], input int head_start,
                                  input int warmup, input int span, output int write_rate, output int read_rate);
    planned_ingress(single_queue, lengths);
    wait_cycles(head_start);
    traffic_manager(1, 100);
    measure_window(warmup - head_start, span, write_rate, read_rate);
    finish_traffic();
    for (int p = 0; p < port_count; p++) begin
      in_plan_queues[p].delete();
      in_plan_lengths[p].delete();
    end
  endtask

  // Sustained full rate, four ports each way, lengths in equal shares
  task automatic run_workload();
    int lengths [$] = '{4, 5, 6, 7, 8, 12, 16, 95};
    logic [31:0] contention;
    int write_rate;
    int read_rate;
    power_on();
    throughput_phase(1'b0, lengths, 200, 1000, 2000, write_rate, read_rate);
    register_read(CONTENTION, contention);
    $display("FIGURE write_beats_per_kcycle %0d", write_rate);
    $display("FIGURE read_beats_per_kcycle %0d", read_rate);
    $display("FIGURE contention_cycles %0d", contention);
  endtask

  // Back-to-back five-beat packets on all four write ports, first over the
  // queues of every egress port, then with one queue per egress port. The
  // figures are the lower of the two windows.
  task automatic run_worst_case();
    int lengths [$] = '{5};
    int spread_write;
    int spread_read;
    int single_write;
    int single_read;
    note("five-beat packets over the queues of every egress port");
    throughput_phase(1'b0, lengths, 100, 400, 1000, spread_write, spread_read);
    note("five-beat packets, one queue per egress port");
    throughput_phase(1'b1, lengths, 100, 400, 1000, single_write, single_read);
    $display("FIGURE worst_write_beats_per_kcycle %0d", spread_write < single_write ? spread_write : single_write);
    $display("FIGURE worst_read_beats_per_kcycle %0d", spread_read < single_read ? spread_read : single_read);
  endtask

  // Cells of port j that meet in its one bank with room, left in partition
  // target once the probe's heads are read. The write port farthest from
  // that partition sends a four-beat cell, and 3 to 8 cycles later each
  // other write port in turn sends a dropped one-beat packet and a one-beat
  // cell. The one-beat cell then finds the bank still busy with the first
  // cell's rows, as the oldest cell or as the one behind the drop, and must
  // take it with a longer wait. Every cell is read back after the sweep.
  task automatic busy_bank_sweep(input int j, input int target, input logic [15:0] awake);
    int far;
    int first_offset = 3;
    int last_offset = 8;
    int cases;
    far = (target < 2) ? 3 : 0;
    measure_latency = 1'b0;
    wait_awake(awake, 100);
    cases = 0;
    for (int writer = 0; writer < port_count; writer++) begin
      if (writer == far)
        continue;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        @(negedge clk);
        ingress_now(far, 64'h1 << (j + 4), 4, 4, 1);
        wait_cycles(offset);
        in_rotate[writer] = 1'b1;
        in_last_queue[writer] = j + 8;
        ingress_now(writer, 64'h1 << (j + 8) | 64'h1 << 63, 1, 1, 2);
        wait_ingress(200);
        in_rotate[writer] = 1'b0;
        wait_cycles(12);
        cases++;
      end
    end

    // read back
    @(negedge clk);
    script_wait[j] = 1'b0;
    script_spacing[j] = 0;
    for (int k = 0; k < cases; k++) begin
      dequeue_now(j, j + 4);
      dequeue_now(j, j + 8);
    end
    wait_responses(3000);
    script_wait[j] = 1'b1;
    script_spacing[j] = 6;
    measure_latency = 1'b1;
  endtask

  // One probe of the latency run. Port j and the ports between it and
  // partition j + distance fill their home partitions with the heads of
  // their queues. A second cell of queue j then finds no bank bound to port
  // j without a head and takes the first empty bank in port j's order, the
  // first bank of partition j + distance. With no spares, BANK_AWAKE shows
  // where the cells are.
  task automatic latency_probe(input int j, input int distance);
    int target;
    int port;
    logic [15:0] expected;
    target = (j + distance) % 4;
    expected = 16'h0001 << (4 * target);
    for (int m = 0; m < distance; m++)
      expected |= 16'h000F << (4 * ((j + m) % 4));
    for (int k = 0; k < queues_per_port; k++) begin
      for (int m = 0; m < distance; m++) begin
        port = (j + m) % 4;
        ingress(port, 64'h1 << (port + 4 * k), 4, 4, 1);
      end
      wait_ingress(200);
      wait_cycles(10);
    end
    ingress(j, 64'h1 << j, 4, 4, 1);
    wait_ingress(200);
    wait_cycles(10);
    register_write(SPARE_COUNT, 0);
    wait_awake(expected, 100);

    // heads from the own partition, then the probe, then empty polls
    @(negedge clk);
    measure_latency = 1'b1;
    tm_mode[j] = 2;
    script_wait[j] = 1'b1;
    script_spacing[j] = 6;
    for (int k = 0; k < queues_per_port; k++) begin
      dequeue(j, j + 4 * k);
      wait_responses(500);
      if (latency_last[j] > latency_table[j][j])
        latency_table[j][j] = latency_last[j];
    end
    busy_bank_sweep(j, target, expected & ~(16'h000F << (4 * j)));
    dequeue(j, j);
    wait_responses(500);
    latency_table[j][target] = latency_last[j];
    note($sformatf("port %0d from partition %0d: %0d cycles", j, target, latency_last[j]));
    dequeue(j, j);
    dequeue(j, (j + 1) % 4);
    dequeue(j, NUM_QUEUES + j);
    dequeue(j, 63 - j);
    wait_responses(500);
    @(negedge clk);
    measure_latency = 1'b0;
    drain_all(2000);
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 200);
  endtask

  // Uncontended dequeue latency, every port against every partition
  task automatic run_latency();
    int worst;
    strict_empty = 1'b1;
    settle_cycles = 30;
    power_on();
    register_write(WAKE_DELAY, 1);
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 200);
    for (int j = 0; j < port_count; j++)
      for (int distance = 1; distance < port_count; distance++)
        latency_probe(j, distance);
    check_counters(1'b1);

    for (int j = 0; j < port_count; j++) begin
      note($sformatf("port %0d from partitions 0 to 3: %0d %0d %0d %0d cycles", j, latency_table[j][0],
                     latency_table[j][1], latency_table[j][2], latency_table[j][3]));
      for (int k = 0; k < port_count; k++)
        if (latency_table[j][k] == 0)
          fail($sformatf("no latency measured from partition %0d on port %0d", k, j));
    end
    worst = 0;
    for (int j = 0; j < port_count; j++) begin
      note($sformatf("port %0d worst latency: cell %0d, empty %0d", j, latency_worst[j], latency_worst_empty[j]));
      if (latency_worst[j] > worst)
        worst = latency_worst[j];
      if (latency_worst_empty[j] > worst)
        worst = latency_worst_empty[j];
      if (latency_worst[j] == 0)
        fail($sformatf("no cell latency measured on port %0d", j));
    end
    $display("FIGURE dequeue_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("dequeue latency %0d above the limit of %0d", worst, LATENCY_LIMIT));

    run_back_to_back();
    run_write_pacing();
    run_worst_case();
  endtask

  // Beats of queued responses on one port, with no idle cycle from the first
  // to the last
  task automatic expect_stream(input int port, input int beats, input string what);
    int waited;
    int seen;
    waited = 0;
    while (rd_valid[port] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail($sformatf("rd%0d: %s never started", port, what));
    end
    seen = 0;
    while (seen < beats) begin
      if (rd_valid[port] !== 1'b1)
        fail($sformatf("rd%0d: %s has an idle cycle after %0d of %0d beats", port, what, seen, beats));
      seen++;
      @(negedge clk);
    end
  endtask

  // Full cells read by one port from one bank and from two banks, with the
  // requests already waiting. Each read takes the least wait that fits the
  // egress output and the bank, and both uses last four cycles, so each cell
  // follows the one before back to back.
  task automatic run_back_to_back();
    int cells = 6;
    int queue;
    int other;
    note("queued reads from one bank and from two banks");
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end
    for (int j = 0; j < port_count; j++) begin
      queue = j;
      other = j + 4;

      // the head in the first empty bank, the rest together in the next
      ingress(j, 64'h1 << queue, 4, 4, cells);
      wait_ingress(300);
      wait_cycles(40);
      @(negedge clk);
      for (int k = 0; k < cells; k++)
        dequeue_now(j, queue);
      expect_stream(j, 4 * cells, $sformatf("queue %0d from one bank", queue));
      wait_responses(300);

      // two heads in two banks, the rest together in a third
      @(negedge clk);
      in_rotate[j] = 1'b1;
      in_last_queue[j] = other;
      ingress_now(j, 64'h1 << queue | 64'h1 << other, 4, 4, 2 * cells);
      wait_ingress(300);
      wait_cycles(40);
      @(negedge clk);
      in_rotate[j] = 1'b0;
      for (int k = 0; k < cells; k++) begin
        dequeue_now(j, queue);
        dequeue_now(j, other);
      end
      expect_stream(j, 8 * cells, $sformatf("queues %0d and %0d alternating", queue, other));
      wait_responses(300);
      check_all_read();
    end
    check_counters(1'b1);
    run_bank_sweep();
  endtask

  // Queued reads on port 3 from every bank. Port 3 places in the order 12 to
  // 15, then 0 to 11. Heads of other queues hold the banks before bank b in
  // that order, so the probe queue's head takes the bank before b or the
  // last free bank of P3, and its other cells bank b. The heads of port 3's
  // other queues hold banks 12 to 14, and each other port's heads fill its
  // own partition from its first bank. Bank 12 comes last, with every bank
  // holding a head, so the probe's cells all go to the bound bank with heads
  // first in port 3's order.
  task automatic run_bank_sweep();
    int cells = 5;
    int probe = 3;
    int bank_count = 16;
    int rest;
    int filler;
    note("queued reads from every bank");
    for (int step = 0; step < bank_count; step++) begin
      rest = (13 + step) % 16;
      if (step >= 1 && step <= 3) begin
        filler = probe + 4 * step;
        ingress(probe, 64'h1 << filler, 4, 4, 1);
        wait_ingress(200);
        wait_cycles(8);
      end else if (step >= 4) begin
        filler = (step - 4) / 4 + 4 * ((step - 4) % 4);
        ingress(filler % 4, 64'h1 << filler, 4, 4, 1);
        wait_ingress(200);
        wait_cycles(8);
      end

      // bank 12: the probe's head takes it from queue 7's head, which moves
      // to bank 15
      if (step == bank_count - 1) begin
        rest = 12;
        dequeue(probe, probe + 4);
        wait_responses(300);
        ingress(probe, 64'h1 << probe, 4, 4, 1);
        wait_ingress(200);
        wait_cycles(8);
        ingress(probe, 64'h1 << (probe + 4), 4, 4, 1);
        wait_ingress(200);
        wait_cycles(8);
        ingress(probe, 64'h1 << probe, 4, 4, cells - 1);
      end else begin
        ingress(probe, 64'h1 << probe, 4, 4, cells);
      end
      wait_ingress(300);
      wait_cycles(40);
      dequeue(probe, probe);
      wait_responses(300);
      @(negedge clk);
      for (int k = 1; k < cells; k++)
        dequeue_now(probe, probe);
      expect_stream(probe, 4 * (cells - 1), $sformatf("queue %0d from bank %0d", probe, rest));
      wait_responses(300);
    end
    drain_all(2000);
    check_counters(1'b1);
  endtask

  // One write port alone with 5-beat packets at full rate. A short cell
  // holds the write lane for its one beat only, so the port must take a beat
  // in every cycle from its first to its last but for a few cycles of start-up.
  task automatic run_write_pacing();
    int packets = 90;
    int beats = 5 * packets;
    int startup_cycles = 4;
    int beats_before;
    int first_cycle;
    int waited;
    int lost;
    note("write pacing of 5-beat packets");
    for (int p = 0; p < port_count; p++) begin
      beats_before = count_write_beats[p];
      ingress(p, 64'h1 << (p + 4), 5, 5, packets);
      waited = 0;
      while (count_write_beats[p] == beats_before) begin
        @(negedge clk);
        waited++;
        if (waited > 50)
          fail($sformatf("wr%0d took no beat", p));
      end
      first_cycle = cycle;
      while (count_write_beats[p] - beats_before < beats) begin
        @(negedge clk);
        if (cycle - first_cycle > 2 * beats)
          fail($sformatf("wr%0d took %0d of %0d beats in %0d cycles", p, count_write_beats[p] - beats_before, beats,
                         cycle - first_cycle));
      end
      lost = cycle - first_cycle + 1 - beats;
      note($sformatf("wr%0d took %0d beats of 5-beat packets in %0d cycles", p, beats, beats + lost));
      if (lost > startup_cycles)
        fail($sformatf("wr%0d took %0d beats of 5-beat packets in %0d cycles, at most %0d allowed", p, beats,
                       beats + lost, beats + startup_cycles));
      wait_ingress(600);
      wait_cycles(40);
      drain_all(3000);
    end
    check_counters(1'b1);
  endtask

  task automatic background_traffic();
    for (int p = 0; p < port_count; p++) begin
      in_multiple4[p] = 1'b0;
      in_gap_percent[p] = 10;
      ingress(p, FOREIGN_QUEUES | 64'hFFFF, 1, 12, 1000000);
    end
    traffic_manager(1, 90);
  endtask

  task automatic finish_traffic();
    ingress_stop();
    wait_ingress(3000);
    wait_cycles(200);
    drain_all(8000);
    check_counters(1'b1);
  endtask

  // Core reset alone, mid-traffic and mid-access
  task automatic reset_during_access(input bit write, input int delay);
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    int reset_class;
    register_write(THRESHOLD + 9, 32'h33);
    register_start(write, THRESHOLD + 9, 32'h155);
    while (!reg_req)
      @(negedge clk);
    wait_cycles(delay);
    core_reset(30);
    register_finish(value, error);
    reset_class = host_reset_class;
    reset_classes[reset_class]++;
    if (error)
      fail($sformatf("%s under a core reset flagged an error", write ? "write" : "read"));
    if (!write) begin
      expected = (reset_class == 2) ? 1024 : 32'h33;
      if (value[10:0] !== expected[10:0])
        fail($sformatf("read under a core reset %0d cycles after the request (class %0d) returned %08h, expected %08h",
                       delay, reset_class, value, expected));
    end
    wait_cycles(12);
    check_first_accepts();
    expected = (write && reset_class == 2) ? 32'h155 : 1024;
    register_expect(THRESHOLD + 9, expected, 32'h7FF,
                    $sformatf("THRESHOLD9 after a %s %0d cycles into the access (class %0d)",
                              write ? "write" : "read", delay, reset_class));
    if (trace)
      note($sformatf("%s %0d cycles into the access: class %0d", write ? "write" : "read", delay, reset_class));
  endtask

  task automatic run_reset_core();
    int steps = 18;
    int delays [18] = '{0, 6, 11, 12, 13, 14, 15, 16, 17, 20, 24, 27, 28, 29, 30, 31, 32, 36};
    int delay;
    logic [31:0] value;
    bit error;
    power_on();
    register_write(THRESHOLD + 7, 500);
    register_write(SPARE_COUNT, 3);
    background_traffic();
    wait_cycles(400);

    // write under way: applied after the core leaves reset
    note("core reset during a register write");
    register_start(1'b1, THRESHOLD + 9, 32'h155);
    while (!reg_req)
      @(negedge clk);
    core_reset(10);
    register_finish(value, error);
    if (error)
      fail("write under a core reset flagged an error");
    wait_cycles(12);
    check_first_accepts();
    register_expect(THRESHOLD + 9, 32'h155, 32'h7FF, "THRESHOLD9 written during reset");
    register_expect(THRESHOLD + 7, 1024, 32'h7FF, "THRESHOLD7 after reset");
    register_expect(SPARE_COUNT, 2, 32'h1F, "SPARE_COUNT after reset");
    register_expect(WAKE_DELAY, 16, 32'hFF, "WAKE_DELAY after reset");
    wait_cycles(300);

    // read under way: served after reset, so it returns the reset value
    note("core reset during a register read");
    register_write(THRESHOLD + 7, 32'h33);
    register_start(1'b0, THRESHOLD + 7, '0);
    while (!reg_req)
      @(negedge clk);
    core_reset(9);
    register_finish(value, error);
    if (error || value[10:0] !== 11'd1024)
      fail($sformatf("read under a core reset returned %08h error %0d, expected the reset value 1024", value, error));
    wait_cycles(12);
    check_first_accepts();
    wait_cycles(300);

    // The reset falls at every point of an access, with traffic running. An
    // access acknowledged early in the reset was finished before it.
    note("core reset at every point of a register access");
    for (int step = 0; step < steps; step++) begin
      delay = delays[step];
      reset_during_access(1'b1, delay);
      wait_cycles(40);
      reset_during_access(1'b0, delay);
      wait_cycles(40);
    end
    note($sformatf("accesses served after the reset %0d, acknowledged in it %0d, before it %0d",
                   reset_classes[2], reset_classes[1], reset_classes[0]));
    if (reset_classes[2] == 0 || reset_classes[0] == 0)
      fail("the reset sweep did not reach both ends of an access");

    // no access under way: a new one in the first reg_clk cycle after release
    note("core reset, then an access at once");
    wait_cycles(2);
    core_reset(12);
    register_start(1'b1, SPARE_COUNT, 4);
    register_finish(value, error);
    if (error)
      fail("first write after core reset flagged an error");
    register_expect(SPARE_COUNT, 4, 32'h1F, "SPARE_COUNT written right after reset");
    expect_id();
    wait_cycles(12);
    check_first_accepts();
    wait_cycles(400);
    finish_traffic();
  endtask

  // Register port reset alone, mid-traffic and mid-access
  task automatic run_reset_register();
    logic [31:0] value;
    bit error;
    power_on();
    register_write(SPARE_COUNT, 5);
    register_write(THRESHOLD + 3, 32'h200);
    register_write(WAKE_DELAY, 20);
    background_traffic();
    wait_cycles(300);

    // write under way
    note("register port reset during a write");
    register_start(1'b1, THRESHOLD + 3, 32'h77);
    while (!reg_req)
      @(negedge clk);
    @(posedge reg_clk);
    set_register_reset(1'b0);
    repeat (5) @(posedge reg_clk);
    set_register_reset(1'b1);
    register_start(1'b0, THRESHOLD + 3, '0);
    register_finish(value, error);
    if (error || (value[10:0] !== 11'h200 && value[10:0] !== 11'h077))
      fail($sformatf("THRESHOLD3 reads %08h error %0d after an abandoned write", value, error));
    register_expect(SPARE_COUNT, 5, 32'h1F, "SPARE_COUNT kept over a register port reset");
    register_expect(WAKE_DELAY, 20, 32'hFF, "WAKE_DELAY kept over a register port reset");
    wait_cycles(200);

    // reset while the acknowledge of a read is high
    note("register port reset during a read");
    register_start(1'b0, CELLS_WRITTEN, '0);
    while (reg_ack !== 1'b1)
      @(negedge clk);
    set_register_reset(1'b0);
    repeat (4) @(posedge reg_clk);
    set_register_reset(1'b1);
    register_start(1'b1, THRESHOLD + 4, 32'h66);
    register_finish(value, error);
    if (error)
      fail("first write after a register port reset flagged an error");
    register_expect(THRESHOLD + 4, 32'h66, 32'h7FF, "THRESHOLD4 written right after a register port reset");

    // reset with the request just raised, then a read at once
    register_start(1'b0, FREE_CELLS, '0);
    while (!reg_req)
      @(negedge clk);
    set_register_reset(1'b0);
    repeat (4) @(posedge reg_clk);
    set_register_reset(1'b1);
    expect_id();
    wait_cycles(300);
    reset_release_edges();
    finish_traffic();
  endtask

  // The register port leaves reset through a two-flop synchronizer: it first
  // samples reg_req at the third reg_clk edge after reg_rst_n rises, one edge
  // later than in normal operation. A read raised in the first reg_clk cycle
  // after the release is therefore acknowledged one reg_clk edge later than the
  // same read raised outside a reset. reg_clk runs 5.0025 ns against clk's
  // 1 ns, so reads a few edges apart meet clk at nearly the same phase; a try
  // counts only when the reads before and after the reset took equally long.
  task automatic reset_release_edges();
    int outside;
    int following;
    int released;
    int counted = 0;
    bit released_error;
    logic [31:0] value;
    note("register port reset release: the first access is seen one reg_clk edge late");
    for (int attempt = 0; attempt < 3; attempt++) begin
      register_read(ID, value);
      outside = host_ack_wait;
      set_register_reset(1'b0);
      repeat (4) @(posedge reg_clk);
      register_start(1'b0, ID, '0);
      set_register_reset(1'b1);
      register_finish(value, released_error);
      released = host_ack_wait;
      if (released_error || (value !== 32'h504200A0 && value !== 32'h504200B0))
        fail($sformatf("first read following a register port release gave %08h error %0d", value, released_error));
      register_read(ID, value);
      following = host_ack_wait;
      note($sformatf("reads took %0d, %0d after the release and %0d reg_clk edges", outside, released, following));
      if (outside == following) begin
        counted++;
        if (released != outside + 1)
          fail($sformatf("the first read following a register port release took %0d reg_clk edges, %0d outside a reset",
                         released, outside));
      end
      repeat (7 + attempt * 13) @(posedge reg_clk);
    end
    if (counted == 0)
      fail("no try of the register port release met equal reads before and after it");
  endtask

  // Deferred cells and time to wake every bank, for one wake delay
  task automatic wake_profile(input int delay, input int cells, output int deferred, output int woken,
                              output int all_awake_cycles);
    logic [31:0] wakes_before;
    logic [31:0] deferred_before;
    logic [31:0] value;
    int start;
    int read_before;
    register_write(WAKE_DELAY, delay);
    wait_awake(16'h0000, 100);
    wait_cycles(40);

    register_read(WAKES, wakes_before);
    register_read(DEFERRED_CELLS, deferred_before);
    ingress(1, 64'h1 << 1, 4, 4, cells);
    wait_ingress(500);
    wait_cycles(40);
    register_read(WAKES, value);
    woken = value - wakes_before;
    register_read(DEFERRED_CELLS, value);
    deferred = value - deferred_before;

    read_before = count_read_cells[1];
    @(negedge clk);
    tm_mode[1] = 2;
    script_wait[1] = 1'b0;
    script_spacing[1] = 0;
    for (int k = 0; k < cells; k++)
      dequeue_now(1, 1);
    wait_responses(1000);
    check_all_read();
    if (count_read_cells[1] - read_before != cells)
      fail($sformatf("%0d of %0d cells came back with WAKE_DELAY %0d", count_read_cells[1] - read_before, cells, delay));
    wait_awake(16'h0000, 100);
    wait_cycles(40);

    start = cycle;
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 100);
    all_awake_cycles = cycle - start;
    register_write(SPARE_COUNT, 0);
    wait_awake(16'h0000, 100);
    note($sformatf("WAKE_DELAY %0d: %0d of %0d cells deferred, %0d wakes, all banks awake after %0d cycles",
                   delay, deferred, cells, woken, all_awake_cycles));
  endtask

  // A bound bank without heads comes before an empty bank. With every bank
  // awake and empty, queues p and p + 4 put their heads in banks 4p and
  // 4p + 1. The second cell of queue p finds no bound bank without a head
  // and takes the next empty bank, 4p + 2, where it is no head. The second
  // cell of queue p + 4 must join it there and leave bank 4p + 3 empty, so
  // with no spares banks 4p to 4p + 2 stay awake.
  task automatic bound_bank_first();
    int steps = 4;
    note("bound bank without heads before an empty bank");
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 200);
    for (int step = 0; step < steps; step++) begin
      for (int p = 0; p < port_count; p++)
        ingress(p, 64'h1 << (p + 4 * (step % 2)), 4, 4, 1);
      wait_ingress(200);
      wait_cycles(12);
    end
    register_write(SPARE_COUNT, 0);
    wait_awake(16'h7777, 100);

    @(negedge clk);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < steps; k++)
        dequeue_now(p, p + 4 * (k % 2));
    wait_responses(500);
    check_all_read();
    wait_awake(16'h0000, 100);
  endtask

  // Wakes: SPARE_COUNT = 0 with every bank asleep, repeated wakes, delay writes mid-wake
  task automatic run_wakes();
    int bursts = 2;
    int delay_writes = 8;
    int packed_cells = 8;
    logic [15:0] kept_banks;
    logic [31:0] value;
    logic [31:0] wakes_before;
    int profile_cells = 8;
    int awake_slack = 30;
    int deferred_one;
    int deferred_zero;
    int deferred_long;
    int woken_one;
    int woken_zero;
    int woken_long;
    int awake_one;
    int awake_zero;
    int awake_long;
    power_on();
    strict_empty = 1'b1;
    settle_cycles = 400;
    register_write(SPARE_COUNT, 0);
    wait_awake(16'h0000, 100);
    register_expect(STATUS, 0, 32'h3, "STATUS with every bank asleep");

    note("one cell with every bank asleep");
    ingress(0, 64'h1 << 1, 4, 4, 1);
    wait_ingress(500);
    wait_cycles(120);
    @(negedge clk);
    tm_mode[1] = 2;
    dequeue(1, 1);
    wait_responses(500);
    if (count_read_cells[1] != 1)
      fail("the cell written with every bank asleep did not come back");
    register_read(WAKES, value);
    if (value == 0)
      fail("WAKES did not count");
    register_read(DEFERRED_CELLS, value);
    note($sformatf("DEFERRED_CELLS %0d after the first cell", value));

    // no spares: later cells join the bank woken for the first one
    note("cells of one egress port with no spare bank");
    wait_awake(16'h0000, 100);
    register_read(WAKES, wakes_before);
    @(negedge clk);
    in_rotate[2] = 1'b1;
    for (int k = 0; k < packed_cells; k++) begin
      ingress(2, 64'h1 << 3 | 64'h1 << 7, 4, 4, 1);
      wait_ingress(500);
      wait_cycles(k == 0 ? 80 : 30);
    end
    in_rotate[2] = 1'b0;
    register_read(BANK_AWAKE, value);
    if ($countones(value[15:0]) != 1)
      fail($sformatf("BANK_AWAKE %04h with %0d cells of egress port 3, expected one bank", value[15:0], packed_cells));
    register_read(WAKES, value);
    if (value - wakes_before != 1)
      fail($sformatf("%0d wakes for %0d cells of egress port 3, expected one", value - wakes_before, packed_cells));
    @(negedge clk);
    tm_mode[3] = 2;
    for (int k = 0; k < packed_cells; k++)
      dequeue_now(3, 3 + 4 * (k % 2));
    wait_responses(1000);
    check_all_read();
    if (count_read_cells[3] != packed_cells)
      fail($sformatf("%0d of %0d cells of egress port 3 came back", count_read_cells[3], packed_cells));
    wait_awake(16'h0000, 100);

    // two bursts across several wakes, with the delay rewritten meanwhile
    register_read(WAKES, wakes_before);
    for (int burst = 0; burst < bursts; burst++) begin
      note($sformatf("burst %0d", burst));
      for (int p = 0; p < port_count; p++) begin
        in_multiple4[p] = 1'b1;
        in_gap_percent[p] = 0;
        ingress(p, 64'hFFFF, 4, 16, 40);
      end
      for (int k = 0; k < delay_writes; k++) begin
        register_write(WAKE_DELAY, (k % 2) ? 3 : 40);
        wait_cycles(37);
      end
      wait_ingress(4000);
      wait_cycles(300);
      register_expect(STATUS, 0, 32'h6, "STATUS after a burst");
    end
    register_read(WAKES, value);
    note($sformatf("%0d wakes in the bursts", value - wakes_before));
    if (value - wakes_before < 4)
      fail($sformatf("only %0d wakes in the bursts", value - wakes_before));
    register_read(DEFERRED_CELLS, value);
    if (value == 0)
      fail("no cell went through the deferral buffer");
    register_write(WAKE_DELAY, 16);
    drain_all(8000);
    check_counters(1'b1);

    // Binding of every bank. Filled in turn with all banks awake and empty,
    // queue p + 4k lands in bank 4p + k. Round k keeps that bank of each
    // port with no spares, so a second cell there may wake nothing.
    note("bank binding, one kept bank per port");
    register_write(WAKE_DELAY, 1);
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end
    for (int round = 0; round < port_count; round++) begin
      register_write(SPARE_COUNT, 16);
      wait_awake(16'hFFFF, 200);
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < queues_per_port; k++) begin
          ingress(p, 64'h1 << (p + 4 * k), 4, 4, 1);
          wait_ingress(200);
          wait_cycles(12);
        end
      wait_cycles(20);
      register_write(SPARE_COUNT, 0);
      kept_banks = '0;
      @(negedge clk);
      for (int p = 0; p < port_count; p++) begin
        kept_banks[4 * p + round] = 1'b1;
        for (int k = 0; k < queues_per_port; k++)
          if (k != round)
            dequeue_now(p, p + 4 * k);
      end
      wait_responses(500);
      wait_awake(kept_banks, 100);

      register_read(WAKES, wakes_before);
      for (int p = 0; p < port_count; p++) begin
        ingress(p, 64'h1 << (p + 4 * round), 4, 4, 1);
        wait_ingress(200);
        wait_cycles(20);
      end
      wait_cycles(20);
      register_read(WAKES, value);
      if (value != wakes_before)
        fail($sformatf("%0d wakes for second cells of the queues in banks %04h", value - wakes_before, kept_banks));
      register_expect(BANK_AWAKE, kept_banks, 32'hFFFF, "BANK_AWAKE after second cells in the kept banks");

      @(negedge clk);
      for (int p = 0; p < port_count; p++) begin
        dequeue_now(p, p + 4 * round);
        dequeue_now(p, p + 4 * round);
      end
      wait_responses(500);
      check_all_read();
      wait_awake(16'h0000, 100);
    end
    bound_bank_first();

    // The same wakes with delays 1 and 0 must look alike at the ports. A
    // delay of 24 shows that both measures follow the delay.
    note("WAKE_DELAY 0 against 1");
    wake_profile(1, profile_cells, deferred_one, woken_one, awake_one);
    wake_profile(0, profile_cells, deferred_zero, woken_zero, awake_zero);
    wake_profile(24, profile_cells, deferred_long, woken_long, awake_long);
    if (woken_one != 1 || woken_zero != 1 || woken_long != 1)
      fail($sformatf("wakes for %0d cells of one port: %0d, %0d and %0d with WAKE_DELAY 1, 0 and 24, expected one each",
                     profile_cells, woken_one, woken_zero, woken_long));
    if (deferred_zero != deferred_one)
      fail($sformatf("%0d cells deferred with WAKE_DELAY 0 and %0d with 1", deferred_zero, deferred_one));
    if (deferred_long <= deferred_one)
      fail($sformatf("%0d cells deferred with WAKE_DELAY 24, no more than the %0d with 1", deferred_long, deferred_one));
    if (awake_zero > awake_one + awake_slack || awake_one > awake_zero + awake_slack)
      fail($sformatf("all banks awake after %0d cycles with WAKE_DELAY 0 and %0d with 1", awake_zero, awake_one));
    if (awake_long < awake_one + 16 * 24)
      fail($sformatf("all banks awake after %0d cycles with WAKE_DELAY 24 and %0d with 1", awake_long, awake_one));
    register_write(WAKE_DELAY, 16);
    check_counters(1'b1);
  endtask

  // With no request waiting and the banks of the deferred cells awake, every
  // drain finds its bank free, so the deferral buffer must empty.
  task automatic wait_drained(input int limit);
    logic [31:0] value;
    int start;
    start = cycle;
    do begin
      register_read(STATUS, value);
      if (cycle - start > limit)
        fail($sformatf("deferral buffer still holds cells after %0d idle cycles", limit));
    end while (value[1]);
  endtask

  // The drain of a deferred next cell against the dequeue of its head. Bank
  // 4 is filled to its last slot, so the second cell of queue 1 must wait in
  // the deferral buffer for bank 5 to wake, and the head is dequeued around
  // the cycle of that drain. Port 2 then sends 32 cells while bank 8 wakes
  // with a long delay, so every deferral entry holds one of them, the second
  // cell's old entry too. Queue 1 is requested again behind a read that keeps
  // the egress output busy, and the second cell must come from its bank.
  task automatic drain_against_dequeue();
    int fill = 63;
    int burst = 32;
    int first_offset = 27;
    int offsets = 12;
    int drain_limit = 1000;
    int start;
    int read_before;
    logic [31:0] deferred_before;
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    note("drain of a next cell against the dequeue of the head");
    register_write(SPARE_COUNT, 0);
    register_write(WAKE_DELAY, 1);
    wait_awake(16'h0000, 100);
    @(negedge clk);
    for (int j = 1; j < 3; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end
    ingress(1, 64'h1 << 1, 4, 4, 1);
    wait_ingress(200);
    wait_cycles(40);
    ingress(1, 64'h1 << 5, 4, 4, fill);
    wait_ingress(1000);
    wait_cycles(40);
    register_expect(FREE_CELLS, 1024 - 64, 32'h7FF, "FREE_CELLS with bank 4 full");
    register_expect(BANK_AWAKE, 16'h0010, 32'hFFFF, "BANK_AWAKE with bank 4 full");

    for (int offset = 0; offset < offsets; offset++) begin
      register_write(WAKE_DELAY, 24);
      register_read(DEFERRED_CELLS, deferred_before);
      read_before = count_read_cells[1];
      @(negedge clk);
      start = cycle;
      ingress_now(1, 64'h1 << 1, 4, 4, 1);

      // bank 5's wake has latched its delay before this write lands
      register_start(1'b1, WAKE_DELAY, 250);
      wait_until(start + first_offset + offset);
      dequeue_now(1, 1);
      register_finish(ignored, error);
      if (error)
        fail("write of WAKE_DELAY flagged an error");
      wait_until(start + 60);
      ingress_now(2, 64'h1 << 2, 4, 4, burst);
      wait_ingress(1000);
      wait_cycles(20);
      dequeue_now(1, 5);
      dequeue_now(1, 1);
      wait_responses(300);

      // every few rounds, port 2's cells drain into bank 8 before their reads
      if (offset % 3 == 0)
        wait_drained(drain_limit);
      for (int k = 0; k < burst; k++)
        dequeue_now(2, 2);
      wait_responses(1000);
      if (count_read_cells[1] - read_before != 3)
        fail($sformatf("%0d of 3 cells of port 1 came back with the head dequeued %0d cycles after the second cell",
                       count_read_cells[1] - read_before, first_offset + offset));
      register_read(DEFERRED_CELLS, value);
      if (value - deferred_before != burst + 1)
        fail($sformatf("%0d cells deferred, expected the second cell of queue 1 and %0d of port 2",
                       value - deferred_before, burst));

      // bank 4 full again, with a new head of queue 1, once the other banks sleep
      wait_awake(16'h0010, 100);
      ingress(1, 64'h1 << 1, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(8);
      ingress(1, 64'h1 << 5, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(20);
    end
    register_write(WAKE_DELAY, 16);
    drain_all(3000);
  endtask

  // Deferred heads: direct read, drain against direct read, cells in flight
  task automatic run_deferral();
    int steps = 12;
    int offsets = 16;
    int port;
    int delays [12] = '{2, 10, 20, 30, 40, 48, 54, 58, 62, 66, 72, 84};
    int deltas = 16;
    logic [31:0] value;
    logic [31:0] deferred_before;
    int responses_before;
    power_on();
    strict_empty = 1'b1;
    settle_cycles = 30;
    register_write(SPARE_COUNT, 0);
    wait_awake(16'h0000, 100);
    register_write(WAKE_DELAY, 50);

    for (int step = 0; step < steps; step++) begin
      port = step % 4;
      note($sformatf("two deferred heads on port %0d, dequeue after %0d cycles", port, delays[step]));
      ingress(port, 64'h1 << port, 4, 4, 1);
      wait_ingress(300);
      ingress(port, 64'h1 << (port + 4), 4, 4, 1);
      wait_ingress(300);
      wait_cycles(delays[step]);
      @(negedge clk);
      tm_mode[port] = 2;
      script_wait[port] = 1'b0;
      script_spacing[port] = 0;
      dequeue(port, port + 4);
      wait_cycles(3);
      dequeue(port, port);
      wait_responses(500);
      drain_all(2000);
      wait_awake(16'h0000, 100);
    end

    // A one-cell packet from an outer port is deferred into the bank that
    // wakes for it and requested at once. The request is decided from a few
    // cycles before the grant to well after the deferral write has ended.
    note("outer-port cells deferred into a waking bank and dequeued at once");
    register_write(WAKE_DELAY, 24);
    for (int side = 0; side < 2; side++) begin
      port = side * 3;
      for (int delta = 0; delta < deltas; delta++) begin
        register_read(DEFERRED_CELLS, deferred_before);
        @(negedge clk);
        tm_mode[port] = 2;
        script_wait[port] = 1'b0;
        script_spacing[port] = 0;
        responses_before = count_read_cells[port] + count_empty[port];
        ingress_now(port, 64'h1 << port, 4, 4, 1);
        wait_cycles(delta);
        dequeue_now(port, port);
        measure_latency = 1'b1;
        wait_ingress(300);
        wait_responses(500);
        measure_latency = 1'b0;
        if (count_read_cells[port] + count_empty[port] != responses_before + 1)
          fail($sformatf("the request %0d cycles after the first beat got no response", delta));
        drain_all(2000);
        register_read(DEFERRED_CELLS, value);
        if (value != deferred_before + 1)
          fail($sformatf("the cell of wr%0d, requested %0d cycles after its first beat, was not deferred", port, delta));
        register_expect(STATUS, 0, 32'h2, "STATUS deferral bit after a direct read");
        wait_awake(16'h0000, 100);
      end
    end

    note("cells dequeued while their write is under way");
    register_write(SPARE_COUNT, 2);
    register_write(WAKE_DELAY, 16);
    wait_cycles(200);
    for (int offset = 0; offset < offsets; offset++) begin
      port = offset % 4;
      ingress(port, 64'h1 << (port + 8), 4, 4, 1);
      wait_ingress(300);
      wait_cycles(offset);
      @(negedge clk);
      tm_mode[port] = 2;
      dequeue(port, port + 8);
      wait_responses(500);
      drain_all(2000);
    end
    drain_against_dequeue();
    check_counters(1'b1);
  endtask

  // A one-row write waiting in the pending register of a bank, and a read of
  // that bank decided behind a busy egress output. Queue 5 has its head in
  // bank 4 and its second cell in bank 5, so a one-beat cell of write port 3
  // for queue 1 takes bank 5, the bank bound to port 1 without a head. The
  // two reads of queue 5 are requested around that grant, and the second
  // waits for the first one's beats on rd1.
  task automatic pending_write_against_read();
    int offsets = 13;
    int start;
    int read_before;
    note("one-row write against a read of the same bank");
    @(negedge clk);
    tm_mode[1] = 2;
    script_wait[1] = 1'b0;
    script_spacing[1] = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      read_before = count_read_cells[1];
      ingress(1, 64'h1 << 5, 4, 4, 2);
      wait_ingress(200);
      wait_cycles(30);
      @(negedge clk);
      start = cycle;
      ingress_now(3, 64'h1 << 1, 1, 1, 1);
      wait_until(start + offset);
      dequeue_now(1, 5);
      dequeue_now(1, 5);
      wait_ingress(200);
      wait_responses(300);
      wait_cycles(20);
      dequeue(1, 1);
      wait_responses(300);
      if (count_read_cells[1] - read_before != 3)
        fail($sformatf("%0d of 3 cells came back with the reads requested %0d cycles after the one-beat cell",
                       count_read_cells[1] - read_before, offset));
    end
    check_all_read();
  endtask

  // Order on every port with near and far banks, contention and empties
  task automatic run_order();
    int fill_cells = 12;
    int queues [4][$];
    int requests [4][$];
    int index;
    int swap;
    int start;
    int expected;
    int accepted_before;
    int first_cycle;
    int last_cycle;
    int base_requests;
    int burst_base [4];
    int burst_first [4];
    int burst_last [4];
    bit burst_open;
    power_on();
    strict_empty = 1'b1;
    settle_cycles = 60;
    register_write(WAKE_DELAY, 1);
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 200);

    // one head in every bank: port j's queues bind banks 4j to 4j+3
    for (int j = 0; j < port_count; j++)
      for (int k = 0; k < queues_per_port; k++)
        queues[j].push_back(4 * k + j);
    foreach (queues[j])
      foreach (queues[j][k]) begin
        ingress(0, 64'h1 << queues[j][k], 4, 4, 1);
        wait_ingress(200);
        wait_cycles(8);
      end

    // Back-to-back cells from one port to a far and then a near bank. With
    // every bank holding a head, cells for port 0's queues go to bank 0 and
    // cells for port 3's to bank 12.
    note("back-to-back cells to far and near banks");
    @(negedge clk);
    in_rotate[0] = 1'b1;
    in_rotate[3] = 1'b1;
    ingress(0, 64'h1 << 3 | 64'h1 << 0, 4, 4, 16);
    ingress(3, 64'h1 << 4 | 64'h1 << 7, 4, 4, 16);
    wait_ingress(500);
    wait_cycles(80);

    // every port at once, queues shuffled, with empty and foreign requests
    note("requests on every port, shuffled");
    for (int j = 0; j < port_count; j++) begin
      for (int q = j; q < queue_count; q += 4)
        for (int n = 0; n <= queue_done_cells[q]; n++)
          requests[j].push_back(q);
      requests[j].push_back((j + 1) % 4);
      requests[j].push_back(NUM_QUEUES + j);
      requests[j].push_back(40 + j);
      requests[j].push_back(63);
      for (int k = requests[j].size() - 1; k > 0; k--) begin
        index = $urandom_range(k);
        swap = requests[j][k];
        requests[j][k] = requests[j][index];
        requests[j][index] = swap;
      end
    end
    @(negedge clk);
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
      foreach (requests[j][k]) begin
        script_queue[j][script_length[j] % SCRIPT_DEPTH] = requests[j][k];
        script_length[j]++;
      end
    end
    wait_responses(3000);
    check_all_read();
    check_counters(1'b1);

    // at rest, four tokens and 16 credits take four requests in four cycles
    note("four requests in four cycles on every port");
    wait_cycles(20);
    while (tm_pending[0] != 0 || tm_pending[1] != 0 || tm_pending[2] != 0 || tm_pending[3] != 0
           || tm_buffer[0] != 0 || tm_buffer[1] != 0 || tm_buffer[2] != 0 || tm_buffer[3] != 0)
      @(negedge clk);
    @(negedge clk);
    for (int j = 0; j < port_count; j++) begin
      if (credits_given[j] - credits_used[j] < 16)
        fail($sformatf("dq%0d holds only %0d credits before the four requests", j, credits_given[j] - credits_used[j]));
      burst_base[j] = accepted_requests[j];
      burst_first[j] = -1;
      burst_last[j] = -1;
      for (int k = 0; k < 4; k++)
        dequeue_now(j, (k % 2) ? NUM_QUEUES + j : 63 - j);
    end
    start = cycle;
    do begin
      @(negedge clk);
      burst_open = 1'b0;
      for (int j = 0; j < port_count; j++) begin
        if (burst_first[j] < 0 && accepted_requests[j] != burst_base[j])
          burst_first[j] = cycle;
        if (burst_last[j] < 0 && accepted_requests[j] - burst_base[j] >= 4)
          burst_last[j] = cycle;
        if (burst_last[j] < 0)
          burst_open = 1'b1;
      end
      if (cycle - start > 100)
        fail("four requests per port were not all accepted");
    end while (burst_open);
    for (int j = 0; j < port_count; j++)
      if (burst_last[j] - burst_first[j] != 3)
        fail($sformatf("dq%0d took four requests in %0d cycles at rest", j, burst_last[j] - burst_first[j] + 1));
    wait_responses(500);

    // sixteen requests in sixteen cycles with 64 credits
    note("sixteen requests back to back");
    for (int k = 0; k < fill_cells; k++) begin
      ingress(0, 64'h1 << ((k % 2) * 4), 4, 4, 1);
      wait_ingress(200);
    end
    wait_cycles(60);
    accepted_before = accepted_requests[0];
    @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      script_queue[0][script_length[0] % SCRIPT_DEPTH] = (k < 14) ? (k % 2) * 4 : 8;
      script_length[0]++;
    end
    first_cycle = cycle;
    while (accepted_requests[0] - accepted_before < 16) begin
      @(negedge clk);
      if (cycle - first_cycle > 200)
        fail("sixteen requests were not all accepted");
    end
    last_cycle = cycle;
    note($sformatf("sixteen requests accepted in %0d cycles", last_cycle - first_cycle));
    wait_responses(500);
    check_all_read();

    // empty responses: credits neither leak nor grow
    note("empty polls with credit accounting");
    @(negedge clk);
    tm_free_percent[2] = 40;
    for (int k = 0; k < 300; k++) begin
      script_queue[2][script_length[2] % SCRIPT_DEPTH] = (k % 3 == 0) ? 2 + 4 * (k % 4) : ((k % 3 == 1) ? 63 - 45 * (k % 2) : 1);
      script_length[2]++;
    end
    wait_responses(3000);
    @(negedge clk);
    tm_hold[2] = 1'b1;
    wait_cycles(100);
    while (tm_pending[2] != 0 || tm_buffer[2] != 0)
      @(negedge clk);
    wait_cycles(10);
    expected = credits_given[2] - credits_used[2] - 3;
    base_requests = accepted_requests[2];
    note($sformatf("slice holds %0d credits, so %0d polls must be taken", expected + 3, expected));
    @(negedge clk);
    for (int k = 0; k < expected + 20; k++) begin
      script_queue[2][script_length[2] % SCRIPT_DEPTH] = 63;
      script_length[2]++;
    end
    start = cycle;
    while (cycle - start < 600)
      @(negedge clk);
    if (accepted_requests[2] - base_requests != expected)
      fail($sformatf("dq2 took %0d polls with credits held back, expected %0d", accepted_requests[2] - base_requests, expected));

    // the count saturates at 255
    note("credit count saturation");
    @(negedge clk);
    script_position[2] = script_length[2];
    tm_bonus[2] += 300;
    wait_cycles(320);
    while (tm_pending[2] != 0 || tm_buffer[2] != 0 || outstanding(2) != 0)
      @(negedge clk);
    wait_cycles(10);
    base_requests = accepted_requests[2];
    @(negedge clk);
    for (int k = 0; k < 280; k++) begin
      script_queue[2][script_length[2] % SCRIPT_DEPTH] = 63;
      script_length[2]++;
    end
    start = cycle;
    while (cycle - start < 1200)
      @(negedge clk);
    if (accepted_requests[2] - base_requests != 252)
      fail($sformatf("dq2 took %0d polls from a saturated count, expected 252", accepted_requests[2] - base_requests));
    @(negedge clk);
    script_position[2] = script_length[2];
    tm_hold[2] = 1'b0;
    wait_cycles(20);
    wait_responses(500);
    pending_write_against_read();
    check_counters(1'b1);
  endtask

  // Valid gaps inside cells, shared queues, packets that start together
  task automatic run_gaps();
    int rounds = 8;
    power_on();
    note("two ports start packets for one queue in the same cycle");
    for (int round = 0; round < rounds; round++) begin
      @(negedge clk);
      in_queue_mask[0] = 64'h1 << 5;
      in_length_min[0] = 5 + round;
      in_length_max[0] = 5 + round;
      in_goal[0] = in_sent[0] + 1;
      in_queue_mask[2] = 64'h1 << 5;
      in_length_min[2] = 12;
      in_length_max[2] = 12;
      in_goal[2] = in_sent[2] + 1;
      in_queue_mask[1] = 64'h1 << 6;
      in_length_min[1] = 9;
      in_length_max[1] = 9;
      in_goal[1] = in_sent[1] + 1;
      in_queue_mask[3] = 64'h1 << 6;
      in_length_min[3] = 3 + round;
      in_length_max[3] = 3 + round;
      in_goal[3] = in_sent[3] + 1;
      in_gap_percent[1] = 25;
      in_gap_percent[3] = 25;
      wait_ingress(500);
    end
    wait_cycles(100);
    drain_all(3000);

    note("random valid gaps at full rate");
    for (int p = 0; p < port_count; p++) begin
      in_multiple4[p] = 1'b0;
      in_gap_percent[p] = 30;
      ingress(p, FOREIGN_QUEUES | 64'hFFFF, 1, 16, 1000000);
    end
    traffic_manager(1, 70);
    wait_cycles(1500);
    finish_traffic();
  endtask

  // Enqueue and dequeue meeting on a one-cell queue, back-to-back dequeues
  task automatic packet_against_write(input int port, input int queue, input int length, input int offset);
    int full_cell = 4;
    int cells_before;
    int waited;
    ingress(port, 64'h1 << queue, length, length, 1);
    wait_ingress(300);
    wait_cycles(offset);
    dequeue_now(port, queue);
    dequeue_now(port, queue);
    cells_before = count_read_cells[port];
    waited = 0;
    while (rd_valid[port] !== 1'b1 && rd_empty[port] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail($sformatf("rd%0d: no response for queue %0d", port, queue));
    end
    // The second request may be decided before the second cell is granted
    // and then gets an empty response, but a second cell that comes must
    // follow the first without an idle cycle.
    if (rd_valid[port] === 1'b1) begin
      for (int beat = 0; beat < full_cell; beat++) begin
        if (rd_valid[port] !== 1'b1)
          fail($sformatf("rd%0d: first cell of a %0d-beat packet requested %0d cycles after its last beat has a gap",
                         port, length, offset));
        @(negedge clk);
      end
      waited = 0;
      while (rd_valid[port] !== 1'b1 && rd_empty[port] !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > 100)
          fail($sformatf("rd%0d: no second response for queue %0d", port, queue));
      end
      if (rd_valid[port] === 1'b1 && waited != 0)
        fail($sformatf("rd%0d: %0d-beat packet requested %0d cycles after its last beat has %0d idle cycles between its cells",
                       port, length, offset, waited));
    end
    wait_responses(300);
    while (count_read_cells[port] - cells_before < 2) begin
      dequeue(port, queue);
      wait_responses(300);
    end
    check_all_read();
  endtask

  // Every traffic manager issues scripted requests, as soon as they are given
  task automatic scripted_ports();
    @(negedge clk);
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end
  endtask

  // Finding 14 of the pipeline model: a queue of three one-beat cells is
  // requested in every cycle while a fourth cell arrives, so that its grant
  // falls next to the first dequeue. A queue that held three cells is
  // dequeued again two cycles later, taking the next cell from the link
  // macro's output, so the first three cells start on rd<j> at most two
  // cycles apart. A fourth request decided before the fourth grant gets an
  // empty response.
  task automatic redequeue_against_grant();
    int offsets = 12;
    int ports = 2;
    int queue;
    int start;
    int data_cycles [$];
    note("dequeues every other cycle against a grant into the queue");
    for (int j = 0; j < ports; j++) begin
      queue = j + 8;
      for (int offset = 0; offset < offsets; offset++) begin
        ingress(j, 64'h1 << queue, 1, 1, 3);
        wait_ingress(200);
        wait_cycles(30);
        @(negedge clk);
        start = cycle;
        ingress_now(j, 64'h1 << queue, 1, 1, 1);
        wait_until(start + offset);
        response_cycles[j].delete();
        response_empties[j].delete();
        log_responses = 1'b1;
        for (int k = 0; k < 4; k++)
          dequeue_now(j, queue);
        wait_ingress(200);
        wait_responses(300);
        log_responses = 1'b0;
        data_cycles.delete();
        for (int k = 0; k < response_cycles[j].size(); k++)
          if (!response_empties[j][k])
            data_cycles.push_back(response_cycles[j][k]);
        if (data_cycles.size() < 3)
          fail($sformatf("rd%0d: %0d of the three queued cells came back", j, data_cycles.size()));
        for (int k = 1; k < 3; k++)
          if (data_cycles[k] - data_cycles[k - 1] > 2)
            fail($sformatf("rd%0d: cells %0d and %0d of queue %0d start %0d cycles apart, at most 2 allowed",
                           j, k - 1, k, queue, data_cycles[k] - data_cycles[k - 1]));
        drain_all(1000);
        scripted_ports();
      end
    end
  endtask

  // Finding 15: two write ports send cells for two one-cell queues whose
  // tails share a link macro. Queues 0 and 4 have their heads in slot 0 of
  // banks 0 and 1, both in macro 0, so the two grants do not pair. Queue 0
  // is also dequeued around the grants.
  task automatic grants_on_one_macro();
    int steps = 15;
    int start;
    int read_before;
    int lead;
    int request;
    note("grants into one-cell queues with tails in one link macro");
    for (int step = 0; step < steps; step++) begin
      lead = step % 3;
      request = 2 + step / 3;
      read_before = count_read_cells[0];
      ingress(0, 64'h1 << 0, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(10);
      ingress(1, 64'h1 << 4, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(30);
      @(negedge clk);
      start = cycle;
      ingress_now(0, 64'h1 << 0, 4, 4, 1);
      wait_until(start + lead);
      ingress_now(1, 64'h1 << 4, 4, 4, 1);
      wait_until(start + request);
      dequeue_now(0, 0);
      wait_ingress(200);
      wait_responses(300);
      drain_all(1000);
      scripted_ports();
      if (count_read_cells[0] - read_before != 4)
        fail($sformatf("%0d of 4 cells of queues 0 and 4 came back", count_read_cells[0] - read_before));
    end
  endtask

  // Finding 16: a one-beat cell of queue 1 is requested as soon as it is
  // queued, and a one-beat cell of queue 5 arrives so that its grant can take
  // the slot that the dequeue frees, while the write and the read of the
  // first cell are still ahead. Both cells must come back with their data.
  task automatic slot_reused_at_once();
    int requests = 3;
    int spacings = 10;
    int start;
    int read_before;
    note("slot granted again while its old cell is still booked");
    for (int request = 0; request < requests; request++)
      for (int spacing = 0; spacing < spacings; spacing++) begin
        read_before = count_read_cells[1];
        @(negedge clk);
        start = cycle;
        ingress_now(1, 64'h1 << 1, 1, 1, 1);
        while (cycle <= start + spacing || cycle <= start + 4 + request) begin
          if (cycle == start + spacing)
            ingress_now(2, 64'h1 << 5, 1, 1, 1);
          if (cycle == start + 4 + request)
            dequeue_now(1, 1);
          @(negedge clk);
        end
        wait_ingress(200);
        wait_responses(300);
        dequeue(1, 5);
        wait_responses(300);
        drain_all(1000);
        scripted_ports();
        if (count_read_cells[1] - read_before != 2)
          fail($sformatf("%0d of 2 cells came back with the second cell %0d cycles after the first",
                         count_read_cells[1] - read_before, spacing));
      end
  endtask

  task automatic run_one_cell();
    int last_length = 8;
    int last_request_offset = 8;
    int last_offset = 4;
    int deltas = 11;
    int spacings = 4;
    int queue;
    power_on();
    register_write(SPARE_COUNT, 4);
    wait_awake(16'h000F, 40);
    strict_empty = 1'b1;
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end

    // One port at a time, so the two decisions see no contention. The
    // request for the old cell is taken from 3 cycles before to 7 cycles
    // after the last beat of the new one, which puts the dequeue decision
    // from 6 cycles before to 4 cycles after the grant.
    note("dequeue of the only cell against the grant of the next");
    settle_cycles = 24;
    for (int j = 0; j < port_count; j++) begin
      queue = j + 12;
      for (int delta = 0; delta < deltas; delta++) begin
        ingress(j, 64'h1 << queue, 4, 4, 1);
        wait_ingress(300);
        wait_cycles(25);
        @(negedge clk);
        ingress_now(j, 64'h1 << queue, 4, 4, 1);
        wait_cycles(delta);
        dequeue_now(j, queue);
        wait_ingress(300);
        wait_responses(300);
        wait_cycles(25);
        dequeue(j, queue);
        wait_responses(300);
        dequeue(j, queue);
        wait_responses(300);
        check_all_read();
      end
    end

    // Requests for a queue of three cells, 1 to 4 cycles apart, each port
    // alone, on every queue
    note("back-to-back requests for one queue");
    for (int q = 0; q < queue_count; q++) begin
      queue = (q % 4) * 4 + q / 4;
      for (int spacing = 0; spacing < spacings; spacing++) begin
        ingress(queue % 4, 64'h1 << queue, 1, 4, 3);
        wait_ingress(300);
        wait_cycles(30);
        @(negedge clk);
        script_spacing[queue % 4] = spacing;
        for (int k = 0; k < 4; k++)
          dequeue_now(queue % 4, queue);
        wait_responses(300);
        check_all_read();
      end
      @(negedge clk);
      script_spacing[queue % 4] = 0;
    end

    // Packets of two cells requested while they are written. The second
    // cell is sent right after the first on the write lane, so when the read
    // of the first cell waits for its write, the second still follows it back
    // to back.
    note("two-cell packets requested while they are written");
    for (int j = 0; j < port_count; j++) begin
      queue = j;
      for (int length = 5; length <= last_length; length++)
        for (int offset = 0; offset <= last_request_offset; offset++)
          packet_against_write(j, queue, length, offset);
    end
    check_counters(1'b1);

    // every port at once, over a wider range
    note("one-cell queues on every port at once");
    settle_cycles = 40;
    for (int offset = -12; offset <= last_offset; offset++) begin
      // the head, placed long ago
      for (int j = 0; j < port_count; j++)
        ingress(j, 64'h1 << (j + 12), 4, 4, 1);
      wait_ingress(300);
      wait_cycles(50);

      // dequeue the head while the next cell is enqueued
      if (offset < 0) begin
        for (int j = 0; j < port_count; j++)
          ingress(j, 64'h1 << (j + 12), 4, 4, 1);
        wait_cycles(-offset);
        for (int j = 0; j < port_count; j++)
          dequeue(j, j + 12);
      end else begin
        for (int j = 0; j < port_count; j++)
          dequeue(j, j + 12);
        wait_cycles(offset);
        for (int j = 0; j < port_count; j++)
          ingress(j, 64'h1 << (j + 12), 4, 4, 1);
      end
      wait_ingress(300);
      wait_responses(300);
      wait_cycles(50);
      for (int j = 0; j < port_count; j++)
        dequeue(j, j + 12);
      wait_responses(300);
      for (int j = 0; j < port_count; j++)
        dequeue(j, j + 12);
      wait_responses(300);
      check_all_read();
    end
    check_counters(1'b1);

    // cases of the pipeline model's findings, with every bank awake
    register_write(WAKE_DELAY, 1);
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 200);
    scripted_ports();
    settle_cycles = 24;
    redequeue_against_grant();
    grants_on_one_macro();
    slot_reused_at_once();
    check_counters(1'b1);
  endtask

  // Drop grants behind a grant that waits for its bank. Only bank 0 is
  // awake, bound to egress port 0 by a resident cell. Write ports 1 to 3
  // overbook it with three cells each for queue 4 while write port 0 sends
  // a cell, a 12-beat packet for queue 12 at its threshold of 0 and another
  // cell. The three drop grants queue behind the waiting grant.
  task automatic drops_behind_wait();
    int offsets = 12;
    int writers = 3;
    int admitted = 2 + writers * 3;
    int read_before;
    logic [31:0] dropped_before;
    logic [31:0] value;
    note("drop grants behind a waiting grant");
    register_write(SPARE_COUNT, 0);
    register_write(WAKE_DELAY, 1);
    register_write(THRESHOLD + 12, 0);
    wait_awake(16'h0000, 100);
    @(negedge clk);
    tm_mode[0] = 2;
    script_wait[0] = 1'b0;
    script_spacing[0] = 0;
    ingress(0, 64'h1 << 0, 4, 4, 1);
    wait_ingress(200);
    wait_awake(16'h0001, 100);

    for (int offset = 0; offset < offsets; offset++) begin
      register_read(PACKETS_DROPPED, dropped_before);
      read_before = count_read_cells[0];
      @(negedge clk);
      in_plan_queues[0] = '{8, 12, 8};
      in_plan_lengths[0] = '{4, 12, 4};
      in_plan_index[0] = 0;
      for (int p = 1; p <= writers; p++)
        ingress_now(p, 64'h1 << 4, 4, 4, 3);
      wait_cycles(offset);
      ingress_now(0, '0, 1, 1, 3);
      wait_ingress(300);
      wait_cycles(30);
      @(negedge clk);
      in_plan_queues[0].delete();
      in_plan_lengths[0].delete();
      for (int k = 2; k < admitted; k++)
        dequeue_now(0, 4);
      dequeue_now(0, 8);
      dequeue_now(0, 8);
      wait_responses(500);
      if (count_read_cells[0] - read_before != admitted)
        fail($sformatf("%0d of %0d admitted cells came back with port 0 sending %0d cycles after the others",
                       count_read_cells[0] - read_before, admitted, offset));
      register_read(PACKETS_DROPPED, value);
      if (value != dropped_before + 1)
        fail($sformatf("PACKETS_DROPPED0 counted %0d packets, expected the one for queue 12", value - dropped_before));
    end
    drain_all(2000);
    register_write(THRESHOLD + 12, 1024);
  endtask

  // Admission at the threshold against a dequeue of the same queue. Queue 5
  // holds two cells under a threshold of 2, and a packet's first cell meets a
  // dequeue of the queue over a range of cycles. Either outcome is allowed,
  // but the count, the drop counter and the cells returned must agree.
  task automatic admission_against_dequeue();
    int offsets = 16;
    int admitted;
    int dropped;
    int expected;
    logic [31:0] dropped_before;
    logic [31:0] value;
    note("admission at the threshold against a dequeue");
    admitted = 0;
    dropped = 0;
    register_write(THRESHOLD + 5, 2);
    @(negedge clk);
    tm_mode[1] = 2;
    script_wait[1] = 1'b0;
    script_spacing[1] = 0;
    ingress(0, 64'h1 << 5, 4, 4, 2);
    wait_ingress(200);
    wait_cycles(30);

    for (int offset = 0; offset < offsets; offset++) begin
      register_read(PACKETS_DROPPED, dropped_before);
      @(negedge clk);
      ingress_now(0, 64'h1 << 5, 4, 4, 1);
      wait_cycles(offset);
      dequeue_now(1, 5);
      wait_ingress(200);
      wait_responses(300);
      wait_cycles(30);
      register_read(PACKETS_DROPPED, value);
      if (value == dropped_before + 1) begin
        dropped++;
        expected = 1;
      end else if (value == dropped_before) begin
        admitted++;
        expected = 2;
      end else begin
        fail($sformatf("PACKETS_DROPPED0 moved by %0d for one packet", value - dropped_before));
      end
      register_expect(QUEUE_CELLS + 5, expected, 32'h7FF,
                      $sformatf("QUEUE_CELLS5 after a packet %s against a dequeue %0d cycles later",
                                expected == 2 ? "admitted" : "dropped", offset));
      if (expected == 1) begin
        ingress(0, 64'h1 << 5, 4, 4, 1);
        wait_ingress(200);
        wait_cycles(30);
      end
    end
    note($sformatf("packets admitted %0d, dropped %0d", admitted, dropped));
    if (admitted == 0 || dropped == 0)
      fail("the dequeue never met the admission: only one outcome over the range");
    drain_all(2000);
    check_counters(1'b1);
    register_write(THRESHOLD + 5, 1024);
  endtask

  // Threshold drops, full buffer back-pressure, leftover cells over every bank
  task automatic run_admission();
    int small_packets = 6;
    int large_packets = 2;
    int blocked_window = 100;
    logic [31:0] value;
    int held;
    int blocked;
    int accepted_base;
    int read_base;
    power_on();
    drops_possible = 1'b1;
    register_write(THRESHOLD + 5, 3);
    register_write(THRESHOLD + 6, 2);

    note("threshold drops");
    for (int k = 0; k < small_packets; k++) begin
      ingress(0, 64'h1 << 5, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(30);
    end
    for (int k = 0; k < large_packets; k++) begin
      ingress(1, 64'h1 << 6, 12, 12, 1);
      wait_ingress(200);
      wait_cycles(30);
    end
    // queue numbers of other slices, dropped whole at ingress
    @(negedge clk);
    in_rotate[1] = 1'b1;
    ingress(1, FOREIGN_QUEUES, 8, 8, 3);
    wait_ingress(200);
    in_rotate[1] = 1'b0;
    wait_cycles(40);
    register_expect(QUEUE_CELLS + 5, 3, 32'h7FF, "QUEUE_CELLS5 at its threshold");
    register_expect(QUEUE_CELLS + 6, 3, 32'h7FF, "QUEUE_CELLS6 over its threshold");
    register_expect(PACKETS_DROPPED, 3, '1, "PACKETS_DROPPED0");
    register_expect(PACKETS_DROPPED + 4, 4, '1, "PACKETS_DROPPED1");
    register_expect(CELLS_WRITTEN, 3, '1, "CELLS_WRITTEN0");
    register_expect(CELLS_WRITTEN + 4, 3, '1, "CELLS_WRITTEN1");
    drain_all(2000);
    if (count_dropped[0] != 3 || count_dropped[1] != 4)
      fail($sformatf("scoreboard saw %0d and %0d drops, expected 3 and 4", count_dropped[0], count_dropped[1]));
    check_counters(1'b1);
    register_write(THRESHOLD + 5, 1024);
    register_write(THRESHOLD + 6, 1024);
    drops_behind_wait();
    admission_against_dequeue();
    register_write(SPARE_COUNT, 2);
    register_write(WAKE_DELAY, 16);
    drops_possible = 1'b0;

    note("fill the buffer with port 0's queues");
    accepted_base = count_accepted_cells[0] + count_accepted_cells[1] + count_accepted_cells[2] + count_accepted_cells[3];
    read_base = count_read_cells[0] + count_read_cells[1] + count_read_cells[2] + count_read_cells[3];
    accepted_base -= read_base;
    for (int p = 0; p < port_count; p++) begin
      in_rotate[p] = 1'b1;
      in_multiple4[p] = 1'b1;
      in_gap_percent[p] = 0;
      ingress(p, 64'h1 << (4 * p) | 64'h1 << ((4 * p + 8) % 16), 16, 16, 68);
    end
    wait_cycles(1800);
    blocked = 0;
    for (int k = 0; k < blocked_window; k++) begin
      @(negedge clk);
      if ((wr_valid & wr_ready) == 4'b0)
        blocked++;
    end
    if (blocked != 100)
      fail("write ports still take beats with the buffer full");
    register_expect(FREE_CELLS, 0, 32'h7FF, "FREE_CELLS with the buffer full");
    for (int p = 0; p < port_count; p++)
      register_expect(PACKETS_DROPPED + 4 * p, count_dropped[p], '1, "PACKETS_DROPPED with the buffer full");

    note("drain queues 4 and 12 partly, then send to port 1");
    @(negedge clk);
    tm_mode[0] = 2;
    script_wait[0] = 1'b0;
    script_spacing[0] = 0;
    for (int k = 0; k < 128; k++) begin
      script_queue[0][script_length[0] % SCRIPT_DEPTH] = 4 + 8 * (k % 2);
      script_length[0]++;
    end
    wait_responses(2000);
    wait_ingress(1000);
    wait_cycles(50);
    for (int p = 1; p < 3; p++) begin
      in_rotate[p] = 1'b0;
      ingress(p, 64'h1 << (p == 1 ? 1 : 5), 4, 4, 8);
    end
    wait_ingress(1000);
    wait_cycles(60);
    @(negedge clk);
    tm_mode[1] = 2;
    for (int k = 0; k < 9; k++) begin
      script_queue[1][script_length[1] % SCRIPT_DEPTH] = 1;
      script_length[1]++;
      script_queue[1][script_length[1] % SCRIPT_DEPTH] = 5;
      script_length[1]++;
    end
    wait_responses(1000);
    if (read_packet[1] >= 0 || read_packet[5] >= 0 || list_head[1][1] >= 0 || list_head[5][2] >= 0)
      fail("cells for port 1 were not all returned");

    held = count_accepted_cells[0] + count_accepted_cells[1] + count_accepted_cells[2] + count_accepted_cells[3];
    held -= count_read_cells[0] + count_read_cells[1] + count_read_cells[2] + count_read_cells[3];
    held -= accepted_base;
    register_expect(FREE_CELLS, 1024 - held, 32'h7FF, "FREE_CELLS after the partial drain");
    register_expect(QUEUE_CELLS + 1, 0, 32'h7FF, "QUEUE_CELLS1");
    register_expect(QUEUE_CELLS + 5, 0, 32'h7FF, "QUEUE_CELLS5");
    for (int p = 0; p < port_count; p++)
      register_expect(PACKETS_DROPPED + 4 * p, count_dropped[p], '1, "PACKETS_DROPPED after the fill");
  endtask

  // Register map: reset values, masks, read-only and unmapped addresses
  // Compaction registers of b0: reset values, field widths, read-only counters
  task automatic compaction_registers();
    note("compaction registers");
    register_expect(COMPACT_CONTROL, 0, '1, "COMPACT_CONTROL reset");
    register_expect(COMPACT_SOURCE_MAX, 8, '1, "COMPACT_SOURCE_MAX reset");
    register_expect(COMPACT_TARGET_MIN, 16, '1, "COMPACT_TARGET_MIN reset");
    register_expect(COMPACT_INTERVAL, 64, '1, "COMPACT_INTERVAL reset");
    register_expect(CELLS_MOVED, 0, '1, "CELLS_MOVED reset");
    register_expect(MOVES_ABANDONED, 0, '1, "MOVES_ABANDONED reset");
    register_write(COMPACT_SOURCE_MAX, 32'hFFFF_FF85);
    register_expect(COMPACT_SOURCE_MAX, 32'h05, 32'h7F, "COMPACT_SOURCE_MAX");
    register_write(COMPACT_TARGET_MIN, 32'h0000_01AB);
    register_expect(COMPACT_TARGET_MIN, 32'h2B, 32'h7F, "COMPACT_TARGET_MIN");
    register_write(COMPACT_INTERVAL, 32'hFFFF_F9C3);
    register_expect(COMPACT_INTERVAL, 32'h1C3, 32'h3FF, "COMPACT_INTERVAL");
    register_write(COMPACT_CONTROL, 32'hFFFF_FFFF);
    register_expect(COMPACT_CONTROL, 1, 32'h1, "COMPACT_CONTROL");
    register_write(COMPACT_CONTROL, 0);
    register_expect(COMPACT_CONTROL, 0, 32'h1, "COMPACT_CONTROL cleared");
    register_expect_error(1'b1, CELLS_MOVED);
    register_expect_error(1'b1, MOVES_ABANDONED);
    register_expect(CELLS_MOVED, 0, '1, "CELLS_MOVED after a write");
    register_expect(MOVES_ABANDONED, 0, '1, "MOVES_ABANDONED after a write");
  endtask

  // CONTENTION counts cycles in which a request waited for a taken resource
  // (interface, Register map). In an idle slice with every bank awake a lone
  // cell and a lone dequeue never wait, so they leave it unchanged; two ports
  // that send a cell to one queue in the same cycle make one of them wait.
  task automatic lone_cells_contention();
    logic [31:0] value;
    int queue;
    int tries;
    note("contention of lone cells in an idle slice");
    register_write(SPARE_COUNT, 16);
    wait_awake(16'hFFFF, 60);
    tries = 0;
    do begin
      register_read(STATUS, value);
      tries++;
      if (tries > 60)
        fail("STATUS[0] stays set with every bank awake");
    end while (value[0]);
    register_expect(CONTENTION, 0, '1, "CONTENTION in an idle slice");
    for (int j = 0; j < port_count; j++) begin
      tm_mode[j] = 2;
      script_wait[j] = 1'b0;
      script_spacing[j] = 0;
    end
    for (int beats = 1; beats <= 4; beats += 3) begin
      for (int i = 0; i < port_count; i++) begin
        queue = 4 * i + (i + 1) % 4;
        ingress(i, 64'h1 << queue, beats, beats, 1);
        wait_ingress(300);
        wait_cycles(100);
        register_expect(CONTENTION, 0, '1, $sformatf("CONTENTION after a lone %0d-beat cell on port %0d", beats, i));
        dequeue(queue % 4, queue);
        wait_responses(300);
        wait_cycles(100);
        register_expect(CONTENTION, 0, '1, $sformatf("CONTENTION after a lone dequeue on port %0d", queue % 4));
      end
    end
    check_all_read();
    note("contention of two cells for one queue");
    queue = 6;
    @(negedge clk);
    ingress_now(0, 64'h1 << queue, 1, 1, 1);
    ingress_now(3, 64'h1 << queue, 1, 1, 1);
    wait_ingress(300);
    wait_cycles(100);
    register_read(CONTENTION, value);
    if (value == 0)
      fail("CONTENTION stays 0 after two cells for one queue in the same cycle");
    for (int k = 0; k < 2; k++)
      dequeue(queue % 4, queue);
    wait_responses(300);
    check_all_read();
    idle_ports();
    register_write(SPARE_COUNT, 2);
  endtask

  task automatic run_registers();
    int foreign_queues [6] = '{NUM_QUEUES, NUM_QUEUES + 1, 31, 32, 63, 255};
    int b0_addresses [6] = '{COMPACT_CONTROL, COMPACT_SOURCE_MAX, COMPACT_TARGET_MIN, COMPACT_INTERVAL, CELLS_MOVED,
                             MOVES_ABANDONED};
    logic [31:0] value;
    logic [31:0] pattern;
    power_on();
    expect_id();
    register_expect(SPARE_COUNT, 2, '1, "SPARE_COUNT reset");
    register_expect(WAKE_DELAY, 16, '1, "WAKE_DELAY reset");
    register_expect(FREE_CELLS, 1024, '1, "FREE_CELLS reset");
    register_expect(STATUS, 0, 32'hFFFF_FFFE, "STATUS reset");
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < port_count; k++)
        register_expect(CELLS_WRITTEN + 4 * p + k, 0, '1, "port counter reset");
    register_expect(DEFERRED_CELLS, 0, '1, "DEFERRED_CELLS reset");
    register_expect(CONTENTION, 0, '1, "CONTENTION reset");
    for (int q = 0; q < queue_count; q++) begin
      register_expect(THRESHOLD + q, 1024, '1, "THRESHOLD reset");
      register_expect(QUEUE_CELLS + q, 0, '1, "QUEUE_CELLS reset");
    end

    note("writable fields");
    register_write(SPARE_COUNT, 5);
    register_expect(SPARE_COUNT, 5, 32'h1F, "SPARE_COUNT");
    register_write(SPARE_COUNT, 31);
    register_expect(SPARE_COUNT, 16, 32'h1F, "SPARE_COUNT above 16");
    register_write(SPARE_COUNT, 0);
    register_expect(SPARE_COUNT, 0, 32'h1F, "SPARE_COUNT zero");
    register_write(WAKE_DELAY, 32'h1A5);
    register_expect(WAKE_DELAY, 32'hA5, 32'hFF, "WAKE_DELAY");
    register_write(WAKE_DELAY, 0);
    register_expect(WAKE_DELAY, 0, 32'hFF, "WAKE_DELAY zero");
    for (int q = 0; q < queue_count; q++) begin
      pattern = (q * 37 + 5) & 32'h7FF;
      register_write(THRESHOLD + q, pattern | 32'hFFFF_F800);
    end
    for (int q = 0; q < queue_count; q++)
      register_expect(THRESHOLD + q, (q * 37 + 5) & 32'h7FF, 32'h7FF, $sformatf("THRESHOLD%0d", q));

    note("read-only and unmapped addresses");
    register_expect_error(1'b1, ID);
    expect_id();
    register_expect_error(1'b1, STATUS);
    register_expect_error(1'b1, FREE_CELLS);
    register_expect(FREE_CELLS, 1024, 32'h7FF, "FREE_CELLS after a write");
    register_expect_error(1'b1, CELLS_WRITTEN);
    register_expect(CELLS_WRITTEN, 0, '1, "CELLS_WRITTEN0 after a write");
    register_expect_error(1'b1, CONTENTION);
    register_expect_error(1'b1, QUEUE_CELLS + 3);
    register_expect(QUEUE_CELLS + 3, 0, '1, "QUEUE_CELLS3 after a write");
    register_expect_error(1'b0, 12'h00A);
    register_expect_error(1'b0, 12'h00F);
    register_expect_error(1'b0, 12'h025);
    register_expect_error(1'b0, 12'h030);
    read_revision();
    if (revision_b0) begin
      compaction_registers();
    end else begin
      foreach (b0_addresses[k]) begin
        register_expect_error(1'b0, b0_addresses[k]);
        register_expect_error(1'b1, b0_addresses[k]);
      end
      register_expect(STATUS, 0, 32'h8, "STATUS move bit in a0");
    end
    note("THRESHOLD and QUEUE_CELLS of queues outside the slice");
    foreach (foreign_queues[k]) begin
      register_expect_error(1'b0, THRESHOLD + foreign_queues[k]);
      register_expect_error(1'b1, THRESHOLD + foreign_queues[k]);
      register_expect_error(1'b0, QUEUE_CELLS + foreign_queues[k]);
      register_expect_error(1'b1, QUEUE_CELLS + foreign_queues[k]);
    end
    register_expect_error(1'b0, 12'h300);
    register_expect_error(1'b0, 12'hFFF);
    register_expect_error(1'b1, 12'h7FF);
    for (int q = 0; q < queue_count; q++)
      register_expect(THRESHOLD + q, (q * 37 + 5) & 32'h7FF, 32'h7FF, "THRESHOLD after unmapped writes");
    register_expect(SPARE_COUNT, 0, 32'h1F, "SPARE_COUNT after unmapped writes");
    lone_cells_contention();
  endtask

  // Compaction settings, all four registers
  task automatic set_compaction(input bit enable, input int source_max, input int target_min, input int interval);
    register_write(COMPACT_SOURCE_MAX, source_max);
    register_write(COMPACT_TARGET_MIN, target_min);
    register_write(COMPACT_INTERVAL, interval);
    register_write(COMPACT_CONTROL, enable);
  endtask

  task automatic move_counts(output int moved, output int abandoned);
    logic [31:0] value;
    register_read(CELLS_MOVED, value);
    moved = value;
    register_read(MOVES_ABANDONED, value);
    abandoned = value;
  endtask

  // Light traffic with idle slots on every port. Every 48 cycles write port
  // j sends one 4-beat cell for queue j + 4 at step j, and egress port j asks
  // for it 12 cycles later, so no two ports act in the same cycle. The cells
  // land in the leftover banks, and a head there keeps moves off its bank, so
  // every cell is read again before the quiet part of the period. With
  // traffic spread over the whole period, some port's cell always sat in its
  // move's source or target bank in the cycles that were quiet enough.
  localparam int STEADY_PERIOD = 48;
  localparam int STEADY_STEP = 1;
  localparam int STEADY_READ = 12;

  task automatic steady_traffic(input int periods);
    int start;
    int written [4];
    int step;
    @(negedge clk);
    start = cycle;
    for (int j = 0; j < port_count; j++)
      written[j] = 0;
    for (int t = 0; t < STEADY_PERIOD * periods; t++) begin
      wait_until(start + t);
      step = t % STEADY_PERIOD;
      for (int j = 0; j < port_count; j++) begin
        if (step == STEADY_STEP * j) begin
          ingress_now(j, 64'h1 << (j + 4), 4, 4, 1);
          written[j]++;
        end
        if (step == STEADY_STEP * j + STEADY_READ)
          dequeue_now(j, j + 4);
      end
    end
    wait_ingress(200);
    wait_responses(300);
  endtask

  // Awake banks sampled through the register port, as bank-cycles per 1,000
  // cycles. Each sample of BANK_AWAKE counts for the cycles since the last.
  task automatic awake_window(input int span, output int figure, output logic [15:0] last_awake);
    logic [31:0] value;
    longint bank_cycles;
    int start;
    int mark;
    bank_cycles = 0;
    register_read(BANK_AWAKE, value);
    start = cycle;
    mark = cycle;
    while (cycle - start < span) begin
      register_read(BANK_AWAKE, value);
      bank_cycles += $countones(value[15:0]) * (cycle - mark);
      mark = cycle;
    end
    last_awake = value[15:0];
    figure = int'(bank_cycles * 1000 / (mark - start));
  endtask

  // Sustained traffic over leftover cells, compaction off and then on. Each
  // port j first places 140 one-beat cells, every eighth for queue j and the
  // rest for queue j + 4, into banks 4j to 4j + 2 with no spares. Queue j + 4
  // is then read empty, which leaves queue j's cells spread over the three
  // banks, two of them in bank 4j + 2 and no head or next cell there.
  task automatic compaction_under_traffic();
    int cells = 140;
    int periods = 70;
    int settle_periods = 20;
    int span = 2000;
    int figure_off;
    int figure_on;
    int peak_off;
    int peak_on;
    int moved_before;
    int abandoned_before;
    int moved;
    int abandoned;
    logic [15:0] awake_off;
    logic [15:0] awake_on;
    logic [15:0] leftover_banks;
    note("leftover cells over three banks per port");
    register_write(SPARE_COUNT, 0);
    register_write(WAKE_DELAY, 4);
    wait_awake(16'h0000, 100);
    @(negedge clk);
    for (int p = 0; p < port_count; p++) begin
      in_plan_queues[p].delete();
      for (int n = 0; n < cells; n++)
        in_plan_queues[p].push_back(n % 8 == 0 ? p : p + 4);
      in_plan_lengths[p] = '{1};
      in_plan_index[p] = 0;
      ingress_now(p, '0, 1, 1, cells);
    end
    wait_ingress(3000);
    wait_cycles(40);
    for (int p = 0; p < port_count; p++) begin
      in_plan_queues[p].delete();
      in_plan_lengths[p].delete();
    end
    scripted_ports();
    for (int j = 0; j < port_count; j++)
      for (int k = 0; k < cells - (cells + 7) / 8; k++)
        dequeue_now(j, j + 4);
    wait_responses(3000);
    leftover_banks = 16'h7777;
    wait_awake(leftover_banks, 40);

    note("steady traffic, compaction off");
    for (int j = 0; j < port_count; j++)
      latency_peak[j] = 0;
    fork
      steady_traffic(periods);
      awake_window(span, figure_off, awake_off);
    join
    peak_off = 0;
    for (int j = 0; j < port_count; j++)
      if (latency_peak[j] > peak_off)
        peak_off = latency_peak[j];
    note($sformatf("compaction off: BANK_AWAKE %04h, worst latency %0d", awake_off, peak_off));
    $display("FIGURE awake_bank_cycles_per_kcycle_off %0d", figure_off);
    if (awake_off != leftover_banks)
      fail($sformatf("BANK_AWAKE %04h with compaction off, expected %04h", awake_off, leftover_banks));
    if (peak_off > LATENCY_LIMIT)
      fail($sformatf("dequeue latency %0d with compaction off, limit %0d", peak_off, LATENCY_LIMIT));
    if (!revision_b0)
      fail("no compaction in this revision: ID does not read b0, so the rest of the run cannot pass");

    note("steady traffic, compaction on");
    move_counts(moved_before, abandoned_before);
    set_compaction(1'b1, 8, 4, 16);
    for (int j = 0; j < port_count; j++)
      latency_peak[j] = 0;
    fork
      steady_traffic(periods + settle_periods);
      begin
        wait_cycles(STEADY_PERIOD * settle_periods);
        awake_window(span, figure_on, awake_on);
      end
    join
    peak_on = 0;
    for (int j = 0; j < port_count; j++)
      if (latency_peak[j] > peak_on)
        peak_on = latency_peak[j];
    move_counts(moved, abandoned);
    note($sformatf("compaction on: BANK_AWAKE %04h, worst latency %0d, %0d cells moved, %0d moves abandoned",
                   awake_on, peak_on, moved - moved_before, abandoned - abandoned_before));
    $display("FIGURE awake_bank_cycles_per_kcycle %0d", figure_on);
    if (moved == moved_before)
      fail("no cell was moved under steady traffic with compaction on");
    if (abandoned != abandoned_before)
      fail($sformatf("%0d moves abandoned, though no moved cell was dequeued", abandoned - abandoned_before));
    if (awake_on != (leftover_banks & ~16'h4444))
      fail($sformatf("BANK_AWAKE %04h with compaction on, expected banks 4j + 2 asleep (%04h)", awake_on,
                     leftover_banks & ~16'h4444));
    if (figure_on >= figure_off)
      fail($sformatf("awake bank-cycles %0d with compaction on, not below %0d with it off", figure_on, figure_off));
    if (peak_on > LATENCY_LIMIT)
      fail($sformatf("dequeue latency %0d with compaction on, limit %0d", peak_on, LATENCY_LIMIT));
    register_write(COMPACT_CONTROL, 0);
    drain_all(3000);
    check_counters(1'b1);
  endtask

  // Layouts for directed moves. Queue F = j fills bank A and all of bank T
  // but its free slots, queue G = j + 4 holds T's free slots and queue
  // Q = j + 8 is the case: X and Y, its head and next cell, fill A, and the
  // source cells then find no free slot and wake bank S. Reading G frees
  // T, so the move of Q's third cell into T is possible from then on. Port 3
  // keeps all three banks in P3 (local moves). Port 0 also fills banks 1 and
  // 2, so T is bank 3 and S is bank 4 in P1 (moves through the deferral
  // buffer).
  int layout_port [2] = '{3, 0};
  int layout_source [2] = '{14, 4};
  int layout_fill [2] = '{64, 192};
  logic [15:0] layout_banks [2] = '{16'h3000, 16'h000F};
  int target_room = 3;
  logic [15:0] built_banks;

  task automatic build_layout(input int layout);
    int port;
    port = layout_port[layout];
    @(negedge clk);
    in_plan_queues[port].delete();
    for (int n = 0; n < layout_fill[layout]; n++)
      in_plan_queues[port].push_back(port);
    in_plan_queues[port].push_back(port + 4);
    for (int n = 0; n < 64 - target_room; n++)
      in_plan_queues[port].push_back(port);
    in_plan_lengths[port] = '{1};
    in_plan_index[port] = 0;
    ingress_now(port, '0, 1, 1, in_plan_queues[port].size());
  endtask

  task automatic build_layouts(input int first, input int last);
    register_write(COMPACT_CONTROL, 0);
    register_write(SPARE_COUNT, 0);
    register_write(WAKE_DELAY, 1);
    wait_awake(16'h0000, 100);
    built_banks = '0;
    for (int layout = first; layout <= last; layout++) begin
      built_banks |= layout_banks[layout];
      build_layout(layout);
    end
    wait_ingress(3000);
    wait_cycles(40);
    scripted_ports();
    for (int layout = first; layout <= last; layout++) begin
      in_plan_queues[layout_port[layout]].delete();
      in_plan_lengths[layout_port[layout]].delete();
      dequeue_now(layout_port[layout], layout_port[layout]);
      dequeue_now(layout_port[layout], layout_port[layout]);
      dequeue_now(layout_port[layout], layout_port[layout] + 4);
    end
    wait_responses(300);
  endtask

  // One G cell, X and Y, the rest of G, then the source cells of Q. Filler
  // cells of queue j + 12 go into S ahead of the source cells.
  task automatic refill_layout(input int layout, input int sources, input int beats, input int fillers = 0);
    int port;
    port = layout_port[layout];
    @(negedge clk);
    in_plan_queues[port] = '{port + 4, port + 8, port + 8};
    in_plan_lengths[port] = '{1, 4, 4};
    for (int n = 1; n < target_room; n++) begin
      in_plan_queues[port].push_back(port + 4);
      in_plan_lengths[port].push_back(1);
    end
    for (int n = 0; n < fillers; n++) begin
      in_plan_queues[port].push_back(port + 12);
      in_plan_lengths[port].push_back(1);
    end
    for (int n = 0; n < sources; n++) begin
      in_plan_queues[port].push_back(port + 8);
      in_plan_lengths[port].push_back(beats);
    end
    in_plan_index[port] = 0;
    ingress_now(port, '0, 1, 1, in_plan_queues[port].size());
    wait_ingress(500);
    wait_cycles(30);
    in_plan_queues[port].delete();
    in_plan_lengths[port].delete();
    wait_awake(built_banks | 16'h1 << layout_source[layout], 20);
  endtask

  // Free T by reading G, and return the cycle in which the last request was
  // accepted. No move can start before it.
  task automatic release_target(input int layout, output int anchor);
    int port;
    int taken;
    port = layout_port[layout];
    taken = accepted_requests[port];
    @(negedge clk);
    for (int n = 0; n < target_room; n++)
      dequeue_now(port, port + 4);
    while (accepted_requests[port] - taken < target_room)
      @(negedge clk);
    anchor = last_accept[port];
  endtask

  function automatic int cells_held();
    int held;
    held = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      held += queue_done_cells[q] - queue_read_cells[q];
    return held;
  endfunction

  // STATUS and FREE_CELLS read in turn while moves may run. FREE_CELLS may
  // read one less during a move, and counts the move bit seen set. A cell
  // whose request is still unanswered may already have left FREE_CELLS.
  task automatic watch_moves(input int span, inout int seen);
    logic [31:0] value;
    int start;
    int held_before;
    int held_after;
    int unanswered;
    int low;
    int high;
    start = cycle;
    while (cycle - start < span) begin
      register_read(STATUS, value);
      if (value[3])
        seen++;
      held_before = cells_held();
      unanswered = 0;
      for (int p = 0; p < port_count; p++)
        unanswered += outstanding(p);
      register_read(FREE_CELLS, value);
      held_after = cells_held();
      low = 1024 - ((held_before > held_after) ? held_before : held_after) - 1;
      high = 1024 - ((held_before < held_after) ? held_before : held_after) + unanswered;
      if (value[10:0] < low || value[10:0] > high)
        fail($sformatf("FREE_CELLS reads %0d during moves, expected %0d to %0d", value[10:0], low, high));
    end
  endtask

  task automatic empty_queue(input int port, input int queue);
    int tries;
    tries = 0;
    while (queue_done_cells[queue] != queue_read_cells[queue]) begin
      dequeue(port, queue);
      wait_responses(300);
      tries++;
      if (tries > 40)
        fail($sformatf("queue %0d still holds cells after %0d requests", queue, tries));
    end
  endtask

  // Queue Q read empty, and bank S asleep again
  task automatic close_case(input int layout);
    wait_responses(500);
    empty_queue(layout_port[layout], layout_port[layout] + 8);
    wait_cycles(20);
    wait_awake(built_banks, 40);
  endtask

  // Case kinds against one move, events placed from the anchor
  localparam int CASE_PLAIN = 0;
  localparam int CASE_SOURCE_DEQUEUED = 1;
  localparam int CASE_RELINK_LOADING = 2;
  localparam int CASE_TAIL_ENQUEUE = 3;
  localparam int CASE_PATCH_DROPPED = 4;
  localparam int CASE_TWO_MOVES = 5;
  localparam int CASE_TARGET_GRANT = 6;

  int move_bit_seen = 0;

  task automatic move_case(input int layout, input int kind, input int offset, input int beats, output int moved,
                           output int abandoned);
    int port;
    int queue;
    int sources;
    int anchor;
    int moved_before;
    int abandoned_before;
    port = layout_port[layout];
    queue = port + 8;
    sources = (kind == CASE_TWO_MOVES) ? 3 : 1;
    refill_layout(layout, sources, beats);
    move_counts(moved_before, abandoned_before);
    release_target(layout, anchor);
    case (kind)
      CASE_SOURCE_DEQUEUED: begin
        wait_until(anchor + offset);
        for (int n = 0; n < 3; n++)
          dequeue_now(port, queue);
      end
      CASE_RELINK_LOADING: begin
        wait_until(anchor + offset);
        dequeue_now(port, queue);
        wait_cycles(40);
      end
      CASE_TAIL_ENQUEUE: begin
        wait_until(anchor + offset);
        ingress_now(port, 64'h1 << queue, beats, beats, 1);
        wait_ingress(200);
        wait_cycles(40);
      end
      CASE_PATCH_DROPPED: begin
        wait_until(anchor + offset - 3);
        for (int p = 1; p < 3; p++)
          ingress_now(p, 64'h1 << (4 + p), 1, 1, 3);
        wait_until(anchor + offset);
        dequeue_now(port, queue);
        dequeue_now(port, queue);
        wait_ingress(200);
        wait_responses(300);
        for (int p = 1; p < 3; p++)
          empty_queue(p, 4 + p);
      end
      // A cell of G from the port's own write port reaches placement around
      // the move start, when T's registered first free slot is the target.
      CASE_TARGET_GRANT: begin
        wait_until(anchor + offset);
        ingress_now(port, 64'h1 << (port + 4), beats, beats, 1);
        wait_ingress(200);
        wait_cycles(40);
        empty_queue(port, port + 4);
      end
      CASE_TWO_MOVES: begin
        if (offset >= 0) begin
          wait_until(anchor + offset);
          dequeue_now(port, queue);
        end
        watch_moves(200, move_bit_seen);
      end
      default: wait_cycles(100);
    endcase
    wait_cycles(60);
    move_counts(moved, abandoned);
    moved -= moved_before;
    abandoned -= abandoned_before;
    if (kind == CASE_PLAIN) begin
      register_expect(BANK_AWAKE, built_banks, 32'hFFFF, "BANK_AWAKE once the source cell has moved");
      register_expect(FREE_CELLS, 1024 - cells_held(), 32'h7FF, "FREE_CELLS after a move");
      register_expect(QUEUE_CELLS + queue, 3, 32'h7FF, "QUEUE_CELLS of the moved cell's queue");
      register_expect(STATUS, 0, 32'h8, "STATUS move bit at rest");
    end
    if (kind == CASE_TAIL_ENQUEUE)
      sources++;
    if (moved + abandoned > sources)
      fail($sformatf("%0d moves and %0d abandoned for %0d source cells", moved, abandoned, sources));
    close_case(layout);
  endtask

  // A sweep of one case kind over offsets from the anchor
  task automatic move_sweep(input int layout, input int kind, input int first, input int last, input string what,
                            output int moved_total, output int abandoned_total);
    int moved;
    int abandoned;
    moved_total = 0;
    abandoned_total = 0;
    note($sformatf("%s, source in bank %0d, offsets %0d to %0d", what, layout_source[layout], first, last));
    for (int offset = first; offset <= last; offset++) begin
      move_case(layout, kind, offset, 1 + offset % 4, moved, abandoned);
      if (trace)
        note($sformatf("offset %0d: %0d moved, %0d abandoned", offset, moved, abandoned));
      moved_total += moved;
      abandoned_total += abandoned;
    end
    note($sformatf("%0d moved, %0d abandoned", moved_total, abandoned_total));
    if (moved_total == 0)
      fail($sformatf("%s: no cell was moved over the sweep", what));
  endtask

  // Register writes that land before, during and after a move. Polls of a
  // foreign queue on port 1 hold every move off, and stop a chosen number of
  // cycles after the write starts, which moves the move start across the
  // cycle in which the write lands.
  task automatic register_change_sweep();
    int layout = 0;
    int port = 3;
    int polls = 200;
    int steps = 14;
    int hold;
    int anchor;
    int moved_before;
    int abandoned_before;
    int moved;
    int abandoned;
    int outcomes [2];
    int address;
    int value;
    logic [31:0] ignored;
    bit error;
    note("compaction registers written around a move");
    outcomes = '{0, 0};
    set_compaction(1'b1, 4, 16, 40);
    for (int step = 0; step < steps; step++) begin
      hold = 2 + 3 * step;
      case (step % 3)
        0: begin address = COMPACT_CONTROL; value = 0; end
        1: begin address = COMPACT_SOURCE_MAX; value = 0; end
        default: begin address = COMPACT_TARGET_MIN; value = 127; end
      endcase
      refill_layout(layout, 2, 4);
      move_counts(moved_before, abandoned_before);
      @(negedge clk);
      for (int n = 0; n < polls; n++)
        dequeue_now(1, 63);
      wait_cycles(20);
      release_target(layout, anchor);
      wait_cycles(20);
      register_start(1'b1, address, value);
      while (!reg_req)
        @(negedge clk);
      wait_cycles(hold);
      script_position[1] = script_length[1];
      register_finish(ignored, error);
      if (error)
        fail($sformatf("write of %03h flagged an error", address));
      wait_responses(300);
      wait_cycles(150);
      move_counts(moved, abandoned);
      moved -= moved_before;
      abandoned -= abandoned_before;
      if (trace)
        note($sformatf("write to %03h, polls held %0d cycles: %0d moved", address, hold, moved));
      if (moved > 1 || abandoned != 0)
        fail($sformatf("%0d moved and %0d abandoned after a write to %03h that stops compaction", moved, abandoned,
                       address));
      outcomes[moved]++;
      register_expect(address, value, 32'h7F, "compaction register written around a move");
      close_case(layout);
      register_write(address, (step % 3 == 0) ? 1 : (step % 3 == 1) ? 4 : 16);
    end
    note($sformatf("writes before the move %0d, during or after it %0d", outcomes[0], outcomes[1]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the register writes never met the move: only one outcome over the sweep");
  endtask

  // Register port reset with a write of COMPACT_INTERVAL under way, while the
  // two source cells move. Compaction carries on.
  task automatic register_reset_moves();
    int layout = 0;
    int offsets [3] = '{2, 6, 10};
    int anchor;
    int moved_before;
    int abandoned_before;
    int moved;
    int abandoned;
    logic [31:0] value;
    note("register port reset during moves");
    set_compaction(1'b1, 4, 16, 40);
    foreach (offsets[k]) begin
      refill_layout(layout, 2, 4);
      move_counts(moved_before, abandoned_before);
      release_target(layout, anchor);
      register_start(1'b1, COMPACT_INTERVAL, 30);
      wait_until(anchor + offsets[k]);
      set_register_reset(1'b0);
      repeat (5) @(posedge reg_clk);
      set_register_reset(1'b1);
      register_read(COMPACT_INTERVAL, value);
      if (value[9:0] != 40 && value[9:0] != 30)
        fail($sformatf("COMPACT_INTERVAL reads %0d after an abandoned write of 30 over 40", value[9:0]));
      register_expect(COMPACT_CONTROL, 1, 32'h1, "COMPACT_CONTROL kept over a register port reset");
      register_expect(COMPACT_SOURCE_MAX, 4, 32'h7F, "COMPACT_SOURCE_MAX kept over a register port reset");
      wait_cycles(150);
      move_counts(moved, abandoned);
      if (moved - moved_before != 2 || abandoned != abandoned_before)
        fail($sformatf("%0d of 2 cells moved, %0d abandoned, with a register port reset %0d cycles after the anchor",
                       moved - moved_before, abandoned - abandoned_before, offsets[k]));
      close_case(layout);
      register_write(COMPACT_INTERVAL, 40);
    end
  endtask

  // Core reset in mid-move. The slice comes back empty with compaction off,
  // so the local layout is built again each time, and last without compaction
  // until COMPACT_CONTROL is written.
  task automatic core_reset_moves();
    int layout = 0;
    int offsets [4] = '{3, 6, 9, 12};
    int anchor;
    int moved;
    int abandoned;
    note("core reset during a move");
    foreach (offsets[k]) begin
      build_layouts(layout, layout);
      set_compaction(1'b1, 4, 16, 40);
      refill_layout(layout, 1, 4);
      release_target(layout, anchor);
      wait_until(anchor + offsets[k]);
      core_reset(30);
      wait_cycles(12);
      register_expect(COMPACT_CONTROL, 0, '1, "COMPACT_CONTROL after a core reset");
      register_expect(COMPACT_SOURCE_MAX, 8, '1, "COMPACT_SOURCE_MAX after a core reset");
      register_expect(COMPACT_TARGET_MIN, 16, '1, "COMPACT_TARGET_MIN after a core reset");
      register_expect(COMPACT_INTERVAL, 64, '1, "COMPACT_INTERVAL after a core reset");
      register_expect(CELLS_MOVED, 0, '1, "CELLS_MOVED after a core reset");
      register_expect(MOVES_ABANDONED, 0, '1, "MOVES_ABANDONED after a core reset");
      register_expect(FREE_CELLS, 1024, 32'h7FF, "FREE_CELLS after a core reset in mid-move");
      register_expect(STATUS, 0, 32'hE, "STATUS after a core reset in mid-move");
      scripted_ports();
    end

    note("compaction stays off after a core reset");
    build_layouts(layout, layout);
    register_write(COMPACT_SOURCE_MAX, 4);
    refill_layout(layout, 1, 4);
    release_target(layout, anchor);
    wait_cycles(300);
    move_counts(moved, abandoned);
    if (moved != 0 || abandoned != 0)
      fail($sformatf("%0d moves before COMPACT_CONTROL was written after the reset", moved + abandoned));
    register_expect(BANK_AWAKE, built_banks | 16'h1 << layout_source[layout], 32'hFFFF,
                    "BANK_AWAKE with compaction off after a core reset");
    register_write(COMPACT_CONTROL, 1);
    wait_cycles(200);
    move_counts(moved, abandoned);
    if (moved != 1)
      fail($sformatf("%0d cells moved once COMPACT_CONTROL was written after the reset", moved));
    register_expect(BANK_AWAKE, built_banks, 32'hFFFF, "BANK_AWAKE once the source bank is emptied");
    close_case(layout);
  endtask

  // A source cell above slot 31. Filler cells of queue j + 12 take S's
  // slots 0 to 31 ahead of Q's third cell and are read again before T is
  // freed, so the move reads S's slot 32 with every lower slot free.
  task automatic far_source_move(input int layout);
    int port;
    int queue;
    int fillers = 32;
    int anchor;
    int moved_before;
    int abandoned_before;
    int moved;
    int abandoned;
    port = layout_port[layout];
    queue = port + 8;
    note($sformatf("a move out of slot %0d of bank %0d", fillers, layout_source[layout]));
    refill_layout(layout, 1, 4, fillers);
    @(negedge clk);
    for (int n = 0; n < fillers; n++)
      dequeue_now(port, port + 12);
    wait_responses(2000);
    wait_cycles(20);
    move_counts(moved_before, abandoned_before);
    release_target(layout, anchor);
    wait_cycles(160);
    move_counts(moved, abandoned);
    if (moved - moved_before != 1 || abandoned != abandoned_before)
      fail($sformatf("%0d moved and %0d abandoned for one source cell in slot %0d", moved - moved_before,
                     abandoned - abandoned_before, fillers));
    register_expect(BANK_AWAKE, built_banks, 32'hFFFF, "BANK_AWAKE once the cell above slot 31 has moved");
    register_expect(FREE_CELLS, 1024 - cells_held(), 32'h7FF, "FREE_CELLS after a move from above slot 31");
    register_expect(QUEUE_CELLS + queue, 3, 32'h7FF, "QUEUE_CELLS of the moved cell's queue");
    close_case(layout);
  endtask

  // A drain into P3 that becomes ready as a local move in P3 starts. Port 2
  // first fills banks 8 to 11 with queue 6, so its next cell wakes bank 15
  // and waits in the deferral buffer. T is freed while the bank wakes, so
  // the move waits only for the wake and starts in the cycle in which it
  // ends, a cycle or two before the drain could. Both cells must come back
  // intact. The compaction search turns only in cycles in which a move may
  // start, so the cell is sent at eight offsets from a poll, which stops the
  // search at every port in turn.
  task automatic drain_after_move_sweep(input int layout);
    int port;
    int fill = 256;
    int anchor;
    int polled;
    int moved_before;
    int abandoned_before;
    int moved;
    int abandoned;
    int deferred;
    logic [15:0] layout_only;
    logic [31:0] deferred_before;
    logic [31:0] deferred_after;
    port = layout_port[layout];
    deferred = 0;
    note("drains into P3 against local moves in P3");
    ingress(2, 64'h1 << 6, 1, 1, fill);
    wait_ingress(3000);
    wait_cycles(40);
    layout_only = built_banks;
    built_banks = built_banks | 16'h0F00;
    wait_awake(built_banks, 40);
    for (int offset = 0; offset < 8; offset++) begin
      refill_layout(layout, 1, 4);
      register_write(WAKE_DELAY, 40);
      register_read(DEFERRED_CELLS, deferred_before);
      move_counts(moved_before, abandoned_before);
      polled = accepted_requests[1];
      dequeue(1, 63);
      while (accepted_requests[1] == polled)
        @(negedge clk);
      wait_until(last_accept[1] + 12 + offset);
      ingress_now(2, 64'h1 << 2, 4, 4, 1);
      wait_ingress(200);
      wait_cycles(8);
      release_target(layout, anchor);
      wait_cycles(120);
      move_counts(moved, abandoned);
      register_read(DEFERRED_CELLS, deferred_after);
      if (deferred_after != deferred_before)
        deferred++;
      if (trace)
        note($sformatf("offset %0d: %0d moved, %0d deferred", offset, moved - moved_before,
                       deferred_after - deferred_before));
      if (moved - moved_before != 1 || abandoned != abandoned_before)
        fail($sformatf("%0d moved and %0d abandoned with a drain into P3 at offset %0d", moved - moved_before,
                       abandoned - abandoned_before, offset));
      dequeue(2, 2);
      wait_responses(300);
      register_write(WAKE_DELAY, 1);
      close_case(layout);
    end
    note($sformatf("port 2's cell deferred in %0d of 8 cases", deferred));
    if (deferred == 0)
      fail("port 2's cell was never deferred, so no drain met a move");
    @(negedge clk);
    for (int n = 0; n < fill; n++)
      dequeue_now(2, 6);
    wait_responses(3000);
    built_banks = layout_only;
    wait_awake(built_banks, 40);
  endtask

  task automatic run_compaction();
    int moved;
    int abandoned;
    int moved_total;
    int abandoned_total;
    watchdog_cycles = 160000;
    power_on();
    read_revision();
    compaction_under_traffic();

    note("directed moves");
    build_layouts(0, 1);
    set_compaction(1'b1, 4, 16, 24);
    for (int layout = 0; layout < 2; layout++) begin
      move_case(layout, CASE_PLAIN, 0, 4, moved, abandoned);
      if (moved != 1)
        fail($sformatf("%0d cells moved out of bank %0d, expected one", moved, layout_source[layout]));
    end
    move_case(0, CASE_TWO_MOVES, -1, 2, moved, abandoned);
    if (moved != 3)
      fail($sformatf("%0d of 3 cells of one queue moved in turn inside P3", moved));
    move_sweep(0, CASE_TWO_MOVES, 2, 9, "moves of a next cell and its successors", moved_total, abandoned_total);
    note($sformatf("STATUS showed a move under way in %0d reads", move_bit_seen));
    if (move_bit_seen == 0)
      fail("STATUS never showed a move under way while cells moved");
    for (int layout = 0; layout < 2; layout++) begin
      move_sweep(layout, CASE_SOURCE_DEQUEUED, 2, 23, "three reads of the queue against its move", moved_total,
                 abandoned_total);
      if (abandoned_total == 0)
        fail("no move was abandoned, though the reads reached the source before its relink");
    end
    move_sweep(0, CASE_RELINK_LOADING, 4, 15, "a read of the head just before the relink", moved_total,
               abandoned_total);
    move_sweep(1, CASE_TAIL_ENQUEUE, 0, 15, "a new tail cell during the copy and just before the relink", moved_total,
               abandoned_total);
    move_sweep(1, CASE_TARGET_GRANT, 0, 11, "a grant into the target bank right after the move start", moved_total,
               abandoned_total);
    move_sweep(1, CASE_PATCH_DROPPED, 6, 15, "reads of the head and next cell right after the relink",
               moved_total, abandoned_total);
    far_source_move(0);
    drain_after_move_sweep(0);
    register_change_sweep();
    register_reset_moves();
    register_write(COMPACT_CONTROL, 0);
    drain_all(4000);
    check_counters(1'b1);
    core_reset_moves();
    drain_all(3000);
    check_counters(1'b1);
  endtask

  // Oldest cell that is complete and not yet read, in cycles since its last
  // beat was written
  function automatic int oldest_cell_age();
    int oldest;
    int id;
    oldest = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_packet[q] >= 0) begin
        id = packet_first[read_packet[q]] + read_cell[q];
        if (cell_done[id] >= 0 && cycle - cell_done[id] > oldest)
          oldest = cycle - cell_done[id];
      end
      for (int p = 0; p < 4; p++) begin
        id = list_head[q][p];
        if (id >= 0 && cell_done[packet_first[id]] >= 0 && cycle - cell_done[packet_first[id]] > oldest)
          oldest = cycle - cell_done[packet_first[id]];
      end
    end
    return oldest;
  endfunction

  // Steady-state throughput against a traffic manager chosen by +tm, for the
  // workload chosen by +workload. Write port i sends back to back from cycle
  // 0, to the queues of egress port i (workloads 1 and 4) or to queues 4i to
  // 4i+3 (2 and 3), in five-beat packets (1 and 2) or in eight lengths drawn
  // in equal shares (3 and 4). The traffic manager starts at cycle 200 and
  // returns every credit as its beat arrives. The occupancy is printed every
  // sample interval, and the figures come from one window after the warm-up.
  // The buffer fills early (verification plan, Throughput), and with it
  // full the read rate still falls for tens of thousands of cycles more, so
  // the window opens late (make throughput counts from cycle 112,000 to
  // 192,000).
  localparam int THROUGHPUT_WARMUP = 80000;
  localparam int THROUGHPUT_WINDOW = 16000;
  localparam int THROUGHPUT_SAMPLE = 2000;
  localparam int THROUGHPUT_TM_START = 200;

  task automatic run_throughput();
    int lengths [$] = '{4, 5, 6, 7, 8, 12, 16, 95};
    int workload;
    string manager;
    int mode;
    int warmup;
    int span;
    int interval;
    int start;
    int window_start;
    int window_end;
    int sample_time;
    int target;
    bit opened;
    bit closed;
    int held_start;
    int held_end;
    int oldest;
    int empty_before;
    int empty_count;
    int write_before [4];
    int read_before [4];
    int port_rate;
    int lowest_read;
    int request_idle;
    int request_waits;
    int dropped;
    logic [31:0] value;

    if (!$value$plusargs("workload=%d", workload))
      workload = 1;
    if (!$value$plusargs("tm=%s", manager))
      manager = "most";
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = THROUGHPUT_WARMUP;
    if (!$value$plusargs("window=%d", span))
      span = THROUGHPUT_WINDOW;
    if (!$value$plusargs("sample=%d", interval))
      interval = THROUGHPUT_SAMPLE;
    case (manager)
      "most": mode = TM_MOST;
      "round": mode = TM_ROUND;
      "same": mode = TM_SAME;
      default: fail($sformatf("unknown traffic manager %s", manager));
    endcase
    if (workload < 1 || workload > 4)
      fail($sformatf("unknown workload %0d", workload));
    if (warmup < THROUGHPUT_TM_START || span < 1 || interval < 1)
      fail($sformatf("warm-up %0d, window %0d or sample interval %0d out of range", warmup, span, interval));
    watchdog_cycles = warmup + span + 40000;

    // 255 credits on every egress port, each returned as its beat arrives
    for (int p = 0; p < port_count; p++) begin
      tm_capacity[p] = 255;
      tm_free_percent[p] = 100;
      in_gap_percent[p] = 0;
      in_length_choices[p].delete();
      if (workload >= 3)
        in_length_choices[p] = lengths;
    end
    power_on();

    // writers from cycle 0, traffic manager from cycle 200
    @(negedge clk);
    start = cycle;
    note($sformatf("workload %0d, traffic manager %s, warm-up %0d, window %0d cycles", workload, manager, warmup, span));
    for (int p = 0; p < port_count; p++)
      ingress_now(p, (workload == 1 || workload == 4) ? port_queues(p) : 64'hF << (4 * p), 5, 5, 1000000);
    wait_until(start + THROUGHPUT_TM_START);
    for (int j = 0; j < port_count; j++)
      tm_mode[j] = mode;

    // Occupancy samples until the window closes. FREE_CELLS is read after a
    // sample only when no window edge falls within the read.
    window_start = start + warmup;
    window_end = window_start + span;
    sample_time = start + interval;
    opened = 1'b0;
    closed = 1'b0;
    oldest = 0;
    while (!closed) begin
      target = opened ? window_end : window_start;
      if (sample_time < target)
        target = sample_time;
      wait_until(target);
      if (!opened && cycle >= window_start) begin
        held_start = cells_held();
        empty_before = 0;
        for (int j = 0; j < port_count; j++) begin
          write_before[j] = count_write_beats[j];
          read_before[j] = count_read_beats[j];
          empty_before += count_empty[j];
        end
        open_window();
        opened = 1'b1;
      end else if (opened && cycle >= window_end) begin
        window_open = 1'b0;
        closed = 1'b1;
        held_end = cells_held();
      end
      if (cycle >= sample_time) begin
        if (opened && oldest_cell_age() > oldest)
          oldest = oldest_cell_age();
        note($sformatf("occupancy: %0d cells held, oldest waiting %0d cycles, %0d beats written, %0d read",
                       cells_held(), oldest_cell_age(), count_write_beats.sum(), count_read_beats.sum()));
        sample_time += interval;
        target = opened ? window_end : window_start;
        if (closed || target - cycle > 200) begin
          register_read(FREE_CELLS, value);
          note($sformatf("FREE_CELLS %0d", value));
        end
      end
    end

    // figures of the window
    empty_count = -empty_before;
    lowest_read = 4000;
    request_idle = 0;
    request_waits = 0;
    for (int j = 0; j < port_count; j++) begin
      empty_count += count_empty[j];
      port_rate = (count_read_beats[j] - read_before[j]) * 1000 / window_cycles;
      if (port_rate < lowest_read)
        lowest_read = port_rate;
      request_idle += window_request_idle[j];
      request_waits += window_request_waits[j];
      note($sformatf("port %0d: %0d beats written, %0d read, no request in %0d cycles, request not taken in %0d",
                     j, count_write_beats[j] - write_before[j], count_read_beats[j] - read_before[j],
                     window_request_idle[j], window_request_waits[j]));
    end
    // packets dropped since reset
    dropped = 0;
    for (int p = 0; p < port_count; p++) begin
      register_read(PACKETS_DROPPED + 4 * p, value);
      dropped += value;
    end
    note($sformatf("window of %0d cycles: %0d beats written, %0d read", window_cycles, window_write_beats,
                   window_read_beats));
    $display("FIGURE tm_window_cycles %0d", window_cycles);
    $display("FIGURE tm_write_beats_per_kcycle %0d", window_write_beats * 1000 / window_cycles);
    $display("FIGURE tm_read_beats_per_kcycle %0d", window_read_beats * 1000 / window_cycles);
    $display("FIGURE tm_lowest_port_read_beats_per_kcycle %0d", lowest_read);
    $display("FIGURE tm_cells_held_start %0d", held_start);
    $display("FIGURE tm_cells_held_end %0d", held_end);
    $display("FIGURE tm_oldest_cell_cycles %0d", oldest);
    $display("FIGURE tm_request_idle_per_kcycle %0d", request_idle * 1000 / window_cycles);
    $display("FIGURE tm_request_waiting_per_kcycle %0d", request_waits * 1000 / window_cycles);
    $display("FIGURE tm_empty_responses %0d", empty_count);
    $display("FIGURE tm_packets_dropped %0d", dropped);

    // everything read back and checked
    ingress_stop();
    wait_ingress(20000);
    wait_cycles(200);
    drain_all(20000);
    check_counters(1'b1);
  endtask

  initial begin
    int name_sum;
    name_sum = 0;
    for (int k = 0; k < test.len(); k++)
      name_sum = name_sum * 31 + test[k];
    @(negedge clk);
    void'($urandom(seed * 7919 + name_sum));
    note($sformatf("run %s, clk %0.3f ns", test, period_ns));
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_register();
      "wakes": run_wakes();
      "deferral": run_deferral();
      "order": run_order();
      "gaps": run_gaps();
      "onecell": run_one_cell();
      "admission": run_admission();
      "registers": run_registers();
      "compaction": run_compaction();
      "throughput": run_throughput();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
