// Transform pass

module lane_idct_pass #(
  parameter int ROUNDING = 256,
  parameter int LOW_BITS = 7
) (
  input  logic                            clk,
  input  logic                            load,
  input  logic [7:0][15:0]                load_data,
  input  logic                            first,
  input  logic                            last,
  output logic [7:0][15 + LOW_BITS:0]     result
);

  localparam int K [8][8] = '{
    '{1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448},
    '{2009, 1703, 1138, 400, -400, -1138, -1703, -2009},
    '{1892, 784, -784, -1892, -1892, -784, 784, 1892},
    '{1703, -400, -2009, -1138, 1138, 2009, 400, -1703},
    '{1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448},
    '{1138, -2009, 400, 1703, -1703, -400, 2009, -1138},
    '{784, -1892, 1892, -784, -784, 1892, -1892, 784},
    '{400, -1138, 1703, -2009, 2009, -1703, 1138, -400}
  };

  // Constant sum over the inputs of one parity whose bit is set
  // These 16-entry two's complement tables take fewer cells than 8-entry
  // offset-binary tables, whose sign handling costs more than the entries
  // it saves at four inputs, and far fewer than shift-add multipliers.
  function automatic logic signed [14:0] table_sum(
    input logic [1:0] output_index,
    input logic parity,
    input logic [7:0] bits
  );
    int sum;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      if (bits[2 * i + int'(parity)]) begin
        sum = sum + K[2 * i + int'(parity)][int'(output_index)];
      end
    end
    return 15'(sum);
  endfunction

  logic [7:0][15:0] operand;
  logic [7:0] bits_low;
  logic [7:0] bits_high;
  logic signed [16:0] even_next [4];
  logic signed [16:0] odd_next [4];
  logic signed [16:0] even_part [4];
  logic signed [16:0] odd_part [4];
  logic signed [15:0] sum_plus [4];
  logic signed [15:0] sum_minus [4];
  logic [LOW_BITS - 1:0] low_plus [4];
  logic [LOW_BITS - 1:0] low_minus [4];

  // Operands, two bits a cycle from the least significant
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (load) begin
        operand[u] <= load_data[u];
      end else begin
        operand[u] <= {2'b00, operand[u][15:2]};
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      bits_low[u] = operand[u][0];
      bits_high[u] = operand[u][1];
    end
  end

  // Table lookups for both bits of the slice
  // The top bit of a two's complement operand weighs -2**15, so the high
  // table value is negated in the last slice (inverted, plus two).
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic signed [14:0] even_low;
      logic signed [14:0] even_high;
      logic signed [14:0] odd_low;
      logic signed [14:0] odd_high;
      even_low = table_sum(2'(x), 1'b0, bits_low);
      even_high = table_sum(2'(x), 1'b0, bits_high);
      odd_low = table_sum(2'(x), 1'b1, bits_low);
      odd_high = table_sum(2'(x), 1'b1, bits_high);
      even_next[x] = 17'(even_low) + 17'(signed'({even_high ^ {15{last}}, last})) + 17'(last);
      odd_next[x] = 17'(odd_low) + 17'(signed'({odd_high ^ {15{last}}, last})) + 17'(last);
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      even_part[x] <= even_next[x];
      odd_part[x] <= odd_next[x];
    end
  end

  // Accumulate and shift out two settled bits a cycle
  // Output x takes the even and odd parts added and output 7 - x takes them
  // subtracted, since K[u][7 - x] is (-1)**u * K[u][x].
  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      logic signed [17:0] total_plus;
      logic signed [17:0] total_minus;
      if (first) begin
        total_plus = 18'(ROUNDING) + 18'(even_part[x]) + 18'(odd_part[x]);
        total_minus = 18'(ROUNDING) + 18'(even_part[x]) - 18'(odd_part[x]);
      end else begin
        total_plus = 18'(sum_plus[x]) + 18'(even_part[x]) + 18'(odd_part[x]);
        total_minus = 18'(sum_minus[x]) + 18'(even_part[x]) - 18'(odd_part[x]);
      end
      sum_plus[x] <= total_plus[17:2];
      sum_minus[x] <= total_minus[17:2];
      low_plus[x] <= LOW_BITS'({total_plus[1:0], low_plus[x]} >> 2);
      low_minus[x] <= LOW_BITS'({total_minus[1:0], low_minus[x]} >> 2);
    end
  end

  // Outputs in natural order
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      result[x] = {sum_plus[x], low_plus[x]};
      result[7 - x] = {sum_minus[x], low_minus[x]};
    end
  end

endmodule
