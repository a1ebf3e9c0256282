// Huffman symbol decoder

module lane_huffman #(
    parameter int HUFF_SYMBOLS = 176
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      flush,
    input  logic                      tile_start,
    input  logic [15:0]               window_head,
    input  logic                      window_ready,
    input  logic [63:0]               merged,
    input  logic [6:0]                merged_count,
    output logic                      advance,
    output logic [63:0]               advance_tail,
    output logic [3:0]                advance_shift,
    output logic [6:0]                advance_count,
    output logic                      running,
    output logic                      finish,
    output logic                      finish_error,
    input  logic [271:0]              dc_limit,
    input  logic [143:0]              dc_base,
    input  logic [271:0]              ac_limit,
    input  logic [143:0]              ac_base,
    input  logic [HUFF_SYMBOLS*8-1:0] symbols,
    input  logic                      stall,
    input  logic                      table_read,
    input  logic [7:0]                table_read_index,
    output logic [7:0]                table_read_symbol,
    output logic                      token_valid,
    output logic                      token_first,
    output logic                      token_dc,
    output logic                      token_place,
    output logic [5:0]                token_index,
    output logic [3:0]                token_size,
    output logic [10:0]               token_bits,
    output logic                      token_block_end,
    output logic                      token_error
);

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DONE
    } state_t;

    state_t      state;
    logic        fresh;
    logic        table_dc;
    logic [5:0]  index;
    logic [3:0]  block;
    logic        tile_ended;
    logic        failed;
    logic        stopping;

    logic [15:0] match [2];
    logic        tree_found [2][5][16];
    logic [8:0]  tree_index [2][5][16];
    logic [15:0] shortest [2];
    logic        found;
    logic [8:0]  candidate [2][16];
    logic [3:0]  table_length [2];
    logic [7:0]  table_after [2];
    logic [3:0]  code_length;
    logic [7:0]  code_remaining [16];
    logic [8:0]  symbol_index;
    logic [63:0] code_window;
    logic [7:0]  after_code;
    logic [15:0] index_high;
    logic [15:0] index_low;
    logic [7:0]  symbol;
    logic [3:0]  size;

    logic [7:0]  token_symbol;
    logic [5:0]  token_start;
    logic [3:0]  token_block;
    logic        token_found;
    logic        token_outside;
    logic [7:0]  token_after;
    logic [3:0]  held_run;
    logic        held_end_of_block;
    logic        held_zero_run;
    logic        held_coefficient;
    logic [5:0]  held_position;
    logic        held_block_end;
    logic        held_last;
    logic        token_fault;
    logic        error_noted;

    // Add an array base and a code in a prefix tree of carries
    function automatic logic [8:0] index_sum(input logic [8:0] base, input logic [8:0] code);
        logic [8:0] generate_bits;
        logic [8:0] propagate_bits;
        logic [8:0] carry_generate;
        logic [8:0] carry_propagate;
        generate_bits = base & code;
        propagate_bits = base ^ code;
        carry_generate = generate_bits;
        carry_propagate = propagate_bits;
        for (int span = 1; span < 9; span = span * 2) begin
            for (int bit_index = 8; bit_index >= span; bit_index--) begin
                carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
            end
        end
        return propagate_bits ^ {carry_generate[7:0], 1'b0};
    endfunction

    // Check that a code lies below its length's limit
    // The first code is not compared. In a canonical table a length is only
    // reached by codes at or above its first code, since each shorter prefix
    // lay at or above its own limit.
    function automatic logic below_limit(input logic [15:0] code, input logic [16:0] limit);
        return limit[16] || less_than(code, limit[15:0]);
    endfunction

    // Compare two codes in a tree of bit pairs
    function automatic logic less_than(input logic [15:0] left, input logic [15:0] right);
        logic [15:0] less;
        logic [15:0] equal;
        less = ~left & right;
        equal = ~(left ^ right);
        for (int width = 1; width < 16; width = width * 2) begin
            for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 2 * width) begin
                less[bit_index] = less[bit_index + width] | (equal[bit_index + width] & less[bit_index]);
                equal[bit_index] = equal[bit_index + width] & equal[bit_index];
            end
        end
        return less[0];
    endfunction

    // Compare every code length of both tables
    // Both tables are compared at once, so that the table select is not in
    // front of the compares.
    for (genvar length = 1; length <= 16; length++) begin : g_length
        logic [15:0] code;
        logic        dc_match;
        logic        ac_match;
        logic [8:0]  dc_candidate;
        logic [8:0]  ac_candidate;

        assign code = 16'(window_head[15 -: length]);
        assign dc_match = below_limit(code, dc_limit[17 * (length - 1) +: 17]);
        assign ac_match = below_limit(code, ac_limit[17 * (length - 1) +: 17]);
        assign dc_candidate = index_sum(dc_base[9 * (length - 1) +: 9], code[8:0]);
        assign ac_candidate = index_sum(ac_base[9 * (length - 1) +: 9], code[8:0]);

        // A register read takes the shortest length's place in a cycle where
        // no symbol is decoded, so that it reaches the array without a mux
        // in front of the index.
        if (length == 1) begin : g_read
            assign match[0][0] = table_read || ac_match;
            assign match[1][0] = table_read || dc_match;
            assign candidate[0][0] = table_read ? {1'b0, table_read_index} : ac_candidate;
            assign candidate[1][0] = table_read ? {1'b0, table_read_index} : dc_candidate;
        end else begin : g_decode
            assign match[0][length - 1] = ac_match;
            assign match[1][length - 1] = dc_match;
            assign candidate[0][length - 1] = ac_candidate;
            assign candidate[1][length - 1] = dc_candidate;
        end
        assign code_remaining[length - 1] = {1'b0, merged_count} - 8'(length);
    end

    // Take the shortest matching length's index in a tree of pairs
    // Only the index, which addresses the array, goes through the tree, so
    // that each select drives few loads. Each table has its own tree, and the
    // next table, which is worked out from the token, selects at the root.
    always_comb begin
        for (int code_table = 0; code_table < 2; code_table++) begin
            for (int item = 0; item < 16; item++) begin
                tree_found[code_table][0][item] = match[code_table][item];
                tree_index[code_table][0][item] = candidate[code_table][item];
            end
            for (int level = 1; level <= 4; level++) begin
                for (int item = 0; item < 16; item++) begin
                    tree_found[code_table][level][item] = 1'b0;
                    tree_index[code_table][level][item] = 9'd0;
                    if (item < (16 >> level)) begin
                        tree_found[code_table][level][item] = tree_found[code_table][level - 1][2 * item] || tree_found[code_table][level - 1][2 * item + 1];
                        tree_index[code_table][level][item] = tree_found[code_table][level - 1][2 * item] ? tree_index[code_table][level - 1][2 * item] : tree_index[code_table][level - 1][2 * item + 1];
                    end
                end
            end
        end
        found = table_dc ? tree_found[1][4][0] : tree_found[0][4][0];
        symbol_index = table_dc ? tree_index[1][4][0] : tree_index[0][4][0];
    end

    // Select the code length and the bits left after it
    always_comb begin
        for (int code_table = 0; code_table < 2; code_table++) begin
            table_length[code_table] = 4'd0;
            table_after[code_table] = 8'd0;
            for (int length = 0; length < 16; length++) begin
                shortest[code_table][length] = match[code_table][length] && ((match[code_table] & ((16'd1 << length) - 16'd1)) == 16'd0);
                table_length[code_table] = table_length[code_table] | ({4{shortest[code_table][length]}} & 4'(length));
                table_after[code_table] = table_after[code_table] | ({8{shortest[code_table][length]}} & code_remaining[length]);
            end
        end
        code_length = table_dc ? table_length[1] : table_length[0];
        after_code = table_dc ? table_after[1] : table_after[0];
    end

    // Shift out the code
    assign code_window = (merged << 1) << code_length;

    // Decode the array index in two halves
    // Each entry is picked by one line of each half, which keeps the index
    // bits off the wide fanout that a mux tree puts on its lowest bit.
    always_comb begin
        for (int line = 0; line < 16; line++) begin
            index_high[line] = symbol_index[7:4] == 4'(line);
            index_low[line] = symbol_index[3:0] == 4'(line);
        end
    end

    // Read the symbol array
    always_comb begin
        symbol = 8'd0;
        for (int entry = 0; entry < HUFF_SYMBOLS; entry++) begin
            symbol = symbol | ({8{index_high[entry / 16] && index_low[entry % 16]}} & symbols[8 * entry +: 8]);
        end
        size = symbol[3:0];
    end

    // Consume the code and the magnitude bits
    // The aligner shifts the window by the magnitude size, and takes the size
    // off its bit count, at the start of the next cycle. The symbol's effect
    // on the coefficient index and the table is worked out from the token,
    // also at the start of the next cycle. The loop therefore ends at the
    // registers behind the array.
    assign advance_tail = code_window;
    assign advance_shift = size;
    assign advance_count = after_code[6:0];

    // Classify the token
    // The run reaches index 63 when it equals 63 less the start, which is the
    // start inverted, so the block end needs no adder in front of the table
    // select.
    always_comb begin
        held_run = token_dc ? 4'd0 : token_symbol[7:4];
        held_end_of_block = !token_dc && token_symbol == 8'h00;
        held_zero_run = !token_dc && token_symbol == 8'hF0;
        held_coefficient = !token_dc && !held_end_of_block && !held_zero_run;
        held_position = token_start + 6'(held_run);
        held_last = token_start[5:4] == 2'b11 && held_run == ~token_start[3:0];
        held_block_end = held_end_of_block || (held_zero_run && token_start == 6'd48) || (held_coefficient && held_last);
    end

    // Token fields for the dequantizer
    assign token_first = token_dc && token_block == 4'd0;
    assign token_place = token_dc || held_coefficient;
    assign token_index = held_position;
    assign token_size = token_symbol[3:0];
    assign token_block_end = held_block_end;

    // Position of the next symbol
    // A block that ends at index 63, or by a zero run to 64, wraps the index
    // to 0 by itself. Decode errors are ignored here, since they end the tile.
    always_comb begin
        if (fresh) begin
            table_dc = 1'b1;
            index = 6'd0;
            block = 4'd0;
        end else begin
            table_dc = held_block_end;
            if (held_end_of_block) begin
                index = 6'd0;
            end else if (held_zero_run) begin
                index = token_start + 6'd16;
            end else begin
                index = held_position + 6'd1;
            end
            block = token_block + {3'd0, held_block_end};
        end
        tile_ended = !fresh && held_block_end && token_block == 4'd15;
    end

    // Decode one symbol a cycle
    assign advance = (state == RUN) && !stopping && !tile_ended && window_ready && !stall && !table_read;
    assign running = (state == RUN);
    assign finish = (state == DONE);
    assign finish_error = failed;

    // Stop after a decode error or the tile's last block
    // The error is found a cycle after its symbol, from the token, so one more
    // symbol may be decoded behind it. That token is dropped, and the tile
    // ends anyway.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopping <= 1'b0;
            failed <= 1'b0;
        end else if (flush || state != RUN) begin
            stopping <= 1'b0;
            failed <= failed && !tile_start;
        end else begin
            if (tile_ended) begin
                stopping <= 1'b1;
            end
            if (token_error && !error_noted) begin
                stopping <= 1'b1;
                failed <= 1'b1;
            end
        end
    end

    // Decoder state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            fresh <= 1'b1;
        end else if (flush) begin
            state <= IDLE;
            fresh <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    fresh <= 1'b1;
                    if (tile_start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (advance) begin
                        fresh <= 1'b0;
                    end
                    if (stopping) begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Symbol token
    // The symbol decoded in the cycle where an error first shows is dropped.
    // An error token may wait behind a stall while the next tile starts, so
    // it stops its own tile once and drops nothing after that.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 1'b0;
            error_noted <= 1'b0;
        end else if (flush) begin
            token_valid <= 1'b0;
            error_noted <= 1'b0;
        end else begin
            if (!(stall || table_read)) begin
                token_valid <= advance && !(token_error && !error_noted);
            end
            error_noted <= (stall || table_read) && (error_noted || token_error);
        end
    end

    // Token registers
    // The position fields must be reset, since the next symbol's position is
    // worked out from them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_dc <= 1'b1;
            token_symbol <= 8'd0;
            token_start <= 6'd0;
            token_block <= 4'd0;
        end else if (advance) begin
            token_dc <= table_dc;
            token_symbol <= symbol;
            token_start <= index;
            token_block <= block;
        end
    end

    // Register read of the symbol array
    // The read ends here, beside the array, and the lane registers take it a
    // cycle later, so that no decode path reaches the register read-back.
    always_ff @(posedge clk) begin
        if (table_read) begin
            table_read_symbol <= symbol;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            token_bits <= code_window[63:53];
            token_found <= found;
            token_outside <= symbol_index >= 9'(HUFF_SYMBOLS);
            token_after <= after_code;
        end
    end

    // Check the token for decode errors
    always_comb begin
        token_fault = 1'b0;
        if (!token_found || token_outside) begin
            token_fault = 1'b1;
        end
        if ($signed(token_after) < $signed({4'd0, token_symbol[3:0]})) begin
            token_fault = 1'b1;
        end
        if (token_dc && token_symbol > 8'd11) begin
            token_fault = 1'b1;
        end
        if (held_coefficient && (token_symbol[3:0] == 4'd0 || token_symbol[3:0] > 4'd11)) begin
            token_fault = 1'b1;
        end
        if (held_zero_run && token_start > 6'd48) begin
            token_fault = 1'b1;
        end
        if (held_coefficient && ({1'b0, token_start} + {3'd0, held_run}) > 7'd63) begin
            token_fault = 1'b1;
        end
        token_error = token_valid && token_fault;
    end

endmodule
