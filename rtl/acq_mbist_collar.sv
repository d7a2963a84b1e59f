// Memory BIST collar
module acq_mbist_collar
  import acq_pkg::*;
#(
  parameter int ADDR_BITS = 9,
  parameter int READ_EDGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block,
  input  logic        macro_men,
  input  logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [CAP_WORD_BITS-1:0] bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_compare,
  input  logic        bist_expect_invert,
  output logic        macro_bist_en,
  output logic        macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [ADDR_BITS-1:0] macro_bist_addr,
  output logic [63:0] macro_bist_din,
  output logic        hold_enables,
  output logic        bist_fail
);

  logic       collar_clk;
  logic       active_seen;
  logic       bist_en_q;
  logic       switch_hold;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       in_range;
  logic [ADDR_BITS-1:0] addr_q;
  logic [1:0] background_q;
  logic       invert_q;
  logic       compare_q;
  logic [READ_EDGES:0] check_read;
  logic [READ_EDGES:0][3:0] check_data;
  logic       fail_q;
  logic       quiet;
  logic       switch_now;

  // Run only around a test
  acq_clock_gate u_cg_collar (
    .clk         (clk),
    .enable      (bist_active || active_seen || bist_en_q || switch_hold),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  // Switch A_BIST_EN only with both enables low at the edge before, and
  // hold them low at the edge after, as the macro datasheet requires.
  assign quiet = !macro_men && !macro_bist_men;
  assign switch_now = (bist_active != bist_en_q) && quiet;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      bist_en_q <= 1'b0;
      switch_hold <= 1'b0;
    end else begin
      active_seen <= bist_active;
      switch_hold <= switch_now;
      if (switch_now) begin
        bist_en_q <= bist_active;
      end
    end
  end

  // Drop the rows above a shallower macro
  assign in_range = (bist_addr >> ADDR_BITS) == '0;

  // Register the broadcast bus at the macro
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      background_q <= '0;
      invert_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      men_q <= bist_men && in_range;
      wen_q <= bist_wen && in_range;
      ren_q <= bist_ren && in_range;
      addr_q <= bist_addr[ADDR_BITS-1:0];
      background_q <= bist_background;
      invert_q <= bist_expect_invert;
      compare_q <= bist_compare && in_range;
    end
  end

  assign macro_bist_en = bist_en_q;
  assign macro_bist_men = men_q && !block && !switch_hold;
  assign macro_bist_wen = wen_q;
  assign macro_bist_ren = ren_q;
  assign macro_bist_addr = addr_q;
  assign macro_bist_din = pattern(background_q, addr_q[0], invert_q);
  assign hold_enables = switch_hold;

  // Carry the expected pattern along with the read. The macro reads one
  // edge after stage A and the wrapper register takes A_DOUT READ_EDGES
  // edges later.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= '0;
      check_data <= '0;
    end else begin
      check_read <= {check_read[READ_EDGES-1:0], compare_q && men_q && ren_q};
      check_data <= {check_data[READ_EDGES-1:0], {background_q, addr_q[0], invert_q}};
    end
  end

  // Compare the wrapper read register and keep the result
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_active && !active_seen) begin
      fail_q <= 1'b0;
    end else if (check_read[READ_EDGES] && rdata != pattern(check_data[READ_EDGES][3:2], check_data[READ_EDGES][1],
                                                            check_data[READ_EDGES][0])) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // Expand a background: 00 zeros, 01 ones, 10 checkerboard, 11 its inverse
  function automatic logic [63:0] pattern(logic [1:0] background, logic address_bit, logic invert);
    logic [63:0] stripe;
    stripe = {32{2'b01}};
    if (background[1]) begin
      pattern = stripe ^ {64{background[0] ^ address_bit ^ invert}};
    end else begin
      pattern = {64{background[0] ^ invert}};
    end
  endfunction

endmodule
