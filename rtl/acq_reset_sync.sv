// Reset synchronizer
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic mem_block
);

  logic s1;
  logic s2;
  logic s3;

  // Sample the raw reset. The stages have no asynchronous clear because
  // assertion must reach the registers on a clock edge, one cycle after
  // mem_block has taken the memory enables down. They hold the reset active
  // high, so a simulator that starts them at zero still sees the reset fall.
  always_ff @(posedge clk) begin
    s1 <= !rst_n_in;
    s2 <= s1;
    s3 <= s2;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : !s3;
  assign mem_block = !test_mode && s2;

endmodule
