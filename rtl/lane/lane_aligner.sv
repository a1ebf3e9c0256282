// Bitstream aligner

module lane_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        run,
    input  logic        head_payload,
    input  logic        next_payload,
    input  logic        payload_final,
    input  logic [63:0] head_data,
    input  logic [63:0] next_data,
    output logic        head_pop,
    output logic [15:0] window_head,
    output logic [6:0]  window_count,
    output logic [5:0]  head_offset,
    output logic        window_ready,
    output logic [63:0] merged,
    output logic [6:0]  merged_count,
    input  logic        advance,
    input  logic [63:0] advance_tail,
    input  logic [3:0]  advance_shift,
    input  logic [6:0]  advance_count,
    input  logic [3:0]  last_size
);

    logic [7:0]   available;
    logic [6:0]   room;
    logic [6:0]   take;
    logic [6:0]   distance;
    logic [7:0]   shift;
    logic [255:0] stream;
    logic [63:0]  stream_window;
    logic [63:0]  fill_mask;
    logic [6:0]   fill_end;
    logic [5:0]   offset_next;
    logic [63:0]  window;
    logic [63:0]  tail;
    logic [3:0]   tail_shift;
    logic [6:0]   tail_count;
    logic         size_pending;
    logic [15:0]  head;
    logic [63:0]  head_source;
    logic [3:0]   head_shift;
    logic [15:0]  head_next;

    // Apply the last symbol's magnitude shift at the start of the cycle
    // The size comes from the decoder's token register, so that the array
    // read ends next to the decoder and not at this shifter.
    assign tail_shift = size_pending ? last_size : 4'd0;
    assign window = tail << tail_shift;
    assign window_count = tail_count - {3'd0, tail_shift};

    // Shift the next window head by the magnitude size at the end of the cycle
    // The compares then start at a register. Only the 16 head bits wait for
    // the array read, and the rest of the window is shifted next cycle. The
    // source is chosen before the shift, so that the size is the last select.
    always_comb begin
        head_source = advance ? advance_tail : merged;
        head_shift = advance ? advance_shift : 4'd0;
        head_next = head_source[6'd63 - {2'd0, head_shift} -: 16];
    end

    assign window_head = head;

    // Count bits that can enter the window
    always_comb begin
        available = 8'd0;
        if (run && head_payload) begin
            available = 8'd64 - {2'b00, head_offset};
            if (next_payload) begin
                available = available + 8'd64;
            end
        end
        room = 7'd64 - window_count;
        take = (available >= {1'b0, room}) ? room : available[6:0];
        merged_count = window_count + take;
    end

    // Pop the head word once its last bit enters the window
    assign head_pop = run && head_payload && ({1'b0, head_offset} >= window_count);

    // Align the stream behind the valid window bits
    // The stream bit at the head offset lands just below the last valid bit,
    // so the two words move right by the window count less the head offset.
    always_comb begin
        stream = {64'd0, head_data, next_data, 64'd0};
        distance = {1'b0, head_offset} - window_count;
        shift = 8'd128 - {distance[6], distance};
        stream_window = stream[shift +: 64];
    end

    // Keep only the bits that entered
    always_comb begin
        fill_end = window_count + take;
        for (int position = 0; position < 64; position++) begin
            fill_mask[63 - position] = (7'(position) >= window_count) && (7'(position) < fill_end);
        end
        merged = window | (stream_window & fill_mask);
    end

    // Advance the head offset by the bits taken from the head word
    always_comb begin
        offset_next = distance[5:0];
        if (head_pop && !next_payload) begin
            offset_next = 6'd0;
        end
        if (!(run && head_payload)) begin
            offset_next = head_offset;
        end
    end

    // Window registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 64'd0;
            size_pending <= 1'b0;
            tail_count <= 7'd0;
            head <= 16'd0;
            head_offset <= 6'd0;
        end else if (clear) begin
            tail <= 64'd0;
            size_pending <= 1'b0;
            tail_count <= 7'd0;
            head <= 16'd0;
            head_offset <= 6'd0;
        end else begin
            if (advance) begin
                tail <= advance_tail;
                tail_count <= advance_count;
            end else begin
                tail <= merged;
                tail_count <= merged_count;
            end
            size_pending <= advance;
            head <= head_next;
            head_offset <= offset_next;
        end
    end

    // Check the registered head against the shifted window
    // Judge the edge after a load, since before the first reset both registers hold their start values
    assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> head == window[63:48]);

    // Decode when a whole symbol is in the window
    assign window_ready = (window_count >= 7'd27) || payload_final;

endmodule
