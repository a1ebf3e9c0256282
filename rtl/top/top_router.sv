// Stream router
module top_router (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0] s_axis_word_keep,
  input  logic s_axis_tlast,
  input  logic [1:0] s_axis_tdest,
  output logic [3:0] dma_credit,
  input  logic [3:0] enable,
  output logic [3:0] overflow,
  output logic [3:0] beat_valid,
  output logic [3:0][127:0] beat_data,
  output logic [3:0][1:0] beat_keep,
  input  logic [3:0] beat_done
);

  logic input_valid;
  logic [127:0] input_data;
  logic [1:0] input_keep;
  logic input_last;
  logic [1:0] input_dest;

  // Register stream inputs
  // The stream's input budget leaves no room for logic, so every input goes
  // straight into a flop and ready is a flop that rises after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      input_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_keep <= s_axis_word_keep;
    input_last <= s_axis_tlast;
    input_dest <= s_axis_tdest;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_separation
    logic [1:0][1:0][127:0] slot_data;
    logic [1:0][1:0][1:0] slot_keep;
    logic [1:0] slot_count [2];
    logic [1:0] slot_complete;
    logic write_slot;
    logic read_slot;
    logic read_beat;
    logic receiving;
    logic discarding;
    logic arrival;
    logic store;
    logic release_slot;

    // Decide the arrival
    assign arrival = input_valid && input_dest == 2'(k) && enable[k];
    assign store = arrival && !discarding && (receiving || slot_count[write_slot] == 2'd0);

    // Offer the head beat
    assign beat_valid[k] = enable[k] && slot_count[read_slot] > {1'b0, read_beat};
    assign beat_data[k] = slot_data[read_slot][read_beat];
    assign beat_keep[k] = slot_keep[read_slot][read_beat];
    assign release_slot = beat_done[k] && slot_complete[read_slot]
                       && slot_count[read_slot] == {1'b0, read_beat} + 2'd1;

    // Store the beat
    // Each beat entry loads on one enable, so a clock gate replaces its load multiplexers.
    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      logic gated_clk;
      logic [127:0] data;
      logic [1:0] keep;

      rie_clock_gate u_gate (
        .clk        (clk),
        .enable     (store && (write_slot == entry[1]) && (receiving == entry[0])),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= input_data;
        keep <= input_keep;
      end

      assign slot_data[entry / 2][entry % 2] = data;
      assign slot_keep[entry / 2][entry % 2] = keep;
    end

    // Track chunk slots
    // A slot completes at the chunk's last beat or at its second beat. Beats
    // past the second, and chunks with no free slot, are dropped as overflow.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_count[0] <= 2'd0;
        slot_count[1] <= 2'd0;
        slot_complete <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        read_beat <= 1'b0;
        receiving <= 1'b0;
        discarding <= 1'b0;
        dma_credit[k] <= 1'b0;
        overflow[k] <= 1'b0;
      end else if (!enable[k]) begin
        slot_count[0] <= 2'd0;
        slot_count[1] <= 2'd0;
        slot_complete <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        read_beat <= 1'b0;
        receiving <= 1'b0;
        discarding <= 1'b0;
        dma_credit[k] <= 1'b0;
        overflow[k] <= 1'b0;
      end else begin
        dma_credit[k] <= release_slot;
        overflow[k] <= arrival && !store;

        // Fill the write slot
        if (store) begin
          slot_count[write_slot] <= receiving ? 2'd2 : 2'd1;
          if (input_last || receiving) begin
            slot_complete[write_slot] <= 1'b1;
            write_slot <= !write_slot;
            receiving <= 1'b0;
            discarding <= !input_last;
          end else begin
            receiving <= 1'b1;
          end
        end else if (arrival) begin
          discarding <= !input_last;
        end

        // Drain the read slot
        if (release_slot) begin
          slot_count[read_slot] <= 2'd0;
          slot_complete[read_slot] <= 1'b0;
          read_slot <= !read_slot;
          read_beat <= 1'b0;
        end else if (beat_done[k]) begin
          read_beat <= 1'b1;
        end
      end
    end
  end

endmodule
