// Inverse transform

module lane_idct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Input buffer writes
  input  logic        buffer_write,
  input  logic        buffer_transposed,
  input  logic [2:0]  buffer_index,
  input  logic [63:0] buffer_data,

  // Slot timing
  input  logic        slot_start,
  input  logic [1:0]  slot_row,
  input  logic        slot_beat,

  // Pixel rows
  output logic        beat_valid,
  output logic [63:0] beat_data
);

  logic [3:0][7:0][15:0] buffer;
  logic [20:1] start_delay;
  logic [20:1] beat_delay;
  logic [7:0][22:0] row_result;
  logic [7:0][15:0] row_value;
  logic [7:0][15:0] store_out;
  logic [7:0][16:0] column_result;
  logic [7:0][7:0] pixel;
  logic [7:0][7:0] pixel_out;

  // Input buffer
  // A row-order read fills four coefficients of one row and a transposed
  // read one coefficient in each of the four rows.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (buffer_write) begin
          if (buffer_transposed) begin
            if (column == int'(buffer_index)) begin
              buffer[row][column] <= buffer_data[16 * row +: 16];
            end
          end else begin
            if (row == int'(buffer_index[2:1]) && column / 4 == int'(buffer_index[0])) begin
              buffer[row][column] <= buffer_data[16 * (column % 4) +: 16];
            end
          end
        end
      end
    end
  end

  // Pass timing
  // Every step of both passes runs a fixed number of cycles after its slot
  // starts, whether or not the next slot has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      beat_delay <= '0;
    end else begin
      start_delay <= {start_delay[19:1], slot_start};
      if (flush) begin
        beat_delay <= '0;
      end else begin
        beat_delay <= {beat_delay[19:1], slot_beat};
      end
    end
  end

  // Row pass
  lane_idct_pass #(
    .ROUNDING(256),
    .LOW_BITS(7)
  ) u_row_pass (
    .clk      (clk),
    .load     (slot_start),
    .load_data(buffer[slot_row]),
    .first    (start_delay[2]),
    .last     (start_delay[8]),
    .result   (row_result)
  );

  // Clamp to 16 bits
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (row_result[x][22:15] == {8{row_result[x][22]}}) begin
        row_value[x] = row_result[x][15:0];
      end else begin
        row_value[x] = {row_result[x][22], {15{!row_result[x][22]}}};
      end
    end
  end

  // Transpose store between the passes
  lane_idct_transpose #(
    .WIDTH(16)
  ) u_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .shift   (start_delay[10]),
    .line_in (row_value),
    .line_out(store_out)
  );

  // Column pass
  lane_idct_pass #(
    .ROUNDING(16384),
    .LOW_BITS(1)
  ) u_column_pass (
    .clk      (clk),
    .load     (start_delay[10]),
    .load_data(store_out),
    .first    (start_delay[12]),
    .last     (start_delay[18]),
    .result   (column_result)
  );

  // Level shift and clamp to 8 bits
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      if (column_result[y][16:7] == {10{column_result[y][16]}}) begin
        pixel[y] = {!column_result[y][7], column_result[y][6:0]};
      end else begin
        pixel[y] = {8{!column_result[y][16]}};
      end
    end
  end

  // Pixel store, one row out per slot
  lane_idct_transpose #(
    .WIDTH(8)
  ) u_pixels (
    .clk     (clk),
    .rst_n   (rst_n),
    .shift   (start_delay[20]),
    .line_in (pixel),
    .line_out(pixel_out)
  );

  assign beat_valid = start_delay[20] && beat_delay[20];
  assign beat_data = pixel_out;

endmodule
