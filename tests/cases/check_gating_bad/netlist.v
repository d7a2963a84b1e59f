// Clock gating bad case
module warminster_acq (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output [4:0] q;

 wire b1;
 wire b2;
 wire b3;
 wire b4;
 wire gclk;
 wire mixed;

 sg13g2_buf_1 u_trunk_1 (.A(clk), .X(b1));
 sg13g2_buf_1 u_trunk_2 (.A(b1), .X(b2));
 sg13g2_buf_1 u_trunk_3 (.A(b2), .X(b3));
 sg13g2_buf_1 u_trunk_4 (.A(b3), .X(b4));
 sg13g2_slgcp_1 \u_cg_unit.u_cell  (.CLK(b4), .GATE(enable), .SCE(1'b0), .GCLK(gclk));
 sg13g2_dfrbpq_1 \u_unit.state_q  (.CLK(gclk), .D(d), .RESET_B(1'b1), .Q(q[0]));
 sg13g2_dfrbpq_1 \u_seq.state_q[0]  (.CLK(b1), .D(d), .RESET_B(1'b1), .Q(q[1]));
 sg13g2_dfrbpq_1 \u_seq.state_q[1]  (.CLK(b1), .D(d), .RESET_B(1'b1), .Q(q[2]));
 sg13g2_dfrbpq_1 \u_seq.state_q[2]  (.CLK(b2), .D(d), .RESET_B(1'b1), .Q(q[3]));
 sg13g2_nand2_1 u_mix (.A(clk), .B(enable), .Y(mixed));
 sg13g2_dfrbpq_1 \u_seq.state_q[3]  (.CLK(mixed), .D(d), .RESET_B(1'b1), .Q(q[4]));
endmodule
