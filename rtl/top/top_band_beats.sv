// Segment drain beat assembly
module top_band_beats (
  input  logic clk,
  input  logic rst_n,
  input  logic read_start,
  input  logic [2:0] read_word,
  input  logic [63:0] read_data,
  output logic read_allowed,
  output logic pipeline_empty,
  output logic capture_valid,
  output logic [2:0] capture_word,
  input  logic [7:0] capture_keep,
  input  logic [7:0] capture_background,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [127:0] beat_data,
  output logic beat_last
);

  localparam int WORD_CREDITS = 4;

  logic issue_valid;
  logic [2:0] issue_word;
  logic memory_valid;
  logic [2:0] memory_word;
  logic [63:0] capture_data;
  logic capture_odd;
  logic capture_last;
  logic [63:0] word_data;

  logic [1:0] entry_valid;
  logic [63:0] entry_low [2];
  logic [63:0] entry_high [2];
  logic [1:0] entry_last;
  logic write_pointer;
  logic read_pointer;
  logic [2:0] words_held;
  logic pop;

  // Read information pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= read_start;
      memory_valid <= issue_valid;
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_word <= read_word;
    memory_word <= issue_word;
    capture_word <= memory_word;
  end

  assign capture_odd = capture_word[0];
  assign capture_last = (capture_word == 3'd7);
  assign pipeline_empty = !issue_valid && !memory_valid && !capture_valid;

  // Capture the macro output
  // The macro's output is slow. Nothing, not even an enable, may sit in front of this register.
  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  // Replace bytes outside the band
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_data[8*i +: 8] = capture_keep[i] ? capture_data[8*i +: 8] : capture_background;
    end
  end

  // Beat entries
  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_last <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (capture_valid && capture_odd) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_last[write_pointer] <= capture_last;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_odd) begin
      entry_low[write_pointer] <= word_data;
    end
    if (capture_valid && capture_odd) begin
      entry_high[write_pointer] <= word_data;
    end
  end

  // Word credits
  // Count each word from its read until its beat leaves, and start a read only when its word has a place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_held <= 3'd0;
    end else begin
      words_held <= words_held + {2'b00, read_start} - (pop ? 3'd2 : 3'd0);
    end
  end

  assign read_allowed = (words_held < 3'(WORD_CREDITS)) || pop;
  assign beat_valid = entry_valid[read_pointer];
  assign beat_data = {entry_high[read_pointer], entry_low[read_pointer]};
  assign beat_last = entry_last[read_pointer];

endmodule
