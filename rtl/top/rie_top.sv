// Euonymus-RIE top
module rie_top (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [1:0] s_axis_tdest,
  output logic [3:0] dma_credit,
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
  input  logic [1:0] m_axi_bresp,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [29:0] scan_in,
  output logic [29:0] scan_out
);

  logic core_reset_n;
  logic core_reset_done;
  logic lane_reset_n;
  logic apb_reset_n;

  logic request;
  logic [15:0] hold_address;
  logic hold_write;
  logic [3:0] hold_strobe;
  logic [31:0] hold_wdata;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic core_irq;

  logic [3:0] enable;
  logic [3:0][10:0] offset;
  logic [3:0][7:0] background;
  logic [3:0][31:6] base;
  logic [3:0][23:6] pitch;
  logic [3:0][3:0] band;
  logic [3:0] overflow;
  logic [3:0] abandoned;
  logic [3:0] axi_error;

  logic [3:0] stream_valid;
  logic [3:0][127:0] stream_data;
  logic [3:0][1:0] stream_keep;
  logic [3:0] stream_done;

  logic [3:0] tile_valid;
  logic [3:0] tile_ready;
  logic [3:0][63:0] tile_data;
  logic [3:0] pix_valid;
  logic [3:0] pix_ready;
  logic [3:0][63:0] pix_data;
  logic [3:0] pix_first;
  logic [3:0] pix_last;
  logic [3:0][15:0] pix_tag;
  logic [3:0] cfg_req;
  logic [3:0] cfg_write;
  logic [3:0][9:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0] cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0] cfg_error;
  logic [3:0] decode_error;
  logic [3:0] header_error;

  logic [3:0] burst_valid;
  logic [3:0] burst_ready;
  logic [3:0][31:6] burst_addr;
  logic [3:0] write_valid;
  logic [3:0] write_ready;
  logic [3:0][127:0] write_data;
  logic [3:0] write_last;

  // Synchronize resets
  top_reset u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .core_reset_done(core_reset_done),
    .lane_reset_n   (lane_reset_n),
    .apb_reset_n    (apb_reset_n)
  );

  // Serve APB
  // apb_pprot is ignored.
  top_apb u_apb (
    .pclk           (pclk),
    .apb_reset_n    (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_strobe    (hold_strobe),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_reset_done(core_reset_done),
    .core_irq       (core_irq),
    .irq            (irq)
  );

  // Hold core registers
  top_regs u_regs (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .request       (request),
    .hold_address  (hold_address),
    .hold_write    (hold_write),
    .hold_strobe   (hold_strobe),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .response_error(response_error),
    .irq_level     (core_irq),
    .enable        (enable),
    .offset        (offset),
    .background    (background),
    .base          (base),
    .pitch         (pitch),
    .band          (band),
    .decode_error  (decode_error),
    .header_error  (header_error),
    .axi_error     (axi_error),
    .overflow      (overflow),
    .abandoned     (abandoned),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error)
  );

  // Route the stream
  // Only the first byte qualifier of each word is read, as the eight of one
  // word are equal.
  top_router u_router (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_word_keep({s_axis_tkeep[8], s_axis_tkeep[0]}),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tdest    (s_axis_tdest),
    .dma_credit      (dma_credit),
    .enable          (enable),
    .overflow        (overflow),
    .beat_valid      (stream_valid),
    .beat_data       (stream_data),
    .beat_keep       (stream_keep),
    .beat_done       (stream_done)
  );

  // Serialize lane links
  top_serializer u_serializer0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (enable[0]),
    .beat_valid(stream_valid[0]),
    .beat_data (stream_data[0]),
    .beat_keep (stream_keep[0]),
    .beat_done (stream_done[0]),
    .tile_valid(tile_valid[0]),
    .tile_ready(tile_ready[0]),
    .tile_data (tile_data[0])
  );

  top_serializer u_serializer1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (enable[1]),
    .beat_valid(stream_valid[1]),
    .beat_data (stream_data[1]),
    .beat_keep (stream_keep[1]),
    .beat_done (stream_done[1]),
    .tile_valid(tile_valid[1]),
    .tile_ready(tile_ready[1]),
    .tile_data (tile_data[1])
  );

  top_serializer u_serializer2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (enable[2]),
    .beat_valid(stream_valid[2]),
    .beat_data (stream_data[2]),
    .beat_keep (stream_keep[2]),
    .beat_done (stream_done[2]),
    .tile_valid(tile_valid[2]),
    .tile_ready(tile_ready[2]),
    .tile_data (tile_data[2])
  );

  top_serializer u_serializer3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (enable[3]),
    .beat_valid(stream_valid[3]),
    .beat_data (stream_data[3]),
    .beat_keep (stream_keep[3]),
    .beat_done (stream_done[3]),
    .tile_valid(tile_valid[3]),
    .tile_ready(tile_ready[3]),
    .tile_data (tile_data[3])
  );

  // Place the lanes
  // status_idle is left open because the lane's STATUS.IDLE bit reads the
  // same through its window.
  rie_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_reset_n),
    .tile_valid         (tile_valid[0]),
    .tile_ready         (tile_ready[0]),
    .tile_data          (tile_data[0]),
    .pix_valid          (pix_valid[0]),
    .pix_ready          (pix_ready[0]),
    .pix_data           (pix_data[0]),
    .pix_first          (pix_first[0]),
    .pix_last           (pix_last[0]),
    .pix_tag            (pix_tag[0]),
    .cfg_enable         (enable[0]),
    .cfg_req            (cfg_req[0]),
    .cfg_write          (cfg_write[0]),
    .cfg_addr           (cfg_addr[0]),
    .cfg_wdata          (cfg_wdata[0]),
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .cfg_error          (cfg_error[0]),
    .status_decode_error(decode_error[0]),
    .status_header_error(header_error[0]),
    .status_idle        (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0])
  );

  rie_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_reset_n),
    .tile_valid         (tile_valid[1]),
    .tile_ready         (tile_ready[1]),
    .tile_data          (tile_data[1]),
    .pix_valid          (pix_valid[1]),
    .pix_ready          (pix_ready[1]),
    .pix_data           (pix_data[1]),
    .pix_first          (pix_first[1]),
    .pix_last           (pix_last[1]),
    .pix_tag            (pix_tag[1]),
    .cfg_enable         (enable[1]),
    .cfg_req            (cfg_req[1]),
    .cfg_write          (cfg_write[1]),
    .cfg_addr           (cfg_addr[1]),
    .cfg_wdata          (cfg_wdata[1]),
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .cfg_error          (cfg_error[1]),
    .status_decode_error(decode_error[1]),
    .status_header_error(header_error[1]),
    .status_idle        (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_out[11:6])
  );

  rie_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_reset_n),
    .tile_valid         (tile_valid[2]),
    .tile_ready         (tile_ready[2]),
    .tile_data          (tile_data[2]),
    .pix_valid          (pix_valid[2]),
    .pix_ready          (pix_ready[2]),
    .pix_data           (pix_data[2]),
    .pix_first          (pix_first[2]),
    .pix_last           (pix_last[2]),
    .pix_tag            (pix_tag[2]),
    .cfg_enable         (enable[2]),
    .cfg_req            (cfg_req[2]),
    .cfg_write          (cfg_write[2]),
    .cfg_addr           (cfg_addr[2]),
    .cfg_wdata          (cfg_wdata[2]),
    .cfg_ack            (cfg_ack[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .cfg_error          (cfg_error[2]),
    .status_decode_error(decode_error[2]),
    .status_header_error(header_error[2]),
    .status_idle        (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[17:12]),
    .scan_out           (scan_out[17:12])
  );

  rie_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_reset_n),
    .tile_valid         (tile_valid[3]),
    .tile_ready         (tile_ready[3]),
    .tile_data          (tile_data[3]),
    .pix_valid          (pix_valid[3]),
    .pix_ready          (pix_ready[3]),
    .pix_data           (pix_data[3]),
    .pix_first          (pix_first[3]),
    .pix_last           (pix_last[3]),
    .pix_tag            (pix_tag[3]),
    .cfg_enable         (enable[3]),
    .cfg_req            (cfg_req[3]),
    .cfg_write          (cfg_write[3]),
    .cfg_addr           (cfg_addr[3]),
    .cfg_wdata          (cfg_wdata[3]),
    .cfg_ack            (cfg_ack[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .cfg_error          (cfg_error[3]),
    .status_decode_error(decode_error[3]),
    .status_header_error(header_error[3]),
    .status_idle        (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:18]),
    .scan_out           (scan_out[23:18])
  );

  // Write band segments
  top_band_writer u_writer0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .offset     (offset[0]),
    .background (background[0]),
    .base       (base[0]),
    .pitch      (pitch[0]),
    .band       (band[0]),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready[0]),
    .pix_data   (pix_data[0]),
    .pix_first  (pix_first[0]),
    .pix_last   (pix_last[0]),
    .pix_tag    (pix_tag[0]),
    .burst_valid(burst_valid[0]),
    .burst_ready(burst_ready[0]),
    .burst_addr (burst_addr[0]),
    .beat_valid (write_valid[0]),
    .beat_ready (write_ready[0]),
    .beat_data  (write_data[0]),
    .beat_last  (write_last[0]),
    .abandoned  (abandoned[0])
  );

  top_band_writer u_writer1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .offset     (offset[1]),
    .background (background[1]),
    .base       (base[1]),
    .pitch      (pitch[1]),
    .band       (band[1]),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready[1]),
    .pix_data   (pix_data[1]),
    .pix_first  (pix_first[1]),
    .pix_last   (pix_last[1]),
    .pix_tag    (pix_tag[1]),
    .burst_valid(burst_valid[1]),
    .burst_ready(burst_ready[1]),
    .burst_addr (burst_addr[1]),
    .beat_valid (write_valid[1]),
    .beat_ready (write_ready[1]),
    .beat_data  (write_data[1]),
    .beat_last  (write_last[1]),
    .abandoned  (abandoned[1])
  );

  top_band_writer u_writer2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .offset     (offset[2]),
    .background (background[2]),
    .base       (base[2]),
    .pitch      (pitch[2]),
    .band       (band[2]),
    .pix_valid  (pix_valid[2]),
    .pix_ready  (pix_ready[2]),
    .pix_data   (pix_data[2]),
    .pix_first  (pix_first[2]),
    .pix_last   (pix_last[2]),
    .pix_tag    (pix_tag[2]),
    .burst_valid(burst_valid[2]),
    .burst_ready(burst_ready[2]),
    .burst_addr (burst_addr[2]),
    .beat_valid (write_valid[2]),
    .beat_ready (write_ready[2]),
    .beat_data  (write_data[2]),
    .beat_last  (write_last[2]),
    .abandoned  (abandoned[2])
  );

  top_band_writer u_writer3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .enable     (enable[3]),
    .offset     (offset[3]),
    .background (background[3]),
    .base       (base[3]),
    .pitch      (pitch[3]),
    .band       (band[3]),
    .pix_valid  (pix_valid[3]),
    .pix_ready  (pix_ready[3]),
    .pix_data   (pix_data[3]),
    .pix_first  (pix_first[3]),
    .pix_last   (pix_last[3]),
    .pix_tag    (pix_tag[3]),
    .burst_valid(burst_valid[3]),
    .burst_ready(burst_ready[3]),
    .burst_addr (burst_addr[3]),
    .beat_valid (write_valid[3]),
    .beat_ready (write_ready[3]),
    .beat_data  (write_data[3]),
    .beat_last  (write_last[3]),
    .abandoned  (abandoned[3])
  );

  // Write band memory
  top_axi_master u_axi (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .burst_valid  (burst_valid),
    .burst_ready  (burst_ready),
    .burst_addr   (burst_addr),
    .beat_valid   (write_valid),
    .beat_ready   (write_ready),
    .beat_data    (write_data),
    .beat_last    (write_last),
    .axi_error    (axi_error),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp)
  );

  // Tie the top's own chains
  // The flow stitches the top's core and APB chains onto these outputs.
  assign scan_out[29:24] = 6'd0;

endmodule
