// Dequantizer and block register

module lane_dequant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         scan_en,
    input  logic         token_valid,
    input  logic         token_first,
    input  logic         token_dc,
    input  logic         token_place,
    input  logic [5:0]   token_index,
    input  logic [3:0]   token_size,
    input  logic [10:0]  token_bits,
    input  logic         token_block_end,
    input  logic         token_error,
    output logic         stall,
    input  logic         table_read,
    input  logic [5:0]   table_read_index,
    output logic [7:0]   table_read_quant,
    input  logic [511:0] quant,
    input  logic         info_valid,
    input  logic [18:0]  info_data,
    output logic         info_pop,
    output logic         drain_valid,
    input  logic         drain_ready,
    output logic [7:0]   drain_addr,
    output logic [63:0]  drain_data,
    input  logic         tile_space,
    output logic         tile_push,
    output logic [18:0]  tile_info
);

    // Zigzag index to natural position (row * 8 + column)
    localparam logic [5:0] NATURAL [64] = '{
         0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
        12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
        35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
        58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
    };

    // Drain order of the words, by the first zigzag index in each
    localparam logic [3:0] DRAIN_WORD [16] = '{
        0, 2, 4, 6, 8, 1, 3, 10, 12, 5, 7, 14, 9, 11, 13, 15
    };

    // Last zigzag index in each word, in drain order
    localparam logic [5:0] LAST_INDEX [16] = '{
        6, 13, 17, 24, 32, 28, 42, 38, 47, 43, 53, 49, 54, 60, 61, 63
    };

    logic        advance;
    logic [5:0]  quant_index;

    logic        magnitude_valid;
    logic        magnitude_place;
    logic        magnitude_ends;
    logic        magnitude_error;
    logic [15:0] magnitude_value;
    logic [7:0]  magnitude_quant;
    logic [5:0]  magnitude_position;
    logic [5:0]  magnitude_index;
    logic        magnitude_dc;
    logic [15:0] prediction;
    logic [10:0] bits_aligned;
    logic [10:0] bits_mask;
    logic [11:0] difference;
    logic [15:0] dc_value;

    logic        product_valid;
    logic        product_place;
    logic        product_ends;
    logic        product_error;
    logic [19:0] product_low;
    logic [19:0] product_high;
    logic [5:0]  product_position;
    logic [5:0]  product_index;
    logic        product_dc;

    logic        write_valid;
    logic        write_place;
    logic        write_ends;
    logic        write_error;
    logic [15:0] write_value;
    logic [5:0]  write_position;
    logic [5:0]  write_index;
    logic        write_dc;
    logic [23:0] product_sum;
    logic [15:0] saturated;

    logic [3:0]  write_word;
    logic        write_wait;
    logic        write_fire;

    logic        drain_ended;
    logic        filling;
    logic [3:0]  drain_step;
    logic [3:0]  drain_block;
    logic [15:0] pending;
    logic [6:0]  progress;
    logic        step_final;
    logic        have_half;
    logic [3:0]  current_word;
    logic        drain_fire;
    logic        drain_last;
    logic        tile_end;
    logic        abandon_push;
    logic        push;

    logic [15:0] coefficient [64];
    logic [63:0] present;

    // Hold the pipeline
    // It holds while the write stage waits, and in a cycle where a register
    // read borrows the quantizer lookup.
    assign advance = !stall && !table_read;

    // Look up the quantizer
    assign quant_index = table_read ? table_read_index : token_index;
    assign table_read_quant = quant[8 * quant_index +: 8];

    // Decode the magnitude bits, which arrive aligned to the top
    always_comb begin
        bits_aligned = token_bits >> (4'd11 - token_size);
        bits_mask = ~(11'h7FF << token_size);
        difference = 12'd0;
        if (token_size != 4'd0) begin
            if (token_bits[10]) begin
                difference = {1'b0, bits_aligned};
            end else begin
                difference = -{1'b0, ~bits_aligned & bits_mask};
            end
        end
        dc_value = (token_first ? 16'd0 : prediction) + {{4{difference[11]}}, difference};
    end

    // Magnitude stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            prediction <= 16'd0;
        end else if (flush) begin
            magnitude_valid <= 1'b0;
            prediction <= 16'd0;
        end else if (advance) begin
            magnitude_valid <= token_valid;
            if (token_valid && token_dc && !token_error) begin
                prediction <= dc_value;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            magnitude_place <= token_place && !token_error;
            magnitude_ends <= token_block_end || token_error;
            magnitude_error <= token_error;
            magnitude_value <= token_dc ? dc_value : {{4{difference[11]}}, difference};
            magnitude_quant <= table_read_quant;
            magnitude_position <= NATURAL[token_index];
            magnitude_index <= token_index;
            magnitude_dc <= token_dc;
        end
    end

    // Multiply stage, by the two halves of the quantizer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (flush) begin
            product_valid <= 1'b0;
        end else if (advance) begin
            product_valid <= magnitude_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            product_place <= magnitude_place;
            product_ends <= magnitude_ends;
            product_error <= magnitude_error;
            product_low <= $signed(magnitude_value) * $signed({1'b0, magnitude_quant[3:0]});
            product_high <= $signed(magnitude_value) * $signed({1'b0, magnitude_quant[7:4]});
            product_position <= magnitude_position;
            product_index <= magnitude_index;
            product_dc <= magnitude_dc;
        end
    end

    // Add the halves and saturate
    always_comb begin
        product_sum = {{4{product_low[19]}}, product_low} + {product_high, 4'd0};
        saturated = product_sum[15:0];
        if ($signed(product_sum) > 24'sd32767) begin
            saturated = 16'd32767;
        end
        if ($signed(product_sum) < -24'sd32767) begin
            saturated = -16'sd32767;
        end
    end

    // Write stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (flush) begin
            write_valid <= 1'b0;
        end else if (advance) begin
            write_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            write_place <= product_place;
            write_ends <= product_ends;
            write_error <= product_error;
            write_value <= saturated;
            write_position <= product_position;
            write_index <= product_index;
            write_dc <= product_dc;
        end
    end

    // Wait for the word of an earlier block to drain
    // Once a block has ended, the next block's coefficients go into words that
    // may still wait in the drain order, so a coefficient waits until its word
    // has left. A block end waits until the ended block has drained.
    always_comb begin
        write_word = {write_position[5:3], write_position[2]};
        write_wait = 1'b0;
        if (filling) begin
            write_wait = 1'b1;
        end
        if (write_place && drain_ended && pending[write_word]) begin
            write_wait = 1'b1;
        end
        if (write_ends && drain_ended) begin
            write_wait = 1'b1;
        end
        stall = write_valid && write_wait;
        write_fire = write_valid && !write_wait && !table_read;
    end

    // Block register entries
    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
        logic gated_clk;
        logic [15:0] value;

        rie_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_fire && write_place && write_position == 6'(entry)),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= write_value;
        end

        assign coefficient[entry] = value;
    end

    // Drain each word once no later coefficient of its block can reach it
    // A word is final when the block has ended or its decode has passed the
    // word's last zigzag index, so a dense block drains while it is decoded.
    always_comb begin
        current_word = DRAIN_WORD[drain_step];
        step_final = drain_ended || progress > {1'b0, LAST_INDEX[drain_step]};
        drain_valid = step_final && have_half && info_valid && !info_data[18];
        drain_fire = drain_valid && drain_ready;
        drain_last = drain_fire && drain_step == 4'd15;
        drain_addr = {drain_block, current_word};
        for (int column = 0; column < 4; column++) begin
            drain_data[16 * column +: 16] = present[{current_word, 2'(column)}] ? coefficient[{current_word, 2'(column)}] : 16'd0;
        end
    end

    // Entry valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 64'd0;
        end else if (flush) begin
            present <= 64'd0;
        end else begin
            if (drain_fire) begin
                present[{current_word, 2'd0} +: 4] <= 4'd0;
            end
            if (write_fire && write_place) begin
                present[write_position] <= 1'b1;
            end
        end
    end

    // Decode progress of the collecting block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            progress <= 7'd0;
        end else if (flush) begin
            progress <= 7'd0;
        end else if (write_fire) begin
            if (write_ends) begin
                progress <= 7'd0;
            end else if (write_dc) begin
                progress <= 7'd1;
            end else begin
                progress <= {1'b0, write_index} + 7'd1;
            end
        end
    end

    // Drain sequence, one block after the other
    // After a decode error the tile's remaining blocks drain as zeros, and
    // every later coefficient waits until the last of them starts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_ended <= 1'b0;
            filling <= 1'b0;
            drain_step <= 4'd0;
            drain_block <= 4'd0;
            pending <= 16'hFFFF;
        end else if (flush) begin
            drain_ended <= 1'b0;
            filling <= 1'b0;
            drain_step <= 4'd0;
            drain_block <= 4'd0;
            pending <= 16'hFFFF;
        end else begin
            if (write_fire && write_ends) begin
                drain_ended <= 1'b1;
                filling <= write_error && drain_block != 4'd15;
            end
            if (drain_fire) begin
                drain_step <= drain_step + 4'd1;
                pending[current_word] <= 1'b0;
            end
            if (drain_last) begin
                drain_block <= drain_block + 4'd1;
                pending <= 16'hFFFF;
                drain_ended <= filling;
                filling <= filling && drain_block != 4'd14;
            end
        end
    end

    // Hand the half over after the tile's last drain, or for an abandon entry
    always_comb begin
        tile_end = drain_last && drain_block == 4'd15;
        abandon_push = info_valid && info_data[18] && have_half;
        push = tile_end || abandon_push;
        info_pop = push;
    end

    // Half ownership
    // Tile space still shows the old half in the cycle of a hand-over, so
    // it is not taken as a new half until the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_half <= 1'b0;
            tile_push <= 1'b0;
        end else if (flush) begin
            have_half <= 1'b0;
            tile_push <= 1'b0;
        end else begin
            tile_push <= push;
            if (push) begin
                have_half <= 1'b0;
            end else if (tile_space && !tile_push) begin
                have_half <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            tile_info <= info_data;
        end
    end

    // Check the drain order against the block register
    // Judge from the second edge out of reset, since before the first reset the block register holds its start values
    assert property (@(posedge clk) $past(rst_n) && write_fire && write_place |-> !drain_ended || !pending[write_word])
        else $error("coefficient written into a word that has not drained");
    assert property (@(posedge clk) $past(rst_n) && write_fire && write_place |-> drain_ended || pending[write_word])
        else $error("coefficient written into a word of its own block that has drained");
    assert property (@(posedge clk) $past(rst_n) && write_fire && write_place |-> !present[write_position])
        else $error("coefficient written over a valid entry");

endmodule
