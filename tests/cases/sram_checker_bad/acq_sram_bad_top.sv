// Broken SRAM pin traffic
`timescale 1ns/1ps
module acq_sram_bad_top;
  import acq_tb_pkg::*;

  logic        clock = 0;
  logic        men = 0;
  logic        wen = 0;
  logic        ren = 0;
  logic [8:0]  addr = 0;
  logic [63:0] din = 0;
  logic [63:0] bm = '1;
  logic        dly = 1;
  logic        bist_en = 0;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [8:0]  bist_addr = 0;
  logic [63:0] bist_din = 0;
  logic [63:0] dout_wide;
  logic [31:0] dout_narrow;

  // The capture macro has pins of its own
  logic        deep_men = 0;
  logic        deep_wen = 0;
  logic        deep_ren = 0;
  logic [10:0] deep_addr = 0;
  logic        deep_bist_en = 0;
  logic        deep_bist_men = 0;
  logic        deep_bist_wen = 0;
  logic        deep_bist_ren = 0;
  logic [63:0] dout_deep;
  logic [63:0] early_word;

  always #4 clock = ~clock;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_wide (
    .A_CLK       (clock),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (dly),
    .A_DOUT      (dout_wide),
    .A_BM        (bm),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

  // The narrow macro sees the BIST strobes only
  RM_IHPSG13_1P_512x32_c2_bm_bist u_narrow (
    .A_CLK       (clock),
    .A_MEN       (1'b0),
    .A_WEN       (1'b0),
    .A_REN       (1'b0),
    .A_ADDR      (9'd0),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_narrow),
    .A_BM        ('1),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din[31:0]),
    .A_BIST_BM   ('1)
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_deep (
    .A_CLK       (clock),
    .A_MEN       (deep_men),
    .A_WEN       (deep_wen),
    .A_REN       (deep_ren),
    .A_ADDR      (deep_addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_deep),
    .A_BM        ('1),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (deep_bist_en),
    .A_BIST_MEN  (deep_bist_men),
    .A_BIST_WEN  (deep_bist_wen),
    .A_BIST_REN  (deep_bist_ren),
    .A_BIST_ADDR (deep_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

  task automatic cycles(input int count);
    repeat (count) @(negedge clock);
  endtask

  // Drive one set of pins for a single edge, then return to quiet
  task automatic pulse(input string what, input logic [2:0] functional, input logic [2:0] bist);
    note($sformatf("case: %s", what));
    {men, wen, ren} = functional;
    {bist_men, bist_wen, bist_ren} = bist;
    cycles(1);
    {men, wen, ren} = 3'b000;
    {bist_men, bist_wen, bist_ren} = 3'b000;
    cycles(3);
  endtask

  // Drive the capture macro's pins at two edges in a row, then return to quiet
  task automatic deep_pair(input string what, input logic [2:0] first_functional, input logic [2:0] first_bist,
                           input logic [2:0] second_functional, input logic [2:0] second_bist);
    note($sformatf("case: %s", what));
    {deep_men, deep_wen, deep_ren} = first_functional;
    {deep_bist_men, deep_bist_wen, deep_bist_ren} = first_bist;
    cycles(1);
    {deep_men, deep_wen, deep_ren} = second_functional;
    {deep_bist_men, deep_bist_wen, deep_bist_ren} = second_bist;
    cycles(1);
    {deep_men, deep_wen, deep_ren} = 3'b000;
    {deep_bist_men, deep_bist_wen, deep_bist_ren} = 3'b000;
    cycles(3);
  endtask

  task automatic switch_bist(input logic value);
    bist_en = value;
    cycles(3);
  endtask

  initial begin
    cycles(2);
    acq_tb_sram_pkg::reset_age = 1000;
    acq_tb_sram_pkg::armed = 1;

    // Legal traffic first
    din = 64'h0123_4567_89AB_CDEF;
    addr = 9'd5;
    pulse("legal write", 3'b110, 3'b000);
    pulse("legal read", 3'b101, 3'b000);
    check(dout_wide === din, $sformatf("legal read returns 0x%016h", dout_wide));
    switch_bist(1);
    bist_din = '1;
    pulse("legal BIST write", 3'b000, 3'b110);
    pulse("legal BIST read", 3'b000, 3'b101);
    switch_bist(0);

    // Capture macro, one access in two cycles on either port
    deep_addr = 11'd1500;
    deep_pair("legal write to the capture macro", 3'b110, 3'b000, 3'b000, 3'b000);
    note("case: legal read of the capture macro");
    {deep_men, deep_ren} = 2'b11;
    cycles(1);
    {deep_men, deep_ren} = 2'b00;
    early_word = dout_deep;
    cycles(1);
    check(early_word === ~din && dout_deep === din,
          $sformatf("legal read of the capture macro shows 0x%016h until the edge after the read, then 0x%016h",
                    early_word, dout_deep));
    cycles(2);
    deep_bist_en = 1;
    cycles(3);
    deep_addr = 11'd2047;
    deep_pair("legal BIST write to the capture macro", 3'b000, 3'b110, 3'b000, 3'b000);
    deep_pair("legal BIST read of the capture macro", 3'b000, 3'b101, 3'b000, 3'b000);
    deep_bist_en = 0;
    cycles(3);
    check(acq_tb_sram_pkg::violations == 0 && dout_wide === '1 && dout_narrow === '1 && dout_deep === '1,
          $sformatf("legal traffic: %0d violations, BIST reads 0x%016h, 0x%08h and 0x%016h",
                    acq_tb_sram_pkg::violations, dout_wide, dout_narrow, dout_deep));

    // Functional port
    pulse("write strobe without A_MEN", 3'b010, 3'b000);
    pulse("A_MEN without a strobe", 3'b100, 3'b000);
    pulse("write-through", 3'b111, 3'b000);
    pulse("BIST read while A_BIST_EN is 0", 3'b000, 3'b101);
    bm = 64'hFFFF_FFFF_FFFF_FF00;
    pulse("write with a partial mask", 3'b110, 3'b000);
    bm = '1;
    dly = 0;
    pulse("read with A_DLY 0", 3'b101, 3'b000);
    dly = 1;

    // A_BIST_EN rises right after a read
    note("case: A_BIST_EN switched after a read");
    {men, ren} = 2'b11;
    cycles(1);
    {men, ren} = 2'b00;
    bist_en = 1;
    cycles(3);

    // BIST port
    pulse("functional read in BIST mode", 3'b101, 3'b000);
    pulse("A_BIST_MEN without a strobe", 3'b000, 3'b100);
    pulse("BIST write strobe without A_BIST_MEN", 3'b000, 3'b010);
    switch_bist(0);

    // Capture macro, an access at the edge after an access
    deep_pair("capture macro: functional read, then write", 3'b101, 3'b000, 3'b110, 3'b000);
    deep_bist_en = 1;
    cycles(3);
    deep_pair("capture macro: BIST read, then read", 3'b000, 3'b101, 3'b000, 3'b101);
    deep_bist_en = 0;
    cycles(3);

    // The BIST read also meets the switch of A_BIST_EN, a second violation
    note("case: capture macro: functional read, then BIST read");
    {deep_men, deep_ren} = 2'b11;
    cycles(1);
    {deep_men, deep_ren} = 2'b00;
    deep_bist_en = 1;
    {deep_bist_men, deep_bist_ren} = 2'b11;
    cycles(1);
    {deep_bist_men, deep_bist_ren} = 2'b00;
    cycles(3);
    deep_bist_en = 0;
    cycles(3);

    // Unknown values, seen by the four-state simulator only
    addr = 'x;
    pulse("read at an unknown address", 3'b101, 3'b000);
    addr = 9'd5;
    pulse("unknown A_MEN", 3'bx00, 3'b000);

    $display("summary: %0d SRAM rule violations, %0d checks failed", acq_tb_sram_pkg::violations, checks_failed);
    if (checks_failed == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL: %0d checks failed", checks_failed);
    $finish;
  end

endmodule
