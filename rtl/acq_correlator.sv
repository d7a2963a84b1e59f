// Correlator pair
module acq_correlator (
  input  logic        clk,       // group clock, runs in cycles that accumulate or flush
  input  logic        scan_en,
  input  logic        first,     // restart the sums, first sample of a millisecond
  input  logic [4:0]  wiped_i,   // zero in the flush cycle after the last sample
  input  logic [4:0]  wiped_q,
  input  logic        code,      // 0 = +1, 1 = -1
  output logic [16:0] acc_i,     // valid after the flush cycle
  output logic [16:0] acc_q
);

  // Each sum is held as {high, low} plus a carry of -1, 0 or +1 that the next
  // add folds into high. This splits the 17-bit carry chain, which synthesis
  // built as one ripple chain that missed the clock. The flush sample (wiped =
  // 0) folds the last carry, so acc is the plain sum after it.
  logic [8:0] high_i;
  logic [8:0] high_q;
  logic [7:0] low_i;
  logic [7:0] low_q;
  logic [1:0] carry_i;
  logic [1:0] carry_q;
  logic [9:0] next_i;
  logic [9:0] next_q;
  logic       high_enable;
  logic       high_clk;

  // Add the term, negated as ones' complement plus carry-in
  function automatic logic [9:0] add_low(input logic [7:0] low, input logic [4:0] wiped,
                                         input logic negate, input logic restart);
    logic [9:0] term;
    term = {{5{wiped[4] ^ negate}}, wiped ^ {5{negate}}};
    return {2'b00, restart ? 8'd0 : low} + term + {9'd0, negate};
  endfunction

  assign next_i = add_low(low_i, wiped_i, code, first);
  assign next_q = add_low(low_q, wiped_q, code, first);

  // Sums are restarted by the first sample of every millisecond, so they
  // carry no reset and stay off the reset tree.
  always_ff @(posedge clk) begin
    low_i <= next_i[7:0];
    low_q <= next_q[7:0];
  end

  // Clock the carries and high halves only round a carry or a restart
  // A carry is pending in a few percent of the cycles. With the gate closed
  // both carries and the next ones are zero, so holding them and the high
  // halves equals loading them.
  assign high_enable = first || (carry_i != 2'd0) || (carry_q != 2'd0)
                    || (next_i[9:8] != 2'd0) || (next_q[9:8] != 2'd0);

  acq_clock_gate u_cg_high (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    carry_i <= next_i[9:8];
    carry_q <= next_q[9:8];
    high_i <= first ? 9'd0 : high_i + {{7{carry_i[1]}}, carry_i};
    high_q <= first ? 9'd0 : high_q + {{7{carry_q[1]}}, carry_q};
  end

  assign acc_i = {high_i, low_i};
  assign acc_q = {high_q, low_q};

endmodule
