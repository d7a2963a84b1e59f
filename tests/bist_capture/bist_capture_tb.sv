// Capture macro BIST testbench
`timescale 1ns/1ps
module bist_capture_tb;
  import acq_tb_pkg::*;
  import acq_tb_sram_pkg::*;

  localparam real CLK_PERIOD = 6.9823;
  localparam int DOUT_BIT = 58;
  localparam int ADDR_BIT = 10;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic mbist_start = 0;
  logic mbist_done;
  logic mbist_fail;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [5:0] fe_agc_gain;
  logic fe_capture_en;
  logic [15:0] scan_out;
  longint cycle = 0;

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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h000),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37 * PCLK_PERIOD);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Count clk cycles and arm the pin checks after the first reset
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) reset_age = 0;
    else if (reset_age >= 0 && reset_age < 1000) reset_age++;
    if (reset_age >= RESET_SETTLE) armed = 1;
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Give exactly one macro model the fault
  task automatic fault(input string step, input string macro, input fault_kind_t kind, input int bit_index);
    place_fault(macro, kind, bit_index);
    wait_clk(2);
    check(fault_hits == ((kind == FAULT_NONE) ? 0 : 1),
          $sformatf("%s: fault placed (%s in %0d models named '%s')", step, fault_name(kind, bit_index), fault_hits,
                    macro));
  endtask

  // Pulse mbist_start, then follow mbist_done down and up again
  task automatic bist(input string step, input bit faulty);
    longint start;
    longint cycles;
    bit fell = 0;
    string level;
    int violations_before = violations;
    note($sformatf("%s: BIST requested", step));
    wait_clk(1);
    start = cycle;
    mbist_start = 1;
    wait_clk(3);
    mbist_start = 0;
    while (!(fell && mbist_done === 1'b1) && cycle - start < 2 * BIST_CYCLES) begin
      if (mbist_done === 1'b0) fell = 1;
      wait_clk(1);
    end
    cycles = cycle - start;
    check(fell && mbist_done === 1'b1,
          $sformatf("%s: mbist_done falls and rises again (%0d cycles from mbist_start)", step, cycles));
    level = faulty ? "high" : "low";
    check(mbist_fail === faulty, $sformatf("%s: mbist_fail %s (pin %b)", step, level, mbist_fail));
    check(cycles >= BIST_CYCLES * 9 / 10 && cycles <= BIST_CYCLES * 11 / 10,
          $sformatf("%s: length within 0.9 to 1.1 times %0d cycles (%0d cycles)", step, BIST_CYCLES, cycles));
    check(armed && violations == violations_before,
          $sformatf("%s: SRAM pin checks armed, no rule broken (%0d violations)", step,
                    violations - violations_before));
    wait_clk(20);
  endtask

  initial begin
    $display("bist_capture: memory BIST of warminster_acq with faults in u_cap_mem, clk %0.4f ns", CLK_PERIOD);

    // Drop both resets a few cycles in, so the synchronizers see an edge
    wait_clk(3);
    rst_n = 0;
    presetn = 0;
    #(RESET_MIN);
    rst_n = 1;
    presetn = 1;
    wait_clk(16);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("reset: mbist_done and mbist_fail low (%b %b)", mbist_done, mbist_fail));

    fault("stuck data bit", "cap_mem.u_macro", FAULT_DOUT_HIGH, DOUT_BIT);
    bist("stuck data bit", 1);

    fault("stuck address bit", "cap_mem.u_macro", FAULT_ADDR_LOW, ADDR_BIT);
    bist("stuck address bit", 1);

    fault("no fault", "", FAULT_NONE, 0);
    bist("no fault", 0);

    check(macros_watched == MACRO_COUNT && armed && violations == 0,
          $sformatf("SRAM pins: %0d of %0d macros watched, %0d accesses, %0d rule violations", macros_watched,
                    MACRO_COUNT, accesses, violations));
    $display("summary: %0d checks passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", checks_failed);
    $finish;
  end

endmodule
