// SRAM macro models with pin checks
`timescale 1ns/1ps

// Kit core, pin checks and the bench's faults
module acq_tb_sram_macro #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter bit SLOW_READ = 0
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);
  import acq_tb_pkg::*;
  import acq_tb_sram_pkg::*;

  logic [WIDTH-1:0] core_dout;
  logic [WIDTH-1:0] dout_stuck = '0;
  logic [ADDR_BITS-1:0] addr_stuck = '0;
  logic             read_early = 1'b0;
  string            path;
  int               fault_seen = 0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR & ~addr_stuck),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR & ~addr_stuck),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // A slow macro shows a false word, the inverse of the one read, until
  // the edge after the read
  always @(posedge A_CLK) begin
    read_early <= SLOW_READ && (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN));
  end

  assign A_DOUT = (read_early ? ~core_dout : core_dout) | dout_stuck;

  acq_tb_sram_check #(
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS),
    .SLOW_READ (SLOW_READ)
  ) u_check (
    .clock      (A_CLK),
    .men        (A_MEN),
    .wen        (A_WEN),
    .ren        (A_REN),
    .addr       (A_ADDR),
    .din        (A_DIN),
    .bm         (A_BM),
    .dly        (A_DLY),
    .bist_clock (A_BIST_CLK),
    .bist_en    (A_BIST_EN),
    .bist_men   (A_BIST_MEN),
    .bist_wen   (A_BIST_WEN),
    .bist_ren   (A_BIST_REN),
    .bist_addr  (A_BIST_ADDR),
    .bist_din   (A_BIST_DIN),
    .bist_bm    (A_BIST_BM)
  );

  initial path = $sformatf("%m");

  // Take up a fault when the bench places or clears one
  always @(posedge A_CLK) begin
    if (fault_seen != fault_serial) begin
      fault_seen = fault_serial;
      dout_stuck = '0;
      addr_stuck = '0;
      if (fault_kind != FAULT_NONE && path_holds(path, fault_macro)) begin
        if (fault_kind == FAULT_DOUT_HIGH) dout_stuck[fault_bit] = 1'b1;
        else addr_stuck[fault_bit] = 1'b1;
        fault_hits++;
        note($sformatf("%s: %s", path, fault_name(fault_kind, fault_bit)));
      end
    end
  end

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  acq_tb_sram_macro #(
    .WIDTH     (64),
    .ADDR_BITS (11),
    .SLOW_READ (1)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  acq_tb_sram_macro #(
    .WIDTH (64)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  acq_tb_sram_macro #(
    .WIDTH (32)
  ) u_model (.*);

endmodule
