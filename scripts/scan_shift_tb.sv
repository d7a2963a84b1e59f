// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int MATCH_MINIMUM = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] apb_prdata;
  wire  [5:0]  fe_agc_gain;
  wire         fe_capture_en;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire         mbist_done;
  wire         mbist_fail;

  int length [CHAINS];
  int longest;
  int flush;
  int cycles;
  int seed;
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];

  // Hold the design in shift with both resets released
  warminster_acq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fe_valid      (1'b0),
    .fe_i          (2'b00),
    .fe_q          (2'b00),
    .fe_agc_gain   (fe_agc_gain),
    .fe_capture_en (fe_capture_en),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h000),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Read the chain lengths
  task automatic read_lengths();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    flush = longest + MATCH_MINIMUM;
    cycles = flush + 2 * longest + MATCH_MINIMUM;
  endtask

  // Make the shift patterns
  // Every stream starts with 0011 repeated through the longest chain, so each
  // flop sees both levels and both transitions. The rest is random, long
  // enough to tell a chain of up to twice the longest length.
  task automatic make_patterns();
    int unsigned state = seed;
    driven = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < flush) begin
          driven[cycle][chain] = ((cycle + chain) >> 1) & 1;
        end else begin
          state = state * 1664525 + 1013904223;
          driven[cycle][chain] = state[27];
        end
      end
    end
  endtask

  // Shift
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the shift edge.
  initial begin
    read_lengths();
    make_patterns();
    $display("scan_shift_tb: shifting %0d cycles into %0d chains", cycles, CHAINS);
    scan_in = driven[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD) clk = 1'b1; pclk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0; pclk = 1'b0;
      seen[cycle] = scan_out;
      if (cycle + 1 < cycles) scan_in = driven[cycle + 1];
      if ((cycle + 1) % 500 == 0) $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
    end
    report();
    $finish;
  end

  // Compare each chain at its own length
  // The bit driven before edge n must appear after edge n + length - 1. The
  // length actually seen is the first delay at which everything that came
  // out matches, over at least MATCH_MINIMUM random bits, because the flush
  // part is alike in every chain.
  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared = 0;
      int mismatches = 0;
      int unknown = 0;
      int measured = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic bit_out = seen[cycle][chain];
        compared++;
        if ($isunknown(bit_out)) unknown++;
        else if (bit_out !== driven[cycle - length[chain] + 1][chain]) mismatches++;
      end
      for (int delay = 1; delay <= cycles - flush - MATCH_MINIMUM + 1 && measured < 0; delay++) begin
        bit match = 1'b1;
        for (int cycle = delay - 1; cycle < cycles && match; cycle++) begin
          match = seen[cycle][chain] === driven[cycle - delay + 1][chain];
        end
        if (match) measured = delay;
      end
      if (mismatches || unknown || compared < MATCH_MINIMUM) failures++;
      $display("scan_shift_tb: chain %0d length %0d measured %0d compared %0d mismatches %0d unknown %0d %s",
               chain, length[chain], measured, compared, mismatches, unknown,
               (mismatches || unknown || compared < MATCH_MINIMUM) ? "FAIL" : "pass");
    end
    $display("scan_shift_tb: done, %0d of %0d chains failed", failures, CHAINS);
  endtask

endmodule
