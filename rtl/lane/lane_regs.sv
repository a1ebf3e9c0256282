// Lane registers

module lane_regs #(
    parameter int HUFF_SYMBOLS = 176
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      port_rst_n,
    input  logic                      scan_en,
    input  logic                      cfg_enable,
    input  logic                      cfg_req,
    input  logic                      cfg_write,
    input  logic [9:0]                cfg_addr,
    input  logic [31:0]               cfg_wdata,
    output logic                      cfg_ack,
    output logic [31:0]               cfg_rdata,
    output logic                      cfg_error,
    input  logic                      decode_error_event,
    input  logic                      header_error_event,
    input  logic                      resync,
    input  logic                      idle,
    output logic                      status_decode_error,
    output logic                      status_header_error,
    output logic                      status_idle,
    output logic                      lane_enable,
    output logic [511:0]              quant,
    output logic [271:0]              dc_limit,
    output logic [143:0]              dc_base,
    output logic [271:0]              ac_limit,
    output logic [143:0]              ac_base,
    output logic [HUFF_SYMBOLS*8-1:0] symbols,
    output logic                      table_read,
    output logic [7:0]                table_read_index,
    input  logic [7:0]                table_read_symbol,
    input  logic [7:0]                table_read_quant
);

    localparam logic [9:0] STATUS_ADDRESS = 10'h000;
    localparam logic [9:0] PARAM_ADDRESS = 10'h001;
    localparam int SYMBOL_GROUPS = (HUFF_SYMBOLS + 15) / 16;

    logic        request;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;

    logic        is_status;
    logic        is_param;
    logic        is_quant;
    logic        is_code;
    logic        is_symbol;
    logic        symbol_present;
    logic        refused;
    logic        table_write;

    logic [7:0]               quant_group_select;
    logic [3:0]               code_group_select;
    logic [7:0]               offset_select;
    logic [SYMBOL_GROUPS-1:0] symbol_group_select;
    logic [15:0]              symbol_offset_select;

    logic [255:0] dc_first_code;
    logic [255:0] ac_first_code;

    logic [3:0]  entry_length;
    logic [15:0] written_first_code;
    logic [16:0] written_limit;
    logic [8:0]  written_base;

    logic        decode_error_flag;
    logic        header_error_flag;

    logic        read_refused;
    logic        read_code;
    logic        read_symbol;
    logic        read_quant;
    logic [7:0]  read_byte;
    logic [15:0] read_first_code;
    logic [16:0] read_limit;
    logic [8:0]  read_base;
    logic [15:0] selected_first_code;
    logic [16:0] selected_limit;
    logic [8:0]  selected_base;
    logic        read_pending;
    logic [7:0]  read_count;
    logic [7:0]  read_index;
    logic        answer_pending;
    logic [7:0]  answer_quant;

    // Register the request and the enable at the boundary
    // Both have the port's reset, so that a request or an enable in the
    // first cycle after the port's reset ends is taken while the lane's own
    // reset is still held for one more edge.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            request <= 1'b0;
            lane_enable <= 1'b0;
        end else begin
            request <= cfg_req;
            lane_enable <= cfg_enable;
        end
    end

    // Hold the request fields until the next request
    // A table write lands two cycles after its request is registered, so its
    // address and data must be kept past the following cycle.
    always_ff @(posedge clk) begin
        if (cfg_req) begin
            request_write <= cfg_write;
            request_address <= cfg_addr;
            request_data <= cfg_wdata;
        end
    end

    // Check that no request overtakes a table write
    assert property (@(posedge clk) !(request && cfg_req));

    // Decode the address
    always_comb begin
        is_status = request_address == STATUS_ADDRESS;
        is_param = request_address == PARAM_ADDRESS;
        is_quant = request_address[9:6] == 4'h1;
        is_code = request_address[9:5] == 5'h04;
        is_symbol = (request_address[9:8] == 2'b01) && (request_address[7:0] < 8'hB0);
        symbol_present = request_address[7:0] < 8'(HUFF_SYMBOLS);
    end

    // Refuse unlisted addresses, read-only writes and table writes while enabled
    always_comb begin
        refused = !(is_status || is_param || is_quant || is_code || is_symbol);
        if (request_write) begin
            if (is_param) begin
                refused = 1'b1;
            end
            if ((is_quant || is_code || is_symbol) && lane_enable) begin
                refused = 1'b1;
            end
            if (is_symbol && !symbol_present) begin
                refused = 1'b1;
            end
        end
        table_write = request && request_write && !refused;
    end

    // Register the entry selects
    // An entry's gate enable is a group select, which carries the accepted
    // write, ANDed with an offset select. This keeps the decode out of the
    // gate enables, which are timed against the early gate clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quant_group_select <= '0;
            code_group_select <= '0;
            offset_select <= '0;
            symbol_group_select <= '0;
            symbol_offset_select <= '0;
        end else begin
            quant_group_select <= 8'(table_write && is_quant) << request_address[5:3];
            code_group_select <= 4'(table_write && is_code) << request_address[4:3];
            offset_select <= 8'd1 << request_address[2:0];
            symbol_group_select <= SYMBOL_GROUPS'(table_write && is_symbol) << request_address[7:4];
            symbol_offset_select <= 16'd1 << request_address[3:0];
        end
    end

    // Derive the stored code entry
    // A code length keeps two sums for the decoder: the limit of its codes,
    // and the array index less the first code. The first code itself is kept
    // only for the read-back.
    always_comb begin
        entry_length = request_address[3:0];
        written_first_code = request_data[15:0] & ((16'd2 << entry_length) - 16'd1);
        written_limit = {1'b0, written_first_code} + {9'd0, request_data[31:24]};
        written_base = {1'b0, request_data[23:16]} - written_first_code[8:0];
    end

    // Quantizer entries
    for (genvar entry = 0; entry < 64; entry++) begin : g_quant
        logic gated_clk;
        logic [7:0] value;

        rie_clock_gate u_gate (
            .clk         (clk),
            .enable      (quant_group_select[entry / 8] && offset_select[entry % 8]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 8'd0;
            end else begin
                value <= request_data[7:0];
            end
        end

        assign quant[8 * entry +: 8] = value;
    end

    // Code entries of both tables
    for (genvar entry = 0; entry < 32; entry++) begin : g_code
        localparam int LENGTH = (entry % 16) + 1;
        localparam int LIMIT_WIDTH = (LENGTH < 8) ? 9 : LENGTH + 1;
        logic gated_clk;
        logic [LENGTH-1:0] first_code;
        logic [LIMIT_WIDTH-1:0] limit;
        logic [8:0] base;

        rie_clock_gate u_gate (
            .clk         (clk),
            .enable      (code_group_select[entry / 8] && offset_select[entry % 8]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                first_code <= '0;
                limit <= '0;
                base <= 9'd0;
            end else begin
                first_code <= written_first_code[LENGTH-1:0];
                limit <= written_limit[LIMIT_WIDTH-1:0];
                base <= written_base;
            end
        end

        if (entry < 16) begin : g_dc
            assign dc_first_code[16 * entry +: 16] = 16'(first_code);
            assign dc_limit[17 * entry +: 17] = 17'(limit);
            assign dc_base[9 * entry +: 9] = base;
        end else begin : g_ac
            assign ac_first_code[16 * (entry - 16) +: 16] = 16'(first_code);
            assign ac_limit[17 * (entry - 16) +: 17] = 17'(limit);
            assign ac_base[9 * (entry - 16) +: 9] = base;
        end
    end

    // Symbol array
    for (genvar entry = 0; entry < HUFF_SYMBOLS; entry++) begin : g_symbol
        logic gated_clk;
        logic [7:0] value;

        rie_clock_gate u_gate (
            .clk         (clk),
            .enable      (symbol_group_select[entry / 16] && symbol_offset_select[entry % 16]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 8'd0;
            end else begin
                value <= request_data[7:0];
            end
        end

        assign symbols[8 * entry +: 8] = value;
    end

    // Sticky status bits
    // An error in the cycle of a clearing write stays set, so that no event is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_error_flag <= 1'b0;
            header_error_flag <= 1'b0;
        end else begin
            if (request && request_write && is_status) begin
                if (request_data[0]) begin
                    decode_error_flag <= 1'b0;
                end
                if (request_data[1]) begin
                    header_error_flag <= 1'b0;
                end
            end
            if (decode_error_event) begin
                decode_error_flag <= 1'b1;
            end
            if (header_error_event) begin
                header_error_flag <= 1'b1;
            end
        end
    end

    // Status outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_decode_error <= 1'b0;
            status_header_error <= 1'b0;
            status_idle <= 1'b0;
        end else begin
            status_decode_error <= decode_error_event;
            status_header_error <= header_error_event;
            status_idle <= idle;
        end
    end

    // Select the addressed code entry
    always_comb begin
        selected_first_code = request_address[4] ? ac_first_code[16 * request_address[3:0] +: 16] : dc_first_code[16 * request_address[3:0] +: 16];
        selected_limit = request_address[4] ? ac_limit[17 * request_address[3:0] +: 17] : dc_limit[17 * request_address[3:0] +: 17];
        selected_base = request_address[4] ? ac_base[9 * request_address[3:0] +: 9] : dc_base[9 * request_address[3:0] +: 9];
    end

    // Read first stage
    // Symbol and quantizer reads borrow the decoder's and the dequantizer's
    // own read paths for one cycle, which holds the decoder for that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            table_read <= 1'b0;
        end else begin
            read_pending <= request;
            table_read <= request && !request_write && (is_symbol || is_quant);
        end
    end

    // Hold the decoded request until its answer
    // Only one request is outstanding at a time, so these registers keep
    // their value through both read stages.
    always_ff @(posedge clk) begin
        if (request) begin
            read_refused <= refused;
            read_code <= is_code;
            read_symbol <= is_symbol;
            read_quant <= is_quant;
            table_read_index <= request_address[7:0];
            read_first_code <= selected_first_code;
            read_limit <= selected_limit;
            read_base <= selected_base;
            read_byte <= 8'd0;
            if (is_status) begin
                read_byte <= {4'd0, idle, resync, header_error_flag, decode_error_flag};
            end
            if (is_param) begin
                read_byte <= 8'(HUFF_SYMBOLS);
            end
        end
    end

    // Read second stage
    // The decoder registers the symbol beside its array in this cycle, and
    // the quantizer byte is registered here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_pending <= 1'b0;
        end else begin
            answer_pending <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (table_read) begin
            answer_quant <= table_read_quant;
        end
    end

    // Rebuild the count and the first index of a code entry
    always_comb begin
        read_count = 8'(read_limit - {1'b0, read_first_code});
        read_index = 8'(read_base + read_first_code[8:0]);
    end

    // Answer the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= answer_pending;
            cfg_error <= answer_pending && read_refused;
            cfg_rdata <= 32'd0;
            if (answer_pending && !read_refused) begin
                if (read_code) begin
                    cfg_rdata <= {read_count, read_index, read_first_code};
                end else if (read_symbol) begin
                    cfg_rdata <= {24'd0, table_read_symbol};
                end else if (read_quant) begin
                    cfg_rdata <= {24'd0, answer_quant};
                end else begin
                    cfg_rdata <= {24'd0, read_byte};
                end
            end
        end
    end

endmodule
