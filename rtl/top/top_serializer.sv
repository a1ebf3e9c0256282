// Lane link serializer
module top_serializer (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic beat_valid,
  input  logic [127:0] beat_data,
  input  logic [1:0] beat_keep,
  output logic beat_done,
  output logic tile_valid,
  input  logic tile_ready,
  output logic [63:0] tile_data
);

  logic second_word;
  logic take;
  logic send_first;
  logic send_second;
  logic push;
  logic [63:0] word;
  logic skid_valid;
  logic [63:0] skid_data;

  // Pick the next valid word
  // The skid register makes the beat side's ready a flop, so tile_ready only
  // steers the output and skid registers.
  assign take = enable && beat_valid && !skid_valid;
  assign send_first = !second_word && beat_keep[0];
  assign send_second = beat_keep[1];
  assign push = take && (send_first || send_second);
  assign word = send_first ? beat_data[63:0] : beat_data[127:64];
  assign beat_done = take && !(send_first && send_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= 1'b0;
    end else if (!enable) begin
      second_word <= 1'b0;
    end else if (take) begin
      second_word <= send_first && send_second;
    end
  end

  // Load output and skid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!enable) begin
      tile_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (tile_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (push) begin
      if (tile_valid && !tile_ready) begin
        skid_valid <= 1'b1;
      end else begin
        tile_valid <= 1'b1;
      end
    end else if (tile_ready) begin
      tile_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && tile_ready) begin
      tile_data <= skid_data;
    end else if (!skid_valid && push && !(tile_valid && !tile_ready)) begin
      tile_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (push && tile_valid && !tile_ready) begin
      skid_data <= word;
    end
  end

endmodule
