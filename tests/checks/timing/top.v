module small_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire lane_clock;
  wire first_out;
  wire middle_out;
  wire high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_4 root (.A(clk), .X(lane_clock));
  small_lane u_lane0 (.clk(lane_clock), .d(d), .q(first_out));
  sg13g2_dfrbpq_1 middle (.CLK(lane_clock), .D(first_out), .RESET_B(high), .Q(middle_out));
  small_lane u_lane1 (.clk(lane_clock), .d(middle_out), .q(q));
endmodule
