// Lane link serializer
module top_serializer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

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

  // Gate the word registers
  assign output_load = (skid_valid && tile_ready) || (!skid_valid && push && !(tile_valid && !tile_ready));
  assign skid_load = push && tile_valid && !tile_ready;

  rie_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  rie_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    tile_data <= skid_valid ? skid_data : word;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
  end

endmodule
