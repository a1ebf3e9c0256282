// Huffman decoder timing unit

module huffman_unit #(
    parameter int HUFF_SYMBOLS = 176
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        tile_valid,
    input  logic [63:0] tile_data,
    output logic        tile_ready,
    input  logic        cfg_enable,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,
    input  logic        stall_request,
    input  logic        info_request,
    output logic        token_valid,
    output logic        token_first,
    output logic        token_dc,
    output logic        token_place,
    output logic [5:0]  token_index,
    output logic [3:0]  token_size,
    output logic [10:0] token_bits,
    output logic        token_block_end,
    output logic        token_error,
    output logic        unread_error,
    output logic        header_error,
    output logic        resync,
    output logic        info_valid,
    output logic [18:0] info_data,
    output logic        status_decode_error,
    output logic        status_header_error,
    output logic        status_idle
);

    logic                      lane_enable;
    logic [271:0]              dc_limit;
    logic [143:0]              dc_base;
    logic [271:0]              ac_limit;
    logic [143:0]              ac_base;
    logic [HUFF_SYMBOLS*8-1:0] symbols;

    logic        head_valid;
    logic [63:0] head_data;
    logic        next_valid;
    logic [63:0] next_data;
    logic        record_pop;
    logic        payload_pop;
    logic        head_payload;
    logic        next_payload;
    logic        payload_final;
    logic        tile_start;
    logic        finish;
    logic        finish_error;
    logic        busy;

    logic [15:0] window_head;
    logic [6:0]  window_count;
    logic [5:0]  head_offset;
    logic        window_ready;
    logic [63:0] merged;
    logic [6:0]  merged_count;
    logic        advance;
    logic [63:0] advance_tail;
    logic [3:0]  advance_shift;
    logic [6:0]  advance_count;
    logic        running;
    logic        stall;
    logic        table_read;
    logic [7:0]  table_read_index;
    logic [7:0]  table_read_symbol;
    logic        info_pop;

    // Register the stand-ins for the dequantizer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
            info_pop <= 1'b0;
        end else begin
            stall <= stall_request;
            info_pop <= info_request && info_valid;
        end
    end

    lane_regs #(
        .HUFF_SYMBOLS (HUFF_SYMBOLS)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .cfg_enable          (cfg_enable),
        .cfg_req             (cfg_req),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           (cfg_rdata),
        .cfg_error           (cfg_error),
        .decode_error_event  (unread_error || token_error),
        .header_error_event  (header_error),
        .resync              (resync),
        .idle                (!busy),
        .status_decode_error (status_decode_error),
        .status_header_error (status_header_error),
        .status_idle         (status_idle),
        .lane_enable         (lane_enable),
        .quant               (),
        .dc_limit            (dc_limit),
        .dc_base             (dc_base),
        .ac_limit            (ac_limit),
        .ac_base             (ac_base),
        .symbols             (symbols),
        .table_read          (table_read),
        .table_read_index    (table_read_index),
        .table_read_symbol   (table_read_symbol),
        .table_read_quant    (8'd0)
    );

    lane_link_rx u_link_rx (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (lane_enable),
        .tile_valid (tile_valid),
        .tile_data  (tile_data),
        .tile_ready (tile_ready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .next_valid (next_valid),
        .next_data  (next_data),
        .pop        (record_pop || payload_pop)
    );

    lane_record u_record (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (!lane_enable),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .next_valid    (next_valid),
        .record_pop    (record_pop),
        .payload_pop   (payload_pop),
        .head_payload  (head_payload),
        .next_payload  (next_payload),
        .payload_final (payload_final),
        .tile_start    (tile_start),
        .finish        (finish),
        .finish_error  (finish_error),
        .window_count  (window_count),
        .head_offset   (head_offset),
        .unread_error  (unread_error),
        .header_error  (header_error),
        .resync        (resync),
        .info_valid    (info_valid),
        .info_data     (info_data),
        .info_pop      (info_pop),
        .busy          (busy)
    );

    lane_aligner u_aligner (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (finish || !lane_enable),
        .run           (running),
        .head_payload  (head_payload),
        .next_payload  (next_payload),
        .payload_final (payload_final),
        .head_data     (head_data),
        .next_data     (next_data),
        .head_pop      (payload_pop),
        .window_head   (window_head),
        .window_count  (window_count),
        .head_offset   (head_offset),
        .window_ready  (window_ready),
        .merged        (merged),
        .merged_count  (merged_count),
        .advance       (advance),
        .advance_tail  (advance_tail),
        .advance_shift (advance_shift),
        .advance_count (advance_count),
        .last_size     (token_size)
    );

    lane_huffman #(
        .HUFF_SYMBOLS (HUFF_SYMBOLS)
    ) u_huffman (
        .clk               (clk),
        .rst_n             (rst_n),
        .flush             (!lane_enable),
        .tile_start        (tile_start),
        .window_head       (window_head),
        .window_ready      (window_ready),
        .merged            (merged),
        .merged_count      (merged_count),
        .advance           (advance),
        .advance_tail      (advance_tail),
        .advance_shift     (advance_shift),
        .advance_count     (advance_count),
        .running           (running),
        .finish            (finish),
        .finish_error      (finish_error),
        .dc_limit          (dc_limit),
        .dc_base           (dc_base),
        .ac_limit          (ac_limit),
        .ac_base           (ac_base),
        .symbols           (symbols),
        .stall             (stall),
        .table_read        (table_read),
        .table_read_index  (table_read_index),
        .table_read_symbol (table_read_symbol),
        .token_valid       (token_valid),
        .token_first       (token_first),
        .token_dc          (token_dc),
        .token_place       (token_place),
        .token_index       (token_index),
        .token_size        (token_size),
        .token_bits        (token_bits),
        .token_block_end   (token_block_end),
        .token_error       (token_error)
    );

endmodule
