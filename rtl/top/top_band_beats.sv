// Segment drain burst buffer
module top_band_beats (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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

  localparam logic [3:0] WORD_PLACES = 4'd8;

  logic issue_valid;
  logic [2:0] issue_word;
  logic memory_valid;
  logic [2:0] memory_word;
  logic [63:0] capture_data;
  logic [63:0] word_data;

  logic [7:0][63:0] place;
  logic [3:0] beat_full;
  logic [1:0] read_beat;
  logic [3:0] words_held;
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

  // Word places
  // Word w of a line always lands in place w, so one line fills the buffer
  // and the next line's words follow its beats out place by place.
  for (genvar w = 0; w < 8; w++) begin : gen_place
    logic gated_clk;
    logic [63:0] value;

    rie_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_valid && (capture_word == 3'(w))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= word_data;
    end

    assign place[w] = value;
  end

  // Track full beats
  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 4'b0000;
      read_beat <= 2'd0;
    end else begin
      if (pop) begin
        beat_full[read_beat] <= 1'b0;
        read_beat <= read_beat + 2'd1;
      end
      if (capture_valid && capture_word[0]) begin
        beat_full[capture_word[2:1]] <= 1'b1;
      end
    end
  end

  // Word credits
  // Count each word from its read until its beat leaves, and start a read only when its place is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_held <= 4'd0;
    end else begin
      words_held <= words_held + {3'b000, read_start} - (pop ? 4'd2 : 4'd0);
    end
  end

  assign read_allowed = (words_held < WORD_PLACES) || pop;
  assign beat_valid = beat_full[read_beat];
  assign beat_data = {place[{read_beat, 1'b1}], place[{read_beat, 1'b0}]};
  assign beat_last = (read_beat == 2'd3);

endmodule
