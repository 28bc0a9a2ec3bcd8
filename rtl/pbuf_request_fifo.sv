// Request queue with the oldest entry always in slot 0
// The queue number in the top bits of the oldest entry is also kept decoded,
// one line per queue, so the schedulers look it up without a decoder.
module pbuf_request_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int SELECTS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [SELECTS-1:0] head_select,
  output logic overflow
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_after_pop;
  logic [SELECTS-1:0] select_push;
  logic [SELECTS-1:0] select_first;
  logic [SELECTS-1:0] select_second;

  function automatic logic [SELECTS-1:0] decode(input logic [5:0] queue);
    logic [SELECTS-1:0] lines;
    lines = '0;
    for (int q = 0; q < SELECTS; q++) begin
      lines[q] = (queue == 6'(q));
    end
    return lines;
  endfunction

  assign head_data = entry[0];
  assign overflow = push && (count == COUNT_BITS'(DEPTH)) && !pop;
  assign count_after_pop = count - COUNT_BITS'(pop);

  // Occupancy. The nonempty flag is kept in its own register, because the
  // schedulers need it early in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_after_pop + COUNT_BITS'(push);
      head_valid <= push || (count >= COUNT_BITS'(2)) || ((count == COUNT_BITS'(1)) && !pop);
    end
  end

  // Shift on pop, write behind the last entry. The pop comes late in the
  // cycle, so both next values are formed first and the pop picks one.
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      logic [WIDTH-1:0] kept;
      logic [WIDTH-1:0] shifted;
      kept = (push && (count == COUNT_BITS'(n))) ? push_data : entry[n];
      shifted = (push && (count == COUNT_BITS'(n + 1))) ? push_data : entry[(n < DEPTH - 1) ? n + 1 : n];
      entry[n] <= pop ? shifted : kept;
    end
  end

  // decoded queue of the next oldest entry
  assign select_push = decode(push_data[WIDTH-1 -: 6]);
  assign select_first = decode(entry[0][WIDTH-1 -: 6]);
  assign select_second = decode(entry[1][WIDTH-1 -: 6]);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_select <= (count <= COUNT_BITS'(1)) ? select_push : select_second;
    end else begin
      head_select <= (count == '0) ? select_push : select_first;
    end
  end

endmodule
