// Coefficient buffer

module lane_coef_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Drain side
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [7:0]  drain_addr,
  input  logic [63:0] drain_data,
  output logic        tile_space,
  input  logic        tile_push,
  input  logic [18:0] tile_info,

  // Reader side
  output logic        read_tile_valid,
  output logic [18:0] read_tile_info,
  output logic        write_started,
  input  logic        read_tile_release,
  input  logic        read_request,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic [1:0] half_full;
  logic [18:0] half_info [2];
  logic write_half;
  logic read_half;
  logic drain_accept;

  logic memory_enable;
  logic memory_write;
  logic memory_read;
  logic [8:0] memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic [31:0] capture_low;
  logic [31:0] capture_high;

  // Half ownership
  assign tile_space = !flush && !half_full[write_half];
  assign read_tile_valid = !flush && half_full[read_half];
  assign read_tile_info = half_info[read_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      write_half <= 1'b0;
      read_half <= 1'b0;
      write_started <= 1'b0;
      half_info[0] <= '0;
      half_info[1] <= '0;
    end else if (flush) begin
      half_full <= 2'b00;
      write_half <= 1'b0;
      read_half <= 1'b0;
      write_started <= 1'b0;
    end else begin
      // Note a tile part way through its drain
      if (drain_accept) begin
        write_started <= 1'b1;
      end

      // Hand a filled half to the reader
      if (tile_push && tile_space) begin
        half_full[write_half] <= 1'b1;
        half_info[write_half] <= tile_info;
        write_half <= !write_half;
        write_started <= 1'b0;
      end

      // Take a half back after its last read
      if (read_tile_release) begin
        half_full[read_half] <= 1'b0;
        read_half <= !read_half;
      end
    end
  end

  // Port arbitration
  // The reader owns the port whenever it asks, so the drain only sees the
  // cycles the reader leaves free.
  assign drain_ready = tile_space && !read_request;
  assign drain_accept = drain_valid && drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= read_request || drain_accept;
      memory_write <= drain_accept;
      memory_read <= read_request;
    end
  end

  // Address and data at the macro pins
  always_ff @(posedge clk) begin
    if (read_request) begin
      memory_addr <= {read_half, read_addr};
    end else begin
      memory_addr <= {write_half, drain_addr};
    end
    memory_wdata <= drain_data;
  end

  rie_sram_512x64 u_sram (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .read  (memory_read),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .wmask ({64{1'b1}}),
    .rdata (memory_rdata)
  );

  // Capture each macro's output at its own pins
  // A_DOUT arrives about 6.5 ns after the clock at the slow corner, so these
  // flops take it with no logic in front of them.
  always_ff @(posedge clk) begin
    capture_low <= memory_rdata[31:0];
    capture_high <= memory_rdata[63:32];
  end

  assign read_data = {capture_high, capture_low};

  // Check both sides keep to their halves
  // Judge from the second edge out of reset, since before the first reset both sides hold their start values
  assert property (@(posedge clk) disable iff (!rst_n || flush) $past(rst_n) |-> !tile_push || tile_space);
  assert property (@(posedge clk) disable iff (!rst_n || flush) $past(rst_n) |-> !read_tile_release || half_full[read_half]);

endmodule
