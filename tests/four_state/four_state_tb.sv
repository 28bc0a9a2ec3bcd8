// Four-state reset check of the slice's control outputs
`timescale 1ns/1ps

module four_state_tb;
  import four_state_plan::*;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int REG_RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 200;
  localparam int PACKET_BEATS [2] = '{4, 6};
  localparam int CELLS_A_PORT = 3;
  localparam int BEATS_A_PORT = 10;
  localparam int REGISTER_ACCESSES = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [3:0] wr_valid = '0;
  wire [3:0] wr_ready;
  logic [127:0] wr_data [4] = '{default: '0};
  logic [5:0] wr_queue [4] = '{default: '0};
  logic [3:0] wr_eop = '0;

  logic [3:0] dq_valid = '0;
  wire [3:0] dq_ready;
  logic [5:0] dq_queue [4] = '{default: '0};
  wire [3:0] rd_valid;
  wire [127:0] rd_data [4];
  wire [3:0] rd_eop;
  wire [3:0] rd_empty;
  logic [3:0] rd_credit = '0;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_error;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  pbuf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_data(wr_data[0]),
    .wr0_queue(wr_queue[0]),
    .wr0_eop(wr_eop[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_data(wr_data[1]),
    .wr1_queue(wr_queue[1]),
    .wr1_eop(wr_eop[1]),
    .wr2_valid(wr_valid[2]),
    .wr2_ready(wr_ready[2]),
    .wr2_data(wr_data[2]),
    .wr2_queue(wr_queue[2]),
    .wr2_eop(wr_eop[2]),
    .wr3_valid(wr_valid[3]),
    .wr3_ready(wr_ready[3]),
    .wr3_data(wr_data[3]),
    .wr3_queue(wr_queue[3]),
    .wr3_eop(wr_eop[3]),
    .dq0_valid(dq_valid[0]),
    .dq0_ready(dq_ready[0]),
    .dq0_queue(dq_queue[0]),
    .rd0_valid(rd_valid[0]),
    .rd0_data(rd_data[0]),
    .rd0_eop(rd_eop[0]),
    .rd0_empty(rd_empty[0]),
    .rd0_credit(rd_credit[0]),
    .dq1_valid(dq_valid[1]),
    .dq1_ready(dq_ready[1]),
    .dq1_queue(dq_queue[1]),
    .rd1_valid(rd_valid[1]),
    .rd1_data(rd_data[1]),
    .rd1_eop(rd_eop[1]),
    .rd1_empty(rd_empty[1]),
    .rd1_credit(rd_credit[1]),
    .dq2_valid(dq_valid[2]),
    .dq2_ready(dq_ready[2]),
    .dq2_queue(dq_queue[2]),
    .rd2_valid(rd_valid[2]),
    .rd2_data(rd_data[2]),
    .rd2_eop(rd_eop[2]),
    .rd2_empty(rd_empty[2]),
    .rd2_credit(rd_credit[2]),
    .dq3_valid(dq_valid[3]),
    .dq3_ready(dq_ready[3]),
    .dq3_queue(dq_queue[3]),
    .rd3_valid(rd_valid[3]),
    .rd3_data(rd_data[3]),
    .rd3_eop(rd_eop[3]),
    .rd3_empty(rd_empty[3]),
    .rd3_credit(rd_credit[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // reg_clk offset so that its edges never meet those of clk
  initial begin
    #(0.3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // watched outputs
  wire [CONTROLS-1:0] control;
  four_state_outputs u_outputs (.value(control));

  bit checking = 1'b0;
  int cycles = 0;
  int unknown_cycles [CONTROLS];
  int first_cycle [CONTROLS];
  logic first_value [CONTROLS];
  int data_unknown [4];
  int register_data_unknown = 0;
  int problems = 0;
  int unknown_outputs = 0;

  // traffic counts
  int beats_written [4];
  int beats_read [4];
  int empty_read [4];
  int credits_owed [4];
  int registers_acknowledged = 0;

  // every cycle after reset, sampled between clk edges
  always @(negedge clk) begin
    if (checking) begin
      foreach (unknown_cycles[index]) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_cycle[index] = cycles;
            first_value[index] = control[index];
          end
          unknown_cycles[index]++;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (rd_valid[port] === 1'b1 && $isunknown(rd_data[port])) begin
          data_unknown[port]++;
        end
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        register_data_unknown++;
      end
      cycles++;
    end
  end

  // responses and credits
  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rd_valid[port] === 1'b1) begin
        beats_read[port]++;
        credits_owed[port]++;
      end
      if (rd_empty[port] === 1'b1) begin
        empty_read[port]++;
        credits_owed[port]++;
      end
      rd_credit[port] = credits_owed[port] > 0;
      if (credits_owed[port] > 0) begin
        credits_owed[port]--;
      end
    end
  end

  task automatic complain(input string message);
    $display("four_state: %s", message);
    problems++;
  endtask

  // Each beat is offered at a falling edge, with wr_ready as it stands until the next rising edge.
  task automatic send_packet(input int port, input int queue, input int beats);
    int beat = 0;
    int waited = 0;
    while (beat < beats) begin
      logic ready;
      wr_valid[port] = 1'b1;
      wr_queue[port] = 6'(queue);
      wr_eop[port] = beat == beats - 1;
      wr_data[port] = {8'(port), 8'(queue), 8'(beat), {13{8'(beat + 16 * port)}}};
      ready = wr_ready[port];
      @(negedge clk);
      if (ready === 1'b1) begin
        beat++;
        beats_written[port]++;
      end else if (++waited == WAIT_LIMIT) begin
        complain($sformatf("wr%0d_ready was not high in %0d cycles", port, WAIT_LIMIT));
        break;
      end
    end
    wr_valid[port] = 1'b0;
    wr_eop[port] = 1'b0;
  endtask

  task automatic dequeue(input int port, input int queue);
    int waited = 0;
    logic ready;
    dq_valid[port] = 1'b1;
    dq_queue[port] = 6'(queue);
    do begin
      ready = dq_ready[port];
      @(negedge clk);
      if (ready !== 1'b1 && ++waited == WAIT_LIMIT) begin
        complain($sformatf("dq%0d_ready was not high in %0d cycles", port, WAIT_LIMIT));
        break;
      end
    end while (ready !== 1'b1);
    dq_valid[port] = 1'b0;
  endtask

  task automatic port_traffic(input int port);
    foreach (PACKET_BEATS[packet]) begin
      send_packet(port, port, PACKET_BEATS[packet]);
    end
    repeat (50) @(negedge clk);

    // the port's own queue three times, then queue port + 4, which stays empty
    for (int request = 0; request < CELLS_A_PORT; request++) begin
      dequeue(port, port);
    end
    dequeue(port, port + 4);
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited == WAIT_LIMIT) begin
        complain($sformatf("no reg_ack for address 0x%03h", address));
        break;
      end
    end
    if (reg_ack === 1'b1) begin
      registers_acknowledged++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    #(20000 * CLK_PERIOD);
    $error("four_state: FAIL, time-out after %0d cycles", cycles);
    $finish;
  end

  initial begin
    // both resets held, the register port's released first
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // idle, then a little traffic on every port and the register port
    repeat (200) @(negedge clk);
    foreach (credits_owed[port]) begin
      credits_owed[port] += 16;
    end
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      begin
        register_access(1'b0, 12'h000, '0);
        register_access(1'b1, 12'h100, 32'd512);
        register_access(1'b0, 12'h100, '0);
        register_access(1'b0, 12'h7ff, '0);
      end
    join
    repeat (300) @(negedge clk);

    // report
    foreach (unknown_cycles[index]) begin
      if (unknown_cycles[index] != 0) begin
        $display("four_state: %s is %b in %0d of %0d cycles after reset, first in cycle %0d", NAME[index],
                 first_value[index], unknown_cycles[index], cycles, first_cycle[index]);
        unknown_outputs++;
      end
    end
    for (int port = 0; port < 4; port++) begin
      $display("four_state: port %0d: %0d beats written, %0d beats and %0d empty responses read", port,
               beats_written[port], beats_read[port], empty_read[port]);
      if (beats_written[port] != BEATS_A_PORT || beats_read[port] != BEATS_A_PORT || empty_read[port] != 1) begin
        complain($sformatf("port %0d: expected %0d beats written and read and one empty response", port, BEATS_A_PORT));
      end
      if (data_unknown[port] != 0) begin
        complain($sformatf("rd%0d_data unknown in %0d cycles with rd%0d_valid high", port, data_unknown[port], port));
      end
    end
    if (registers_acknowledged != REGISTER_ACCESSES) begin
      complain($sformatf("%0d of %0d register accesses acknowledged", registers_acknowledged, REGISTER_ACCESSES));
    end
    if (register_data_unknown != 0) begin
      complain($sformatf("reg_rdata unknown in %0d cycles with reg_ack high", register_data_unknown));
    end

    if (unknown_outputs != 0) begin
      $error("four_state: FAIL, %0d of %0d control outputs unknown after reset", unknown_outputs, CONTROLS);
    end
    if (problems != 0) begin
      $error("four_state: FAIL, %0d problems with the traffic", problems);
    end
    if (unknown_outputs == 0 && problems == 0) begin
      $display("four_state: PASS, %0d control outputs known in each of %0d cycles after reset", CONTROLS, cycles);
    end
    $finish;
  end

endmodule
