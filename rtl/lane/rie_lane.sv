// Lane partition

module rie_lane #(
    parameter int HUFF_SYMBOLS = 96
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tile_valid,
    output logic        tile_ready,
    input  logic [63:0] tile_data,
    output logic        pix_valid,
    input  logic        pix_ready,
    output logic [63:0] pix_data,
    output logic        pix_first,
    output logic        pix_last,
    output logic [15:0] pix_tag,
    input  logic        cfg_enable,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,
    output logic        status_decode_error,
    output logic        status_header_error,
    output logic        status_idle,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out
);

    // Reset register
    // The lane's own reset flop gives the reset tree a whole cycle after
    // release. In test mode the pin drives the tree directly.
    logic reset_held_n;
    logic reset_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_held_n <= 1'b0;
        end else begin
            reset_held_n <= 1'b1;
        end
    end

    assign reset_n = test_mode ? rst_n : reset_held_n;

    // Registers and tables
    logic                      lane_enable;
    logic [511:0]              quant;
    logic [271:0]              dc_limit;
    logic [143:0]              dc_base;
    logic [271:0]              ac_limit;
    logic [143:0]              ac_base;
    logic [HUFF_SYMBOLS*8-1:0] symbols;
    logic                      table_read;
    logic [7:0]                table_read_index;
    logic [7:0]                table_read_symbol;
    logic [7:0]                table_read_quant;
    logic                      decode_error_event;
    logic                      lane_idle;

    // Link and record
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
    logic        unread_error;
    logic        header_error;
    logic        resync;
    logic        info_valid;
    logic [18:0] info_data;
    logic        info_pop;
    logic        record_busy;

    // Window and decoder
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
    logic        finish;
    logic        finish_error;
    logic        stall;
    logic        token_valid;
    logic        token_first;
    logic        token_dc;
    logic        token_place;
    logic [5:0]  token_index;
    logic [3:0]  token_size;
    logic [10:0] token_bits;
    logic        token_block_end;
    logic        token_error;

    // Coefficient drain
    logic        drain_valid;
    logic        drain_ready;
    logic [7:0]  drain_addr;
    logic [63:0] drain_data;
    logic        tile_space;
    logic        tile_push;
    logic [18:0] tile_info;
    logic [3:0]  backend_items;

    lane_regs #(
        .HUFF_SYMBOLS (HUFF_SYMBOLS)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (reset_n),
        .port_rst_n          (rst_n),
        .scan_en             (scan_en),
        .cfg_enable          (cfg_enable),
        .cfg_req             (cfg_req),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           (cfg_rdata),
        .cfg_error           (cfg_error),
        .decode_error_event  (decode_error_event),
        .header_error_event  (header_error),
        .resync              (resync),
        .idle                (lane_idle),
        .status_decode_error (status_decode_error),
        .status_header_error (status_header_error),
        .status_idle         (status_idle),
        .lane_enable         (lane_enable),
        .quant               (quant),
        .dc_limit            (dc_limit),
        .dc_base             (dc_base),
        .ac_limit            (ac_limit),
        .ac_base             (ac_base),
        .symbols             (symbols),
        .table_read          (table_read),
        .table_read_index    (table_read_index),
        .table_read_symbol   (table_read_symbol),
        .table_read_quant    (table_read_quant)
    );

    lane_link_rx u_link_rx (
        .clk        (clk),
        .rst_n      (reset_n),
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
        .rst_n         (reset_n),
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
        .busy          (record_busy)
    );

    lane_aligner u_aligner (
        .clk           (clk),
        .rst_n         (reset_n),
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
        .rst_n             (reset_n),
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

    lane_dequant u_dequant (
        .clk              (clk),
        .rst_n            (reset_n),
        .flush            (!lane_enable),
        .scan_en          (scan_en),
        .token_valid      (token_valid),
        .token_first      (token_first),
        .token_dc         (token_dc),
        .token_place      (token_place),
        .token_index      (token_index),
        .token_size       (token_size),
        .token_bits       (token_bits),
        .token_block_end  (token_block_end),
        .token_error      (token_error),
        .stall            (stall),
        .table_read       (table_read),
        .table_read_index (table_read_index[5:0]),
        .table_read_quant (table_read_quant),
        .quant            (quant),
        .info_valid       (info_valid),
        .info_data        (info_data),
        .info_pop         (info_pop),
        .drain_valid      (drain_valid),
        .drain_ready      (drain_ready),
        .drain_addr       (drain_addr),
        .drain_data       (drain_data),
        .tile_space       (tile_space),
        .tile_push        (tile_push),
        .tile_info        (tile_info)
    );

    lane_backend u_backend (
        .clk         (clk),
        .rst_n       (reset_n),
        .flush       (!lane_enable),
        .drain_valid (drain_valid),
        .drain_ready (drain_ready),
        .drain_addr  (drain_addr),
        .drain_data  (drain_data),
        .tile_space  (tile_space),
        .tile_push   (tile_push),
        .tile_info   (tile_info),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_data    (pix_data),
        .pix_first   (pix_first),
        .pix_last    (pix_last),
        .pix_tag     (pix_tag)
    );

    // Decode errors from the symbol loop and the unread-word check
    assign decode_error_event = (finish && finish_error) || unread_error;

    // Count the tiles and abandon entries handed to the back end until their
    // last beat leaves
    // An abandon entry frees its half when the reader takes it, so the back
    // end can hold more items than halves: a tile or abandon entry in each
    // half, one in the reader and the beats of the send buffer and the port.
    // The assertion below checks that the count stays under 15.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            backend_items <= 4'd0;
        end else if (!lane_enable) begin
            backend_items <= 4'd0;
        end else begin
            backend_items <= backend_items + 4'(tile_push) - 4'(pix_valid && pix_ready && pix_last);
        end
    end

    // The count is judged only once the lane has been in reset: before the
    // first reset its registers hold whatever they started with.
`ifndef SYNTHESIS
    logic reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            reset_seen <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) backend_items != 4'd15)
        else $error("back-end item count out of range");
`endif

    // tile_push covers the cycle between an item's pop from the record and
    // its count
    assign lane_idle = !record_busy && !tile_push && backend_items == 4'd0;

    // Scan chains are stitched by the flow
    assign scan_out = 6'd0;

endmodule
