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
    output logic [63:0]               advance_window,
    output logic [6:0]                advance_count,
    output logic                      running,
    output logic                      finish,
    output logic                      finish_error,
    input  logic [255:0]              dc_first_code,
    input  logic [271:0]              dc_limit,
    input  logic [143:0]              dc_base,
    input  logic [255:0]              ac_first_code,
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
    logic        table_dc;
    logic [5:0]  index;
    logic [3:0]  block;
    logic        failed;

    logic [15:0] match;
    logic [15:0] shortest;
    logic [8:0]  candidate [16];
    logic [3:0]  code_length;
    logic [7:0]  code_remaining [16];
    logic [8:0]  symbol_index;
    logic [63:0] code_window;
    logic [7:0]  after_code;
    logic [7:0]  symbol_table [256];
    logic [7:0]  symbol;
    logic [3:0]  run;
    logic [3:0]  size;
    logic        end_of_block;
    logic        zero_run;
    logic        coefficient;
    logic [6:0]  count_after [16];
    logic [15:0] short_after;
    logic [5:0]  run_position [16];
    logic [5:0]  run_next [16];
    logic [15:0] run_last;
    logic [15:0] run_beyond;
    logic        fault;
    logic        block_end;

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

    // Compare every code length
    for (genvar length = 1; length <= 16; length++) begin : g_length
        logic [15:0] first_code;
        logic [16:0] limit;
        logic [8:0]  base;
        logic [15:0] code;

        assign first_code = table_dc ? dc_first_code[16 * (length - 1) +: 16] : ac_first_code[16 * (length - 1) +: 16];
        assign limit = table_dc ? dc_limit[17 * (length - 1) +: 17] : ac_limit[17 * (length - 1) +: 17];
        assign base = table_dc ? dc_base[9 * (length - 1) +: 9] : ac_base[9 * (length - 1) +: 9];
        assign code = 16'(window_head[15 -: length]);

        assign match[length - 1] = !less_than(code, first_code) && (limit[16] || less_than(code, limit[15:0]));
        assign candidate[length - 1] = base + code[8:0];
        assign code_remaining[length - 1] = {1'b0, merged_count} - 8'(length);
    end

    // Take the shortest matching length
    always_comb begin
        for (int length = 0; length < 16; length++) begin
            shortest[length] = match[length] && ((match & ((16'd1 << length) - 16'd1)) == 16'd0) && !table_read;
        end
    end

    // Select the index and the bit count of that length
    // A register read takes the array in a cycle where no symbol is decoded.
    always_comb begin
        symbol_index = {1'b0, table_read ? table_read_index : 8'd0};
        code_length = 4'd0;
        after_code = 8'd0;
        for (int length = 0; length < 16; length++) begin
            symbol_index = symbol_index | ({9{shortest[length]}} & candidate[length]);
            code_length = code_length | ({4{shortest[length]}} & 4'(length));
            after_code = after_code | ({8{shortest[length]}} & code_remaining[length]);
        end
    end

    // Shift out the code
    assign code_window = (merged << 1) << code_length;

    // Read the symbol array
    always_comb begin
        for (int entry = 0; entry < 256; entry++) begin
            symbol_table[entry] = (entry < HUFF_SYMBOLS) ? symbols[8 * entry +: 8] : 8'd0;
        end
        symbol = symbol_table[symbol_index[7:0]];
        run = table_dc ? 4'd0 : symbol[7:4];
        size = symbol[3:0];
    end

    // Prepare the bit count after each magnitude size
    always_comb begin
        for (int magnitude = 0; magnitude < 16; magnitude++) begin
            count_after[magnitude] = after_code[6:0] - 7'(magnitude);
            short_after[magnitude] = $signed(after_code) < $signed(8'(magnitude));
        end
    end

    // Prepare the coefficient index after each run
    always_comb begin
        for (int skip = 0; skip < 16; skip++) begin
            run_position[skip] = index + 6'(skip);
            run_next[skip] = index + 6'(skip) + 6'd1;
            run_last[skip] = (7'(index) + 7'(skip)) == 7'd63;
            run_beyond[skip] = (7'(index) + 7'(skip)) > 7'd63;
        end
    end

    // Consume the magnitude bits
    assign advance_window = code_window << size;
    assign advance_count = count_after[size];

    // Classify the symbol
    always_comb begin
        end_of_block = !table_dc && (symbol == 8'h00);
        zero_run = !table_dc && (symbol == 8'hF0);
        coefficient = table_dc || !(end_of_block || zero_run);
    end

    // Find decode errors
    always_comb begin
        fault = 1'b0;
        if (shortest == 16'd0) begin
            fault = 1'b1;
        end
        if (symbol_index >= 9'(HUFF_SYMBOLS)) begin
            fault = 1'b1;
        end
        if (short_after[size]) begin
            fault = 1'b1;
        end
        if (table_dc && symbol > 8'd11) begin
            fault = 1'b1;
        end
        if (!table_dc && coefficient && (size == 4'd0 || size > 4'd11)) begin
            fault = 1'b1;
        end
        if (zero_run && index > 6'd48) begin
            fault = 1'b1;
        end
        if (!table_dc && coefficient && run_beyond[run]) begin
            fault = 1'b1;
        end
    end

    // Find the block end
    assign block_end = end_of_block || (zero_run && index == 6'd48) || (!table_dc && coefficient && run_last[run]);

    // Decode one symbol a cycle
    assign advance = (state == RUN) && window_ready && !stall && !table_read;
    assign table_read_symbol = symbol;
    assign running = (state == RUN);
    assign finish = (state == DONE);
    assign finish_error = failed;

    // Decoder state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            table_dc <= 1'b1;
            index <= 6'd0;
            block <= 4'd0;
            failed <= 1'b0;
        end else if (flush) begin
            state <= IDLE;
            table_dc <= 1'b1;
            index <= 6'd0;
            block <= 4'd0;
            failed <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (tile_start) begin
                        state <= RUN;
                        table_dc <= 1'b1;
                        index <= 6'd0;
                        block <= 4'd0;
                        failed <= 1'b0;
                    end
                end
                RUN: begin
                    if (advance) begin
                        if (fault) begin
                            state <= DONE;
                            failed <= 1'b1;
                        end else if (block_end) begin
                            table_dc <= 1'b1;
                            index <= 6'd0;
                            block <= block + 4'd1;
                            if (block == 4'd15) begin
                                state <= DONE;
                            end
                        end else if (table_dc) begin
                            table_dc <= 1'b0;
                            index <= 6'd1;
                        end else if (zero_run) begin
                            index <= index + 6'd16;
                        end else begin
                            index <= run_next[run];
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Symbol token
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 1'b0;
            token_error <= 1'b0;
        end else begin
            if (!(stall || table_read) || flush) begin
                token_valid <= advance && !flush;
                token_error <= advance && fault && !flush;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            token_first <= table_dc && block == 4'd0;
            token_dc <= table_dc;
            token_place <= coefficient;
            token_index <= run_position[run];
            token_size <= size;
            token_bits <= code_window[63:53];
            token_block_end <= block_end;
        end
    end

endmodule
