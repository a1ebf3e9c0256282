module small_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire gated;
  wire high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(high), .SCE(1'b0), .GCLK(gated));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(high), .Q(n1));
  sg13g2_buf_1 delay (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 second (.CLK(gated), .D(n2), .RESET_B(high), .Q(q));
endmodule
