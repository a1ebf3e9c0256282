// Tile link receiver

module lane_link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        tile_valid,
    input  logic [63:0] tile_data,
    output logic        tile_ready,
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic        next_valid,
    output logic [63:0] next_data,
    input  logic        pop
);

    logic [1:0] count;
    logic [1:0] count_next;
    logic       push;

    // Count the held words
    always_comb begin
        push = tile_valid && tile_ready;
        count_next = count + {1'b0, push} - {1'b0, pop};
    end

    // Skid control
    // Ready is registered, so it looks one word ahead. It stays high while a
    // word can still enter after the word that may arrive in this cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            tile_ready <= 1'b0;
        end else if (!enable) begin
            count <= 2'd0;
            tile_ready <= 1'b0;
        end else begin
            count <= count_next;
            tile_ready <= count_next != 2'd2;
        end
    end

    // Skid words, head first
    always_ff @(posedge clk) begin
        if (pop) begin
            head_data <= (count == 2'd2) ? next_data : tile_data;
        end else if (push && count == 2'd0) begin
            head_data <= tile_data;
        end
        if (push && count_next == 2'd2) begin
            next_data <= tile_data;
        end
    end

    assign head_valid = count != 2'd0;
    assign next_valid = count == 2'd2;

endmodule
