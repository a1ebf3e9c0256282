// Pixel link input skid
module top_band_skid (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic [15:0] in_tag,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [15:0] out_tag
);

  logic head_valid;
  logic [63:0] head_data;
  logic head_first;
  logic head_last;
  logic spare_valid;
  logic [63:0] spare_data;
  logic spare_first;
  logic spare_last;
  logic [15:0] tag;
  logic ready;

  logic take;
  logic pop;
  logic head_from_spare;
  logic head_from_input;
  logic spare_from_input;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;
  logic tag_clk;

  // Entry moves
  always_comb begin
    take = in_valid && ready;
    pop = head_valid && out_ready;
    head_from_spare = pop && spare_valid;
    head_from_input = take && (!head_valid || (pop && !spare_valid));
    spare_from_input = take && head_valid && !(pop && !spare_valid);
    head_valid_next = head_from_spare || head_from_input || (head_valid && !pop);
    spare_valid_next = spare_from_input || (spare_valid && !pop);
    head_load = ready && (!head_valid || (pop && !spare_valid));
    spare_load = ready && head_valid && !(pop && !spare_valid);
  end

  // Valid flags and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= !spare_valid_next;
    end
  end

  // Entry data
  // The data registers load without looking at in_valid, which keeps that late input off their clock gates. Their valid flags decide.
  rie_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_spare || head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  rie_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      head_data <= spare_data;
      head_first <= spare_first;
      head_last <= spare_last;
    end else begin
      head_data <= in_data;
      head_first <= in_first;
      head_last <= in_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_first <= in_first;
    spare_last <= in_last;
  end

  // Tile tag
  // Only a tile's first beat needs the tag, and two such beats are never held at once. One register serves both entries.
  rie_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (take && in_first && !in_last),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= in_tag;
  end

  assign in_ready = ready;
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign out_first = head_first;
  assign out_last = head_last;
  assign out_tag = tag;

endmodule
