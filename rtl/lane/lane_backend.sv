// Lane back end

module lane_backend (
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

  // Pixel link
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic [15:0] pix_tag
);

  logic read_tile_valid;
  logic [18:0] read_tile_info;
  logic write_started;
  logic read_tile_release;
  logic read_request;
  logic [7:0] read_addr;
  logic [63:0] read_data;
  logic buffer_write;
  logic buffer_transposed;
  logic [2:0] buffer_index;
  logic [63:0] buffer_data;
  logic slot_start;
  logic [1:0] slot_row;
  logic [2:0] beat_free;
  logic beat_reserve;
  logic beat_first;
  logic beat_last;
  logic beat_zero;
  logic [15:0] beat_tag;
  logic beat_valid;
  logic [63:0] beat_data;

  lane_coef_buffer u_coef_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .tile_space       (tile_space),
    .tile_push        (tile_push),
    .tile_info        (tile_info),
    .read_tile_valid  (read_tile_valid),
    .read_tile_info   (read_tile_info),
    .write_started    (write_started),
    .read_tile_release(read_tile_release),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .read_data        (read_data)
  );

  lane_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .read_tile_valid  (read_tile_valid),
    .read_tile_info   (read_tile_info),
    .write_started    (write_started),
    .read_tile_release(read_tile_release),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .buffer_write     (buffer_write),
    .buffer_transposed(buffer_transposed),
    .buffer_index     (buffer_index),
    .buffer_data      (buffer_data),
    .slot_start       (slot_start),
    .slot_row         (slot_row),
    .beat_free        (beat_free),
    .beat_reserve     (beat_reserve),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_zero        (beat_zero),
    .beat_tag         (beat_tag)
  );

  lane_idct u_idct (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .buffer_write     (buffer_write),
    .buffer_transposed(buffer_transposed),
    .buffer_index     (buffer_index),
    .buffer_data      (buffer_data),
    .slot_start       (slot_start),
    .slot_row         (slot_row),
    .slot_beat        (beat_reserve),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data)
  );

  lane_pix_tx u_pix_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .reserve      (beat_reserve),
    .reserve_first(beat_first),
    .reserve_last (beat_last),
    .reserve_zero (beat_zero),
    .reserve_tag  (beat_tag),
    .free_entries (beat_free),
    .fill         (beat_valid),
    .fill_data    (beat_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .pix_tag      (pix_tag)
  );

endmodule
