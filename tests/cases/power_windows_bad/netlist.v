// Power windows bad case
module acq_power_bad (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output [1:0] q;

 wire gclk;
 wire stage;

 sg13g2_slgcp_1 \u_cg_unit.u_cell  (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gclk));
 sg13g2_dfrbpq_1 \u_unit.state_q[0]  (.CLK(gclk), .D(d), .RESET_B(1'b1), .Q(stage));
 sg13g2_dfrbpq_1 \u_unit.state_q[1]  (.CLK(gclk), .D(stage), .RESET_B(1'b1), .Q(q[1]));
 sg13g2_buf_1 u_out (.A(stage), .X(q[0]));
endmodule
