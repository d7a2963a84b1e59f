// SRAM wrapper, 2048 x 64
module acq_sram_2048x64
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mem_block,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [CAP_WORD_BITS-1:0] addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [CAP_WORD_BITS-1:0] bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_compare,
  input  logic        bist_expect_invert,
  output logic        bist_fail
);

  logic        block;
  logic        hold_enables;
  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [CAP_WORD_BITS-1:0] macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_dout;
  logic        read_now;
  logic        read_pending;
  logic        read_waiting;
  logic        pending_clk;
  logic        rdata_clk;

  // Block enables in test mode and ahead of a reset
  assign block = test_mode || mem_block;
  assign macro_men = men && !block && !hold_enables;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Track reads through the same mux as the macro
  assign read_now = macro_bist_en ? (macro_bist_men && macro_bist_ren) : (macro_men && ren);

  acq_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (read_now || read_pending || read_waiting),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_pending <= read_now;
      read_waiting <= read_pending;
    end
  end

  // Load read data at the second edge after a read. The macro's access
  // outlasts one period, so A_DOUT settles only in the cycle after the read
  // and the constraints give this register two cycles from the macro clock.
  acq_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (read_waiting),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  acq_mbist_collar #(
    .ADDR_BITS  (CAP_WORD_BITS),
    .READ_EDGES (2)
  ) u_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .block              (block),
    .macro_men          (macro_men),
    .rdata              (rdata),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .macro_bist_en      (macro_bist_en),
    .macro_bist_men     (macro_bist_men),
    .macro_bist_wen     (macro_bist_wen),
    .macro_bist_ren     (macro_bist_ren),
    .macro_bist_addr    (macro_bist_addr),
    .macro_bist_din     (macro_bist_din),
    .hold_enables       (hold_enables),
    .bist_fail          (bist_fail)
  );

  // Check that A_BIST_EN changes only with both enables low at the edge
  // before and the edge after the change. The check starts with the first
  // reset, since the state before it is arbitrary.
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && macro_bist_en != $past(macro_bist_en)) begin
      assert (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men));
    end
  end

  // Check that the macro gets at most one access in two cycles
  always @(posedge clk) begin
    if (reset_seen && rst_n && $past(rst_n)) begin
      assert (!((macro_men || macro_bist_men) && ($past(macro_men) || $past(macro_bist_men))));
    end
  end

  // Check that each request, functional or BIST, strobes exactly one of
  // write and read with its enable, and no strobe without it
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (men == (wen || ren) && !(wen && ren));
      assert (bist_men == (bist_wen || bist_ren) && !(bist_wen && bist_ren));
    end
  end

endmodule
