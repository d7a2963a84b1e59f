// SRAM pin checks
`timescale 1ns/1ps
module acq_tb_sram_check #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter bit SLOW_READ = 0
) (
  input logic             clock,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] bm,
  input logic             dly,
  input logic             bist_clock,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [ADDR_BITS-1:0] bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm
);
  import acq_tb_sram_pkg::*;

  string path;
  logic bist_en_before = 1'b0;
  logic men_before = 1'b0;
  logic bist_men_before = 1'b0;

  initial begin
    path = $sformatf("%m");
    macros_watched++;
  end

  // Functional port and the A_BIST_EN switch
  always @(posedge clock) begin
    if (armed) begin
      if ($isunknown({men, wen, ren, bist_en, bist_men}))
        violation(path, "unknown control", $sformatf("A_MEN %b A_WEN %b A_REN %b A_BIST_EN %b A_BIST_MEN %b", men, wen,
                                                     ren, bist_en, bist_men));
      else if (bist_en) begin
        if (men || wen || ren)
          violation(path, "functional pins in BIST mode", $sformatf("A_MEN %b A_WEN %b A_REN %b", men, wen, ren));
      end else begin
        if (men && wen && ren)
          violation(path, "write and read together", "A_MEN, A_WEN and A_REN 1");
        else if (men && !wen && !ren)
          violation(path, "enable without strobe", "A_MEN 1, A_WEN and A_REN 0");
        else if (!men && (wen || ren) && !in_reset())
          violation(path, "strobe without enable", $sformatf("A_MEN 0, A_WEN %b A_REN %b", wen, ren));
        if (men) begin
          accesses++;
          if ($isunknown(addr)) violation(path, "unknown address", $sformatf("A_ADDR %b", addr));
          if (dly !== 1'b1) violation(path, "delay setting not 1", $sformatf("A_DLY %b", dly));
          if (wen && $isunknown(din)) violation(path, "unknown write data", $sformatf("A_DIN %h", din));
          if (wen && bm !== '1) violation(path, "partial write mask", $sformatf("A_BM %h", bm));
        end
      end

      // A slow macro takes no access at the edge after an access
      if (SLOW_READ && (men || bist_men) && (men_before || bist_men_before))
        violation(path, "access in the cycle after an access",
                  $sformatf("A_MEN %b then %b, A_BIST_MEN %b then %b", men_before, men, bist_men_before, bist_men));

      // No access at the edge before or the edge after A_BIST_EN changes
      if (bist_en !== bist_en_before && (men || bist_men || men_before || bist_men_before))
        violation(path, "A_BIST_EN switched next to an access",
                  $sformatf("A_BIST_EN %b to %b, A_MEN %b then %b, A_BIST_MEN %b then %b", bist_en_before, bist_en,
                            men_before, men, bist_men_before, bist_men));
    end
    bist_en_before <= bist_en;
    men_before <= men;
    bist_men_before <= bist_men;
  end

  // BIST port
  always @(posedge bist_clock) begin
    if (armed) begin
      if ($isunknown({bist_en, bist_men, bist_wen, bist_ren}))
        violation(path, "unknown control", $sformatf("A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b", bist_en,
                                                     bist_men, bist_wen, bist_ren));
      else if (!bist_en) begin
        if (bist_men || bist_wen || bist_ren)
          violation(path, "BIST pins outside BIST mode", $sformatf("A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                                                                   bist_men, bist_wen, bist_ren));
      end else begin
        if (bist_men && bist_wen && bist_ren)
          violation(path, "write and read together", "A_BIST_MEN, A_BIST_WEN and A_BIST_REN 1");
        else if (bist_men && !bist_wen && !bist_ren)
          violation(path, "enable without strobe", "A_BIST_MEN 1, A_BIST_WEN and A_BIST_REN 0");
        else if (!bist_men && (bist_wen || bist_ren) && !in_reset())
          violation(path, "strobe without enable", $sformatf("A_BIST_MEN 0, A_BIST_WEN %b A_BIST_REN %b", bist_wen,
                                                             bist_ren));
        if (bist_men) begin
          accesses++;
          if ($isunknown(bist_addr)) violation(path, "unknown address", $sformatf("A_BIST_ADDR %b", bist_addr));
          if (bist_wen && $isunknown(bist_din)) violation(path, "unknown write data", $sformatf("A_BIST_DIN %h", bist_din));
          if (bist_wen && bist_bm !== '1) violation(path, "partial write mask", $sformatf("A_BIST_BM %h", bist_bm));
        end
      end
    end
  end

endmodule
