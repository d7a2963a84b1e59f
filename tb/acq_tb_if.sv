// Testbench pin interface
`timescale 1ns/1ps
interface acq_tb_if (
  input logic clk,
  input logic pclk
);

  // Resets and test pins
  logic rst_n = 1;
  logic presetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  // Front end
  logic fe_valid = 0;
  logic [1:0] fe_i = 0;
  logic [1:0] fe_q = 0;
  logic [5:0] fe_agc_gain;
  logic fe_capture_en;

  // APB
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  // Memory BIST
  logic mbist_start = 0;
  logic mbist_done;
  logic mbist_fail;

  longint clk_count = 0;
  realtime clk_rise_time = 0.0;
  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    clk_rise_time = $realtime;
  end

endinterface
