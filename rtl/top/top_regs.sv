// Core registers
module top_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request,
  input  logic [15:0] hold_address,
  input  logic hold_write,
  input  logic [3:0] hold_strobe,
  input  logic [31:0] hold_wdata,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,
  output logic irq_level,
  output logic [3:0] enable,
  output logic [3:0][10:0] offset,
  output logic [3:0][7:0] background,
  output logic [3:0][31:6] base,
  output logic [3:0][23:6] pitch,
  output logic [3:0][3:0] band,
  input  logic [3:0] decode_error,
  input  logic [3:0] header_error,
  input  logic [3:0] axi_error,
  input  logic [3:0] overflow,
  input  logic [3:0] abandoned,
  output logic [3:0] cfg_req,
  output logic [3:0] cfg_write,
  output logic [3:0][9:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0] cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0] cfg_error
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    LANE,
    ANSWER
  } state_t;

  localparam logic [15:0] PENDING_ADDRESS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0014;

  localparam logic [2:0] CTRL_INDEX = 3'd0;
  localparam logic [2:0] OFFSET_INDEX = 3'd1;
  localparam logic [2:0] BACKGROUND_INDEX = 3'd2;
  localparam logic [2:0] BASE_INDEX = 3'd3;
  localparam logic [2:0] PITCH_INDEX = 3'd4;
  localparam logic [2:0] BAND_INDEX = 3'd5;
  localparam logic [2:0] STATUS_INDEX = 3'd6;
  localparam logic [2:0] ABANDONED_INDEX = 3'd7;

  logic request_sync;
  logic armed;
  logic dropped;
  state_t state;

  logic capture;
  logic response_clk;
  logic register_write;
  logic [15:0] access_address;
  logic access_write;
  logic [3:0] access_strobe;
  logic [31:0] access_wdata;

  logic aligned;
  logic full_strobe;
  logic pending_hit;
  logic irq_enable_hit;
  logic separation_hit;
  logic lane_hit;
  logic [1:0] separation;
  logic [2:0] index;
  logic [1:0] lane;
  logic writable;
  logic register_hit;
  logic strobe_refused;
  logic refused;
  logic lane_issue;
  logic [31:0] common_read;
  logic finish;
  logic [31:0] finish_data;
  logic finish_error;

  logic decode_refused;
  logic decode_write;
  logic decode_lane;
  logic decode_irq_enable;
  logic [3:0] decode_separation;
  logic [7:0] decode_index;
  logic [31:0] decode_read;
  logic [3:0][31:0] separation_read;
  logic [31:0] selected_read;

  logic [3:0] irq_enable;
  logic [3:0][4:0] status;
  logic [3:0][4:0] status_clear;
  logic [3:0][4:0] status_event;
  logic [3:0][7:0] abandoned_count;
  logic [3:0] pending;
  logic [3:0] decode_error_register;
  logic [3:0] header_error_register;

  logic [3:0] lane_ack;
  logic [3:0][31:0] lane_rdata;
  logic [3:0] lane_error;

  // Synchronize request
  // It reads 1 through a core reset, so that only a real low request arms
  // the core: a request raised before the reset is never taken after it.
  rie_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Copy the held access
  // The APB side keeps the held registers still from raising the request
  // until the acknowledge, so they are sampled here without a synchronizer.
  // They load through an enable rather than a clock gate, because their loads
  // spread over the die and a gated branch that long came late and slow.
  assign capture = state == IDLE && armed && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= 16'd0;
      access_write <= 1'b0;
      access_strobe <= 4'd0;
      access_wdata <= 32'd0;
    end else if (capture) begin
      access_address <= hold_address;
      access_write <= hold_write;
      access_strobe <= hold_strobe;
      access_wdata <= hold_wdata;
    end
  end

  // Decode the access
  assign aligned = access_address[1:0] == 2'd0;
  assign full_strobe = access_strobe == 4'hF;
  assign pending_hit = access_address == PENDING_ADDRESS;
  assign irq_enable_hit = access_address == IRQ_ENABLE_ADDRESS;
  assign separation_hit = access_address[15:8] == 8'h01 && !access_address[5] && aligned;
  assign lane_hit = access_address[15:14] == 2'b10 && aligned;
  assign separation = access_address[7:6];
  assign index = access_address[4:2];
  assign lane = access_address[13:12];

  always_comb begin
    writable = 1'b0;
    if (irq_enable_hit) begin
      writable = 1'b1;
    end else if (separation_hit) begin
      case (index)
        CTRL_INDEX: writable = 1'b1;
        BACKGROUND_INDEX: writable = 1'b1;
        STATUS_INDEX: writable = 1'b1;
        OFFSET_INDEX: writable = !enable[separation];
        BASE_INDEX: writable = !enable[separation];
        PITCH_INDEX: writable = !enable[separation];
        BAND_INDEX: writable = !enable[separation];
        default: writable = 1'b0;
      endcase
    end
  end

  assign register_hit = pending_hit || irq_enable_hit || separation_hit;
  assign strobe_refused = access_write && !full_strobe;
  assign refused = !(register_hit || lane_hit)
                || strobe_refused
                || (access_write && register_hit && !writable);

  // Register the decode
  // The separation registers lie beside their band writers, up to 3.5 mm
  // from the access registers, so the decode and the read data are taken in
  // a cycle of their own, and the cycle that writes or answers starts from
  // these registers. The access registers hold still from the decode to the
  // end of the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_refused <= 1'b0;
      decode_write <= 1'b0;
      decode_lane <= 1'b0;
      decode_irq_enable <= 1'b0;
      decode_separation <= 4'd0;
      decode_index <= 8'd0;
    end else begin
      decode_refused <= refused;
      decode_write <= access_write && !refused;
      decode_lane <= lane_hit && !strobe_refused;
      decode_irq_enable <= irq_enable_hit;
      for (int k = 0; k < 4; k++) begin
        decode_separation[k] <= separation_hit && separation == 2'(k);
      end
      for (int i = 0; i < 8; i++) begin
        decode_index[i] <= index == 3'(i);
      end
    end
  end

  assign lane_issue = state == EXECUTE && decode_lane;

  // Select read data
  // Each separation selects its own register in the decode cycle, next to
  // the registers, and the answer picks the separation a cycle later, so no
  // path runs out to a separation and back in one cycle.
  always_comb begin
    common_read = 32'd0;
    if (pending_hit) begin
      common_read[3:0] = pending;
    end else if (irq_enable_hit) begin
      common_read[3:0] = irq_enable;
    end
  end

  always_ff @(posedge clk) begin
    decode_read <= common_read;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_read
    logic [31:0] read_value;

    always_comb begin
      read_value = 32'd0;
      case (index)
        CTRL_INDEX: read_value[0] = enable[k];
        OFFSET_INDEX: read_value[10:0] = offset[k];
        BACKGROUND_INDEX: read_value[7:0] = background[k];
        BASE_INDEX: read_value[31:6] = base[k];
        PITCH_INDEX: read_value[23:6] = pitch[k];
        BAND_INDEX: read_value[3:0] = band[k];
        STATUS_INDEX: read_value[4:0] = status[k];
        default: read_value[7:0] = abandoned_count[k];
      endcase
    end

    always_ff @(posedge clk) begin
      separation_read[k] <= read_value;
    end
  end

  always_comb begin
    selected_read = decode_read;
    for (int k = 0; k < 4; k++) begin
      if (decode_separation[k]) begin
        selected_read = selected_read | separation_read[k];
      end
    end
  end

  // Finish the access
  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    finish_error = 1'b0;
    if (state == EXECUTE && !lane_issue) begin
      finish = 1'b1;
      finish_data = (access_write || decode_refused) ? 32'd0 : selected_read;
      finish_error = decode_refused;
    end else if (state == LANE && lane_ack[lane]) begin
      finish = 1'b1;
      finish_data = (access_write || lane_error[lane]) ? 32'd0 : lane_rdata[lane];
      finish_error = lane_error[lane];
    end
  end

  // Run the crossing
  // A request that falls before the core finishes was dropped by an APB
  // reset, so the core completes the access and sends no acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (armed && request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          state <= EXECUTE;
        end
        EXECUTE, LANE: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (finish && (dropped || !request_sync)) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state <= LANE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the response
  // The response has no reset, so it cannot change under an APB side that
  // has already seen the acknowledge when a core reset arrives.
  rie_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= finish_data;
    response_error <= finish_error;
  end

  // Write core registers
  assign register_write = state == EXECUTE && decode_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else if (register_write && decode_irq_enable) begin
      irq_enable <= access_wdata[3:0];
    end
  end

  // Gate each separation register
  // Every register loads on its own write enable, so a clock gate replaces its load multiplexers.
  for (genvar k = 0; k < 4; k++) begin : gen_separation
    logic [7:0] load;
    logic offset_clk;
    logic background_clk;
    logic base_clk;
    logic pitch_clk;
    logic [10:0] offset_value;
    logic [7:0] background_value;
    logic [25:0] base_value;
    logic [17:0] pitch_value;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        load[i] = register_write && decode_separation[k] && decode_index[i];
      end
    end

    rie_clock_gate u_offset_gate (
      .clk        (clk),
      .enable     (load[OFFSET_INDEX]),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
    );

    rie_clock_gate u_background_gate (
      .clk        (clk),
      .enable     (load[BACKGROUND_INDEX]),
      .test_enable(scan_en),
      .gated_clk  (background_clk)
    );

    rie_clock_gate u_base_gate (
      .clk        (clk),
      .enable     (load[BASE_INDEX]),
      .test_enable(scan_en),
      .gated_clk  (base_clk)
    );

    rie_clock_gate u_pitch_gate (
      .clk        (clk),
      .enable     (load[PITCH_INDEX]),
      .test_enable(scan_en),
      .gated_clk  (pitch_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[k] <= 1'b0;
        band[k] <= 4'd0;
      end else begin
        if (load[CTRL_INDEX]) begin
          enable[k] <= access_wdata[0];
        end
        if (load[BAND_INDEX]) begin
          band[k] <= access_wdata[3:0];
        end
      end
    end

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_value <= 11'd0;
      end else begin
        offset_value <= access_wdata[10:0];
      end
    end

    always_ff @(posedge background_clk or negedge rst_n) begin
      if (!rst_n) begin
        background_value <= 8'd0;
      end else begin
        background_value <= access_wdata[7:0];
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_value <= 26'd0;
      end else begin
        base_value <= access_wdata[31:6];
      end
    end

    always_ff @(posedge pitch_clk or negedge rst_n) begin
      if (!rst_n) begin
        pitch_value <= 18'd0;
      end else begin
        pitch_value <= access_wdata[23:6];
      end
    end

    assign offset[k] = offset_value;
    assign background[k] = background_value;
    assign base[k] = base_value;
    assign pitch[k] = pitch_value;
  end

  // Register lane status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_error_register <= 4'd0;
      header_error_register <= 4'd0;
    end else begin
      decode_error_register <= decode_error;
      header_error_register <= header_error;
    end
  end

  // Update separation status
  // A status event in the cycle of a write 1 to clear wins, so no event is lost.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      status_clear[k] = 5'd0;
      if (register_write && decode_separation[k] && decode_index[STATUS_INDEX]) begin
        status_clear[k] = access_wdata[4:0];
      end
      status_event[k] = {abandoned[k], overflow[k], axi_error[k], header_error_register[k], decode_error_register[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      abandoned_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        status[k] <= (status[k] & ~status_clear[k]) | status_event[k];
        if (abandoned[k] && abandoned_count[k] != 8'hFF) begin
          abandoned_count[k] <= abandoned_count[k] + 8'd1;
        end
      end
    end
  end

  // Compute interrupt
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pending[k] = |status[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_enable & pending);
    end
  end

  // Issue lane requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cfg_req[k] <= lane_issue && (lane == 2'(k));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_lane
    logic request_clk;
    logic write_value;
    logic [9:0] address_value;
    logic [31:0] data_value;

    rie_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (lane_issue && (lane == 2'(k))),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_value <= 1'b0;
        address_value <= 10'd0;
        data_value <= 32'd0;
      end else begin
        write_value <= access_write;
        address_value <= access_address[11:2];
        data_value <= access_wdata;
      end
    end

    assign cfg_write[k] = write_value;
    assign cfg_addr[k] = address_value;
    assign cfg_wdata[k] = data_value;
  end

  // Register lane responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ack <= 4'd0;
      lane_error <= 4'd0;
    end else begin
      lane_ack <= cfg_ack;
      lane_error <= cfg_error;
    end
  end

  always_ff @(posedge clk) begin
    lane_rdata <= cfg_rdata;
  end

endmodule
