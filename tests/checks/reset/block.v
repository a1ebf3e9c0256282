module small_block (clk, rst_n, start, valid, busy, data);
  input clk;
  input rst_n;
  input start;
  output valid;
  output busy;
  output [1:0] data;
  wire high;
  wire next_valid;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_and2_1 request (.A(start), .B(busy), .X(next_valid));
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(next_valid), .RESET_B(rst_n), .Q(valid));
  sg13g2_dfrbpq_1 busy_reg (.CLK(clk), .D(start), .RESET_B(rst_n), .Q(busy));
  sg13g2_dfrbpq_1 data0_reg (.CLK(clk), .D(data[1]), .RESET_B(high), .Q(data[0]));
  sg13g2_dfrbpq_1 data1_reg (.CLK(clk), .D(data[0]), .RESET_B(high), .Q(data[1]));
endmodule
