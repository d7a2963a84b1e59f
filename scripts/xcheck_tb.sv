// Reset X check testbench
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 6.9823ns;
  localparam realtime PCLK_PERIOD = 31.25ns;
  localparam realtime PCLK_OFFSET = 3.1ns;
  localparam int OUTPUTS = 9;
  localparam logic [11:0] READ_ADDRESS = 12'h020;
  localparam logic [31:0] READ_EXPECTED = 32'h0000_2008;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [5:0]  fe_agc_gain;
  wire         fe_capture_en;
  wire  [15:0] scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  realtime release_time;
  realtime check_time;
  realtime end_time;
  int      settle;
  int      run_cycles;
  bit      released = 1'b0;
  bit      checking = 1'b0;
  int      clk_after = 0;
  int      pclk_after = 0;
  int      samples = 0;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown = -1.0;
  logic [31:0] unknown_seen [OUTPUTS];
  logic [31:0] scan_out_free;
  logic [31:0] free_seen = '0;
  string   names [OUTPUTS] = '{"fe_capture_en", "fe_agc_gain", "apb_pready", "apb_pslverr", "apb_prdata",
                               "irq", "mbist_done", "mbist_fail", "scan_out"};
  logic [31:0] read_data;
  bit      read_done = 1'b0;
  bit      read_error = 1'b0;

  // Start from X with idle inputs in functional mode
  warminster_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_valid      (1'b0),
    .fe_i          (2'b00),
    .fe_q          (2'b00),
    .fe_agc_gain   (fe_agc_gain),
    .fe_capture_en (fe_capture_en),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Run both clocks from the start
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // Hold both resets for the minimum length, then release
  initial begin
    real release_ns;
    if (!$value$plusargs("release_ns=%f", release_ns)) release_ns = 125.0;
    if (!$value$plusargs("settle=%d", settle)) settle = 4;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 400;
    if (!$value$plusargs("scan_out_free=%d", scan_out_free)) scan_out_free = '0;
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      unknown_seen[index] = '0;
    end
    $display("xcheck_tb: resets low for %.3f ns from an X start", release_ns);
    #(release_ns * 1ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    release_time = $realtime;
    $display("xcheck_tb: resets released at %.3f ns", release_time);
  end

  // Count the edges of each clock after the release
  task automatic start_checking();
    if (!checking && clk_after >= settle && pclk_after >= settle) begin
      checking = 1'b1;
      check_time = $realtime;
      $display("xcheck_tb: checking from %.3f ns, %0d clk and %0d pclk cycles after the release",
               check_time, clk_after, pclk_after);
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      clk_after++;
      start_checking();
    end
  end

  always @(posedge pclk) begin
    if (released) begin
      pclk_after++;
      start_checking();
    end
  end

  // Sample every output at each falling edge of either clock
  // Bits named in +scan_out_free are left out, because a netlist's scan_out
  // follows the last flop of each chain, and some of those have no reset.
  function automatic logic [31:0] unknown_bits(input logic [31:0] value);
    logic [31:0] bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) bits[bit_index] = $isunknown(value[bit_index]);
    return bits;
  endfunction

  always @(negedge clk or negedge pclk) begin
    automatic logic [31:0] unknown [OUTPUTS] = '{
      unknown_bits(32'(fe_capture_en)), unknown_bits(32'(fe_agc_gain)), unknown_bits(32'(apb_pready)),
      unknown_bits(32'(apb_pslverr)), unknown_bits(apb_prdata), unknown_bits(32'(irq)),
      unknown_bits(32'(mbist_done)), unknown_bits(32'(mbist_fail)), unknown_bits(32'(scan_out) & ~scan_out_free)};
    automatic logic [31:0] free = unknown_bits(32'(scan_out)) & scan_out_free;
    if (checking) begin
      samples++;
      free_seen |= free;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == '0) continue;
      last_unknown = $realtime;
      if (!checking) continue;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck_tb: %s is X or Z at %.3f ns (bits 0x%0h)", names[index], $realtime, unknown[index]);
      end
      unknown_count[index]++;
      unknown_seen[index] |= unknown[index];
    end
  end

  // Read one register through APB
  // Signals change at the falling edge of pclk. The transfer ends at the
  // rising edge that samples apb_pready high.
  initial begin
    int waited;
    waited = 0;
    wait (checking);
    repeat (16) @(negedge pclk);
    $display("xcheck_tb: reading 0x%03h", READ_ADDRESS);
    apb_paddr = READ_ADDRESS;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data = apb_prdata;
    read_error = apb_pslverr !== 1'b0;
    read_done = apb_pready === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    $display("xcheck_tb: read 0x%03h gave 0x%08h%s after %0d pclk cycles", READ_ADDRESS, read_data,
             read_error ? " with PSLVERR" : "", waited);
  end

  // Stop after the run and report
  initial begin
    int failures;
    failures = 0;
    wait (checking);
    repeat (run_cycles) @(posedge clk);
    end_time = $realtime;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) failures++;
      $display("xcheck_tb: output %s unknown %0d of %0d samples%s", names[index], unknown_count[index], samples,
               unknown_count[index] ? $sformatf(", first at %.3f ns, bits 0x%0h", first_unknown[index],
                                                unknown_seen[index]) : "");
    end
    if (scan_out_free != '0) begin
      $display("xcheck_tb: scan_out bits 0x%0h not judged, of which 0x%0h were unknown", scan_out_free, free_seen);
    end
    if (!read_done || read_error || read_data !== READ_EXPECTED) begin
      failures++;
      $display("xcheck_tb: read of 0x%03h FAIL, expected 0x%08h", READ_ADDRESS, READ_EXPECTED);
    end
    $display("xcheck_tb: window %.3f to %.3f ns, %0d samples, last unknown output at %.3f ns", check_time,
             end_time, samples, last_unknown);
    $display("xcheck_tb: done, %0d failures", failures);
    $finish;
  end

endmodule
