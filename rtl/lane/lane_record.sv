// Tile record parser

module lane_record (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        head_valid,
    input  logic [63:0] head_data,
    input  logic        next_valid,
    output logic        record_pop,
    input  logic        payload_pop,
    output logic        head_payload,
    output logic        next_payload,
    output logic        payload_final,
    output logic        tile_start,
    input  logic        finish,
    input  logic        finish_error,
    input  logic [6:0]  window_count,
    input  logic [5:0]  head_offset,
    output logic        unread_error,
    output logic        header_error,
    output logic        resync,
    output logic        info_valid,
    output logic [18:0] info_data,
    input  logic        info_pop,
    output logic        busy
);

    localparam logic [15:0] MARKER = 16'hA5E1;

    typedef enum logic [1:0] {
        HEADER,
        PAYLOAD,
        SKIP,
        RESYNC
    } state_t;

    state_t      state;
    logic [11:0] remaining;
    logic        header_valid;
    logic        header_first;
    logic        accept;
    logic        reject;
    logic        unread;

    logic [18:0] info_entry [2];
    logic [1:0]  info_count;
    logic        info_push;
    logic [18:0] info_new;

    // Check the header
    always_comb begin
        header_valid = (head_data[63:48] == MARKER) && (head_data[43:42] == 2'b00) && (head_data[19:12] == 8'd0);
        header_first = head_data[45];
    end

    // Take a header when a tile entry is free
    always_comb begin
        accept = 1'b0;
        reject = 1'b0;
        if (head_valid && info_count != 2'd2) begin
            if (state == HEADER) begin
                accept = header_valid;
                reject = !header_valid;
            end
            if (state == RESYNC) begin
                accept = header_valid && header_first;
            end
        end
    end

    // Drop skipped words and headers
    always_comb begin
        record_pop = 1'b0;
        if (head_valid) begin
            case (state)
                HEADER: begin
                    record_pop = accept || reject;
                end
                SKIP: begin
                    record_pop = remaining != 12'd0;
                end
                RESYNC: begin
                    record_pop = accept || !(header_valid && header_first);
                end
                default: begin
                    record_pop = 1'b0;
                end
            endcase
        end
    end

    // Mark payload words of the tile in decode
    always_comb begin
        head_payload = (state == PAYLOAD) && head_valid && remaining != 12'd0;
        next_payload = (state == PAYLOAD) && next_valid && remaining > 12'd1;
        payload_final = (state == PAYLOAD) && remaining == 12'd0;
    end

    // Find a whole unread word after the last block
    // The window and the unread part of the head word hold the bits left in
    // the payload, so a whole word is unread when they reach 64 bits.
    always_comb begin
        unread = 1'b0;
        if (remaining > 12'd1) begin
            unread = 1'b1;
        end
        if (remaining == 12'd1 && {1'b0, head_offset} <= window_count) begin
            unread = 1'b1;
        end
        if (remaining == 12'd0 && window_count == 7'd64) begin
            unread = 1'b1;
        end
    end

    // Record state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HEADER;
            remaining <= 12'd0;
            unread_error <= 1'b0;
            header_error <= 1'b0;
        end else if (flush) begin
            state <= HEADER;
            remaining <= 12'd0;
            unread_error <= 1'b0;
            header_error <= 1'b0;
        end else begin
            unread_error <= 1'b0;
            header_error <= reject;
            case (state)
                HEADER: begin
                    if (accept) begin
                        state <= PAYLOAD;
                        remaining <= head_data[11:0];
                    end
                    if (reject) begin
                        state <= RESYNC;
                    end
                end
                PAYLOAD: begin
                    if (payload_pop) begin
                        remaining <= remaining - 12'd1;
                    end
                    if (finish) begin
                        state <= (remaining == 12'd0) ? HEADER : SKIP;
                        unread_error <= !finish_error && unread;
                    end
                end
                SKIP: begin
                    if (record_pop) begin
                        remaining <= remaining - 12'd1;
                    end
                    if (remaining == 12'd0 || (record_pop && remaining == 12'd1)) begin
                        state <= HEADER;
                    end
                end
                default: begin
                    if (accept) begin
                        state <= PAYLOAD;
                        remaining <= head_data[11:0];
                    end
                end
            endcase
        end
    end

    // Tile entries in hand-over order
    always_comb begin
        info_push = accept || reject;
        info_new = 19'd0;
        if (accept) begin
            info_new = {1'b0, head_data[47:46], head_data[23:20], head_data[44], head_data[45], head_data[41:32]};
        end
        if (reject) begin
            info_new = {1'b1, 18'd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_count <= 2'd0;
        end else if (flush) begin
            info_count <= 2'd0;
        end else begin
            info_count <= info_count + {1'b0, info_push} - {1'b0, info_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (info_pop) begin
            info_entry[0] <= info_entry[1];
        end
        if (info_push) begin
            if (info_count == 2'd0 || (info_count == 2'd1 && info_pop)) begin
                info_entry[0] <= info_new;
            end else begin
                info_entry[1] <= info_new;
            end
        end
    end

    assign tile_start = accept;
    assign info_valid = info_count != 2'd0;
    assign info_data = info_entry[0];
    assign resync = state == RESYNC;
    assign busy = info_valid || state == PAYLOAD || state == SKIP;

endmodule
