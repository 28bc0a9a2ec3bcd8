// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_plan::*;

  localparam realtime PERIOD = 10.0;
  localparam int LONGEST = max_length();

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high no chain may depend on them, and an X that
  // leaks into a chain shows up at its scan_out.
  pbuf_bank_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // one random bit a chain each cycle
  logic [CHAINS-1:0] sent [2 * LONGEST];
  int errors = 0;
  int checked [CHAINS];

  initial begin
    foreach (sent[cycle]) begin
      sent[cycle] = CHAINS'($urandom);
    end
    foreach (checked[chain]) begin
      checked[chain] = 0;
    end

    // reset, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      scan_in = sent[cycle];
      @(negedge clk);

      // The chains run through QN, so a chain of odd length hands its pattern out inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - LENGTH[chain] + 1;
        if (entered < 0 || entered >= 2 * LONGEST - LENGTH[chain]) begin
          continue;
        end
        expected = sent[entered][chain] ^ LENGTH[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors < 10) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors++;
        end
        checked[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked", chain, LENGTH[chain], checked[chain]);
    end
    if (errors != 0) begin
      $error("scan_shift: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
