// Detector phase generator
module acq_phasegen
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // enable: satellite in SAT_EN, static during a sweep; the generator is gated off without it
  input  logic                  enable,
  // load: sweep start pulse, all three phase registers take base_phase at the edge ending it
  input  logic                  load,
  // advance_*: at most one high, the phase steps by that counter at the edge ending the cycle
  input  logic                  advance_a,
  input  logic                  advance_b,
  input  logic                  advance_c,
  input  logic [PHASE_BITS-1:0] base_phase,
  input  logic [PHASE_BITS-1:0] step_a,
  input  logic [PHASE_BITS-1:0] step_b,
  input  logic [PHASE_BITS-1:0] step_c,

  // phase: integer half-chip phase of the current hypothesis, straight from a register
  output logic [10:0]           phase
);

  logic                  phase_clk;
  logic                  row_b_clk;
  logic                  row_c_clk;
  logic [PHASE_BITS-1:0] current;
  logic [PHASE_BITS-1:0] row_b;
  logic [PHASE_BITS-1:0] row_c;
  logic [PHASE_BITS-1:0] addend;
  logic [PHASE_BITS-1:0] augend;
  logic [PHASE_BITS-1:0] sum;
  logic [PHASE_BITS:0]   difference;
  logic [PHASE_BITS-1:0] next;

  // Gate each register by the counters that move it
  acq_clock_gate u_cg_phase (
    .clk         (clk),
    .enable      (enable && (load || advance_a || advance_b || advance_c)),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  acq_clock_gate u_cg_row_b (
    .clk         (clk),
    .enable      (enable && (load || advance_b || advance_c)),
    .test_enable (scan_en),
    .gclk        (row_b_clk)
  );

  acq_clock_gate u_cg_row_c (
    .clk         (clk),
    .enable      (enable && (load || advance_c)),
    .test_enable (scan_en),
    .gclk        (row_c_clk)
  );

  // Pick the row that steps
  always_comb begin
    if (advance_c) begin
      augend = row_c;
      addend = step_c;
    end else if (advance_b) begin
      augend = row_b;
      addend = step_b;
    end else begin
      augend = current;
      addend = step_a;
    end
  end

  // Add modulo PHASE_MOD. The sum is below 2 * PHASE_MOD, so the top bit of the difference is set
  // exactly when the sum is below PHASE_MOD.
  assign sum = augend + addend;
  assign difference = {1'b0, augend} + {1'b0, addend} - {1'b0, PHASE_MOD};
  assign next = difference[PHASE_BITS] ? sum : difference[PHASE_BITS-1:0];

  // Load the rows
  always_ff @(posedge phase_clk) begin
    current <= load ? base_phase : next;
  end

  always_ff @(posedge row_b_clk) begin
    row_b <= load ? base_phase : next;
  end

  always_ff @(posedge row_c_clk) begin
    row_c <= load ? base_phase : next;
  end

  assign phase = current[PHASE_BITS-1:PHASE_FRAC];

endmodule
