// Pixel link transmitter

module lane_pix_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Beat reservations
  input  logic        reserve,
  input  logic        reserve_first,
  input  logic        reserve_last,
  input  logic        reserve_zero,
  input  logic [15:0] reserve_tag,
  output logic [2:0]  free_entries,

  // Beat data
  input  logic        fill,
  input  logic [63:0] fill_data,

  // Pixel link
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic [15:0] pix_tag
);

  localparam int ENTRIES = 4;

  logic [ENTRIES - 1:0] entry_filled;
  logic [ENTRIES - 1:0] entry_first;
  logic [ENTRIES - 1:0] entry_last;
  logic [ENTRIES - 1:0] entry_zero;
  logic [15:0] entry_tag [ENTRIES];
  logic [63:0] entry_data [ENTRIES];
  logic [1:0] reserve_pointer;
  logic [1:0] fill_pointer;
  logic [1:0] send_pointer;
  logic [2:0] count;
  logic [2:0] unfilled;
  logic send;

  // Beats are reserved when their slot starts and filled about twenty
  // cycles later, in the same order.
  assign free_entries = 3'(ENTRIES) - count;
  assign send = count != 3'd0 && entry_filled[send_pointer] && (!pix_valid || pix_ready);

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= 2'd0;
      fill_pointer <= 2'd0;
      send_pointer <= 2'd0;
      count <= 3'd0;
      unfilled <= 3'd0;
      entry_filled <= '0;
    end else if (flush) begin
      reserve_pointer <= 2'd0;
      fill_pointer <= 2'd0;
      send_pointer <= 2'd0;
      count <= 3'd0;
      unfilled <= 3'd0;
      entry_filled <= '0;
    end else begin
      if (reserve) begin
        reserve_pointer <= reserve_pointer + 2'd1;
        entry_filled[reserve_pointer] <= 1'b0;
      end
      if (fill) begin
        fill_pointer <= fill_pointer + 2'd1;
        entry_filled[fill_pointer] <= 1'b1;
      end
      if (send) begin
        send_pointer <= send_pointer + 2'd1;
      end
      count <= count + 3'(reserve) - 3'(send);
      unfilled <= unfilled + 3'(reserve) - 3'(fill);
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    if (reserve) begin
      entry_first[reserve_pointer] <= reserve_first;
      entry_last[reserve_pointer] <= reserve_last;
      entry_zero[reserve_pointer] <= reserve_zero;
      entry_tag[reserve_pointer] <= reserve_tag;
    end
    if (fill) begin
      entry_data[fill_pointer] <= fill_data;
    end
  end

  // Registered link outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= 64'd0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_tag <= 16'd0;
    end else if (flush) begin
      pix_valid <= 1'b0;
    end else if (send) begin
      pix_valid <= 1'b1;
      pix_data <= entry_zero[send_pointer] ? 64'd0 : entry_data[send_pointer];
      pix_first <= entry_first[send_pointer];
      pix_last <= entry_last[send_pointer];
      pix_tag <= entry_tag[send_pointer];
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  // Check the queue never overflows
  // Judge from the second edge out of reset, since before the first reset the queue holds its start values
  assert property (@(posedge clk) disable iff (!rst_n || flush) $past(rst_n) |-> !reserve || count < 3'(ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || flush) $past(rst_n) |-> !fill || unfilled != 3'd0);

endmodule
