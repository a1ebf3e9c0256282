// AXI4 write master
module top_axi_master (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] burst_valid,
  output logic [3:0] burst_ready,
  input  logic [3:0][31:6] burst_addr,
  input  logic [3:0] beat_valid,
  output logic [3:0] beat_ready,
  input  logic [3:0][127:0] beat_data,
  input  logic [3:0] beat_last,
  output logic [3:0] axi_error,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [1:0] m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp
);

  localparam logic [2:0] ORDER_DEPTH = 3'd4;

  // Address channel
  logic [3:0] grant;
  logic [1:0] last_grant;
  logic accept;
  logic [1:0] accept_id;
  logic address_valid;
  logic [25:0] address;
  logic [1:0] address_id;
  logic address_sent;
  logic grant_allowed;
  logic grant_found;
  logic [1:0] grant_id;
  logic [1:0] candidate;

  // Burst order for the data channel
  logic [1:0] order_id [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [2:0] order_count_next;
  logic [1:0] order_head_next;
  logic [1:0] owner_next;

  // Data channel
  logic [3:0] ready;
  logic load;
  logic [127:0] load_data;
  logic load_last;
  logic send;
  logic head_from_spare;
  logic head_from_load;
  logic spare_from_load;
  logic data_valid;
  logic data_valid_next;
  logic [127:0] data;
  logic data_last;
  logic spare_valid;
  logic spare_valid_next;
  logic [127:0] spare_data;
  logic spare_last;
  logic data_clk;
  logic spare_clk;

  // Response channel
  logic response_ready;
  logic [3:0] error;

  // Take a granted burst
  always_comb begin
    accept = |(grant & burst_valid);
    accept_id = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        accept_id = 2'(k);
      end
    end
  end

  // Round-robin grant
  // Grant only when the address register will be free next cycle and the order queue has room, because the grant is registered.
  always_comb begin
    address_sent = address_valid && m_axi_awready;
    grant_allowed = (grant == 4'b0000) && (!address_valid || m_axi_awready) && ((order_count + {2'b00, address_valid}) < ORDER_DEPTH);
    grant_found = 1'b0;
    grant_id = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (!grant_found && burst_valid[candidate]) begin
        grant_found = 1'b1;
        grant_id = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 4'b0000;
      last_grant <= 2'd3;
      address_valid <= 1'b0;
      address_id <= 2'd0;
    end else begin
      grant <= 4'b0000;
      if (grant_allowed && grant_found) begin
        grant[grant_id] <= 1'b1;
        last_grant <= grant_id;
      end
      if (accept) begin
        address_valid <= 1'b1;
        address_id <= accept_id;
      end else if (address_sent) begin
        address_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 26'd0;
    end else if (accept) begin
      address <= burst_addr[accept_id];
    end
  end

  // Burst order queue
  // Select the beat with the registered ready, which is one-hot on the owning writer.
  always_comb begin
    load = |(ready & beat_valid);
    load_last = |(ready & beat_valid & beat_last);
    load_data = 128'd0;
    for (int k = 0; k < 4; k++) begin
      load_data = load_data | (ready[k] ? beat_data[k] : 128'd0);
    end
    order_count_next = order_count + {2'b00, address_sent} - {2'b00, load && load_last};
    order_head_next = order_head + {1'b0, load && load_last};
    if (address_sent && (order_count_next == 3'd1)) begin
      owner_next = address_id;
    end else begin
      owner_next = order_id[order_head_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        order_id[i] <= 2'd0;
      end
    end else begin
      if (address_sent) begin
        order_id[order_tail] <= address_id;
        order_tail <= order_tail + 2'd1;
      end
      order_head <= order_head_next;
      order_count <= order_count_next;
    end
  end

  // Data and spare registers
  // The spare register takes the beat that arrives while the port stalls, so a writer can be invited a cycle ahead and the channel still moves one beat a cycle.
  always_comb begin
    send = data_valid && m_axi_wready;
    head_from_spare = send && spare_valid;
    head_from_load = load && (!data_valid || (send && !spare_valid));
    spare_from_load = load && data_valid && !(send && !spare_valid);
    data_valid_next = head_from_spare || head_from_load || (data_valid && !send);
    spare_valid_next = spare_from_load || (spare_valid && !send);
  end

  // Invite the owner while the spare register will be free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 4'b0000;
    end else begin
      data_valid <= data_valid_next;
      spare_valid <= spare_valid_next;
      ready <= 4'b0000;
      if (!spare_valid_next && (order_count_next != 3'd0)) begin
        ready[owner_next] <= 1'b1;
      end
    end
  end

  // Gate the beat registers
  rie_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (head_from_spare || head_from_load),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  rie_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_from_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= spare_valid ? spare_data : load_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= load_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_last <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (head_from_spare) begin
        data_last <= spare_last;
      end else if (head_from_load) begin
        data_last <= load_last;
      end
      if (spare_from_load) begin
        spare_last <= load_last;
      end
    end
  end

  // Write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      error <= 4'b0000;
    end else begin
      response_ready <= 1'b1;
      error <= 4'b0000;
      if (m_axi_bvalid && response_ready && (m_axi_bresp != 2'b00)) begin
        error[m_axi_bid] <= 1'b1;
      end
    end
  end

  assign burst_ready = grant;
  assign beat_ready = ready;
  assign axi_error = error;
  assign m_axi_awvalid = address_valid;
  assign m_axi_awid = address_id;
  assign m_axi_awaddr = {address, 6'b000000};
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wvalid = data_valid;
  assign m_axi_wdata = data;
  assign m_axi_wstrb = 16'hFFFF;
  assign m_axi_wlast = data_last;
  assign m_axi_bready = response_ready;

endmodule
