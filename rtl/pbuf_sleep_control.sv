// Sleep control of one bank. A bank leaves reset asleep, with its clock gate
// closed and its chip enable held low. A wake counts the latched delay (0
// counts as 1) and then opens the gate, so that the first row taken is the
// one presented two cycles after the delay ends. A sleep closes the gate in
// the next cycle.
module pbuf_sleep_control
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic [WAKE_DELAY_BITS-1:0] wake_delay,
  input  logic sleep,
  output logic awake,
  output logic [1:0] state
);

  logic [WAKE_DELAY_BITS-1:0] count;
  logic wake_start;

  assign wake_start = wake & (state == BANK_ASLEEP);

  // bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BANK_ASLEEP;
    end else if (sleep) begin
      state <= BANK_ASLEEP;
    end else if (wake_start) begin
      state <= BANK_WAKING;
    end else if (state == BANK_WAKING && count == '0) begin
      state <= BANK_AWAKE;
    end
  end

  // wake delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (wake_start) begin
      count <= (wake_delay == '0) ? WAKE_DELAY_BITS'(1) : wake_delay;
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign awake = (state == BANK_AWAKE);

endmodule
