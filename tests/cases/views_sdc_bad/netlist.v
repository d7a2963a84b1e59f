// Two registers between an input and an output
module acq_sdc_bad (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire first;
  wire second;

  sg13g2_dfrbpq_1 first_q (.CLK(clk), .RESET_B(rst_n), .D(din), .Q(first));
  sg13g2_dfrbpq_1 second_q (.CLK(clk), .RESET_B(rst_n), .D(first), .Q(second));
  sg13g2_buf_2 out_buffer (.A(second), .X(dout));
endmodule
