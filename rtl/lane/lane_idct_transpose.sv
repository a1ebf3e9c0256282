// Transpose store

module lane_idct_transpose #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    shift,
  input  logic [7:0][WIDTH - 1:0] line_in,
  output logic [7:0][WIDTH - 1:0] line_out
);

  logic [7:0][7:0][WIDTH - 1:0] element;
  logic vertical;
  logic [2:0] shift_count;

  // Direction, turned every eight shifts
  // A block enters by rows in one direction and leaves by columns in the
  // other, while the next block enters behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical <= 1'b1;
      shift_count <= 3'd0;
    end else if (shift) begin
      shift_count <= shift_count + 3'd1;
      if (shift_count == 3'd7) begin
        vertical <= !vertical;
      end
    end
  end

  // Shift the array one line
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          if (vertical) begin
            if (row == 0) begin
              element[row][column] <= line_in[7 - column];
            end else begin
              element[row][column] <= element[row - 1][column];
            end
          end else begin
            if (column == 0) begin
              element[row][column] <= line_in[7 - row];
            end else begin
              element[row][column] <= element[row][column - 1];
            end
          end
        end
      end
    end
  end

  // Line that leaves at the next shift
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (vertical) begin
        line_out[index] = element[7][7 - index];
      end else begin
        line_out[index] = element[7 - index][7];
      end
    end
  end

endmodule
