// WARMINSTER-ACQ testbench
`timescale 1ns/1ps
module acq_tb;
  import acq_tb_pkg::*;
  import acq_tb_env_pkg::*;

  string test_name = "workload";
  int seed = 1;
  real clk_period = 7.6368;
  real pclk_offset = 0.0;
  realtime watchdog_limit = 2.5e6;
  logic clk = 0;
  logic pclk = 0;

  acq_tb_if pins (
    .clk(clk),
    .pclk(pclk)
  );

  warminster_acq dut (
    .clk(clk),
    .rst_n(pins.rst_n),
    .fe_valid(pins.fe_valid),
    .fe_i(pins.fe_i),
    .fe_q(pins.fe_q),
    .fe_agc_gain(pins.fe_agc_gain),
    .fe_capture_en(pins.fe_capture_en),
    .pclk(pclk),
    .presetn(pins.presetn),
    .apb_psel(pins.psel),
    .apb_penable(pins.penable),
    .apb_pwrite(pins.pwrite),
    .apb_paddr(pins.paddr),
    .apb_pwdata(pins.pwdata),
    .apb_prdata(pins.prdata),
    .apb_pready(pins.pready),
    .apb_pslverr(pins.pslverr),
    .irq(pins.irq),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out),
    .mbist_start(pins.mbist_start),
    .mbist_done(pins.mbist_done),
    .mbist_fail(pins.mbist_fail)
  );

  // Core reset state for the SRAM pin checks
  always @(posedge clk) begin
    if (pins.rst_n !== 1'b1) acq_tb_sram_pkg::reset_age = 0;
    else if (acq_tb_sram_pkg::reset_age >= 0 && acq_tb_sram_pkg::reset_age < 1000) acq_tb_sram_pkg::reset_age++;
    if (acq_tb_sram_pkg::reset_age >= acq_tb_sram_pkg::RESET_SETTLE) acq_tb_sram_pkg::armed = 1;
  end

  initial begin : main
    acq_tb_env env;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.6368;
    random_seed(seed);

    // Start pclk at an offset that depends on the seed
    pclk_offset = seed * 0.6180339887 + 0.2071067812;
    pclk_offset = (pclk_offset - $floor(pclk_offset)) * PCLK_PERIOD;
    $display("run %s, seed %0d, clk %0.4f ns, pclk %0.2f ns from %0.3f ns", test_name, seed, clk_period,
             PCLK_PERIOD, pclk_offset);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          #(PCLK_PERIOD / 2.0);
          pclk = ~pclk;
        end
      end
    join_none

    // Stop a run that hangs
    if (test_name == "workload") watchdog_limit = 4.0e6;
    fork
      begin
        #(watchdog_limit);
        $display("BENCH FAIL: watchdog after %0.0f ns in run %s", watchdog_limit, test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    env = new(pins, clk_period);
    env.start();
    env.run(test_name);

    $display("summary: %0d checks passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", checks_failed);
    $finish;
  end

endmodule
