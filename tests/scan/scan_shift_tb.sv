// Scan shift through every chain of a partition or slice netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_plan::*;

  // Chains on reg_clk shift at half the rate of those on clk, so a chain
  // stitched on the wrong clock comes out of step.
  localparam int CLOCKS = 2;
  localparam realtime PERIOD [CLOCKS] = '{10.0, 20.0};

  logic [CLOCKS-1:0] clocks = '0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high no chain may depend on them, and an X that
  // leaks into a chain shows up at its scan_out.
`ifdef SCAN_SLICE
  pbuf_slice dut (
    .clk(clocks[0]),
    .rst_n(rst_n),
    .reg_clk(clocks[1]),
    .reg_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pbuf_bank_group dut (
    .clk(clocks[0]),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    always #(PERIOD[clock] / 2) clocks[clock] = ~clocks[clock];
  end

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int LONGEST = longest();

  int errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int shifted = 0;

  // one random bit a chain each cycle of its clock
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_shift
    localparam int CYCLES = 2 * LONGEST;
    logic [CHAINS-1:0] sent [CYCLES];

    initial begin
      foreach (sent[cycle]) begin
        sent[cycle] = CHAINS'($urandom);
      end
      wait (rst_n === 1'b1);
      repeat (4) @(negedge clocks[clock]);

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CLOCK[chain] == clock) begin
            scan_in[chain] = sent[cycle][chain];
          end
        end
        @(negedge clocks[clock]);

        // The chains run through QN, so a chain of odd length hands its pattern out inverted.
        for (int chain = 0; chain < CHAINS; chain++) begin
          int entered;
          logic expected;
          if (CLOCK[chain] != clock) begin
            continue;
          end
          entered = cycle - LENGTH[chain] + 1;
          if (entered < 0 || entered >= CYCLES - LENGTH[chain]) begin
            continue;
          end
          expected = sent[entered][chain] ^ LENGTH[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
            errors++;
          end
          checked[chain]++;
        end
      end
      shifted++;
    end
  end

  // reset, then wait for both clocks' chains
  initial begin
    repeat (4) @(negedge clocks[0]);
    rst_n = 1'b1;
    wait (shifted == CLOCKS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d mismatches", chain, LENGTH[chain], checked[chain],
               mismatches[chain]);
      if (checked[chain] == 0) begin
        $display("scan_shift: chain %0d: no bit checked", chain);
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan_shift: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
