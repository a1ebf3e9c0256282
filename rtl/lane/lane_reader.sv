// Rotated reader

module lane_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Coefficient buffer
  input  logic        read_tile_valid,
  input  logic [18:0] read_tile_info,
  input  logic        write_started,
  output logic        read_tile_release,
  output logic        read_request,
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data,

  // Transform
  output logic        buffer_write,
  output logic        buffer_transposed,
  output logic [2:0]  buffer_index,
  output logic [63:0] buffer_data,
  output logic        slot_start,
  output logic [1:0]  slot_row,

  // Pixel beats
  input  logic [2:0]  beat_free,
  output logic        beat_reserve,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_zero,
  output logic [15:0] beat_tag
);

  typedef struct packed {
    logic        valid;
    logic        abandon;
    logic        first;
    logic        last;
    logic [15:0] tag;
  } block_token_t;

  // Source block of an output block
  function automatic logic [3:0] source_block(
    input logic [1:0] rotation,
    input logic [3:0] block
  );
    logic [1:0] block_row;
    logic [1:0] block_column;
    block_row = block[3:2];
    block_column = block[1:0];
    case (rotation)
      2'd0: return {block_row, block_column};
      2'd1: return {~block_column, block_row};
      2'd2: return {~block_row, ~block_column};
      default: return {block_column, ~block_row};
    endcase
  endfunction

  // Slot sequencer
  logic running;
  logic [2:0] cycle;
  logic [2:0] slot;
  logic [2:0] next_slot;
  logic boundary;
  logic forced;
  logic next_known;
  logic pipeline_busy;
  logic hold;
  logic next_beat;
  logic [2:0] beats_needed;
  logic start;
  block_token_t output_token;

  // Blocks in flight
  block_token_t token_next;
  block_token_t token_row;
  block_token_t token_column;
  block_token_t token_output;

  // Tile being read
  logic tile_active;
  logic [3:0] tile_block;
  logic [1:0] tile_rotation;
  logic [15:0] tile_tag;
  logic take_tile;
  logic [1:0] chosen_rotation;
  logic [3:0] chosen_block;

  // Block being fetched
  logic fetch_reads;
  logic fetch_last;
  logic [1:0] fetch_rotation;
  logic [3:0] fetch_source;

  // Read bursts
  logic burst_trigger;
  logic burst_active;
  logic [2:0] burst_index;
  logic burst_second;
  logic [2:0] read_index;
  logic read_second;
  logic read_transposed;
  logic [2:0] read_row;
  logic read_group;
  logic [3:0] read_flip;

  // Read pipeline
  logic address_valid;
  logic address_transposed;
  logic [2:0] address_index;
  logic [3:0] address_flip;
  logic pending_valid;
  logic pending_transposed;
  logic [2:0] pending_index;
  logic [3:0] pending_flip;
  logic capture_valid;
  logic capture_transposed;
  logic [2:0] capture_index;
  logic [3:0] capture_flip;
  logic signed_valid;
  logic signed_transposed;
  logic [2:0] signed_index;
  logic [63:0] signed_data;
  logic merged_valid;
  logic merged_transposed;
  logic [2:0] merged_index;
  logic [63:0] merged_data;

  // Start the next slot
  // Slots 3 and 7 always follow slots 2 and 6 at once, because the reads
  // that refill the input buffer for them are issued from the middle of
  // slots 2 and 6. Slots 2 and 6 therefore reserve room for two beats.
  assign next_slot = slot + 3'd1;
  assign boundary = !running || cycle == 3'd7;
  assign forced = next_slot == 3'd3 || next_slot == 3'd7;
  assign output_token = next_slot == 3'd0 ? token_column : token_output;
  assign next_beat = output_token.valid && (!output_token.abandon || next_slot == 3'd0);
  assign next_known = tile_active || read_tile_valid;
  assign pipeline_busy = token_row.valid || token_column.valid || token_output.valid;

  // Hold slot 6 when no next block is known yet
  // While the writer is part way through a tile, waiting here starts that
  // tile as soon as it is handed over rather than a whole step later. With
  // nothing in flight the back end simply idles here.
  assign hold = next_slot == 3'd6 && !next_known && (write_started || !pipeline_busy);

  always_comb begin
    beats_needed = {2'b00, next_beat};
    if (next_slot == 3'd2 || next_slot == 3'd6) begin
      beats_needed = {1'b0, next_beat, 1'b0};
    end
  end

  always_comb begin
    start = 1'b0;
    if (boundary) begin
      if (forced) begin
        start = 1'b1;
      end else if (beat_free >= beats_needed && !hold) begin
        start = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 3'd0;
      slot <= 3'd7;
    end else if (start) begin
      running <= 1'b1;
      cycle <= 3'd0;
      slot <= next_slot;
    end else if (running) begin
      if (cycle == 3'd7) begin
        running <= 1'b0;
      end else begin
        cycle <= cycle + 3'd1;
      end
    end
  end

  assign slot_start = start;
  assign slot_row = next_slot[1:0];

  // Reserve the slot's pixel beat
  assign beat_reserve = start && next_beat && !flush;
  assign beat_zero = output_token.abandon;
  assign beat_first = output_token.abandon || (output_token.first && next_slot == 3'd0);
  assign beat_last = output_token.abandon || (output_token.last && next_slot == 3'd7);
  assign beat_tag = output_token.tag;

  // Choose the next block at the start of slot 6
  assign take_tile = !tile_active && read_tile_valid;
  assign chosen_rotation = tile_active ? tile_rotation : read_tile_info[17:16];
  assign chosen_block = tile_active ? tile_block : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_next <= '0;
      token_row <= '0;
      token_column <= '0;
      token_output <= '0;
      tile_active <= 1'b0;
      tile_block <= 4'd0;
      tile_rotation <= 2'd0;
      tile_tag <= 16'd0;
      fetch_reads <= 1'b0;
      fetch_last <= 1'b0;
      fetch_rotation <= 2'd0;
      fetch_source <= 4'd0;
    end else if (flush) begin
      token_next <= '0;
      token_row <= '0;
      token_column <= '0;
      token_output <= '0;
      tile_active <= 1'b0;
      fetch_reads <= 1'b0;
    end else if (start) begin
      // Advance the blocks at a step boundary
      if (next_slot == 3'd0) begin
        token_output <= token_column;
        token_column <= token_row;
        token_row <= token_next;
      end

      // Pick the next block
      if (next_slot == 3'd6) begin
        token_next <= '0;
        fetch_reads <= 1'b0;
        if (take_tile && read_tile_info[18]) begin
          token_next.valid <= 1'b1;
          token_next.abandon <= 1'b1;
        end else if (tile_active || take_tile) begin
          token_next.valid <= 1'b1;
          token_next.first <= chosen_block == 4'd0;
          token_next.last <= chosen_block == 4'd15;
          token_next.tag <= take_tile ? read_tile_info[15:0] : tile_tag;
          fetch_reads <= 1'b1;
          fetch_last <= chosen_block == 4'd15;
          fetch_rotation <= chosen_rotation;
          fetch_source <= source_block(chosen_rotation, chosen_block);
          tile_active <= chosen_block != 4'd15;
          tile_block <= chosen_block + 4'd1;
          tile_rotation <= chosen_rotation;
          tile_tag <= take_tile ? read_tile_info[15:0] : tile_tag;
        end
      end
    end
  end

  // Issue a burst of eight reads
  // A burst starts in cycle 2 of slot 2 (second half of the block in the row
  // pass) or slot 6 (first half of the next block). Its data lands in the
  // input buffer from the edge where the row pass takes the last row of the
  // old half up to the cycle before it takes the first row of the new one.
  assign burst_trigger = running && cycle == 3'd2 && (slot == 3'd2 || slot == 3'd6) && fetch_reads && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_index <= 3'd0;
      burst_second <= 1'b0;
    end else if (flush) begin
      burst_active <= 1'b0;
    end else if (burst_trigger) begin
      burst_active <= 1'b1;
      burst_index <= 3'd1;
      burst_second <= slot == 3'd2;
    end else if (burst_active) begin
      burst_index <= burst_index + 3'd1;
      if (burst_index == 3'd7) begin
        burst_active <= 1'b0;
      end
    end
  end

  assign read_request = burst_trigger || burst_active;
  assign read_index = burst_trigger ? 3'd0 : burst_index;
  assign read_second = burst_trigger ? slot == 3'd2 : burst_second;

  // Address the source rows or columns
  // Rotations 1 and 3 transpose the block, so one read brings one
  // coefficient of four output rows.
  assign read_transposed = fetch_rotation[0];
  assign read_row = read_transposed ? read_index : {read_second, read_index[2:1]};
  assign read_group = read_transposed ? read_second : read_index[0];
  assign read_addr = {fetch_source, read_row, read_group};

  // Odd-frequency sign flips
  always_comb begin
    case (fetch_rotation)
      2'd0: read_flip = 4'b0000;
      2'd1: read_flip = {4{read_index[0]}};
      2'd2: read_flip = {!read_index[1], read_index[1], !read_index[1], read_index[1]};
      default: read_flip = 4'b1010;
    endcase
  end

  // Release the half after the tile's last read
  always_comb begin
    read_tile_release = read_request && read_index == 3'd7 && read_second && fetch_last;
    if (start && next_slot == 3'd6 && take_tile && read_tile_info[18]) begin
      read_tile_release = 1'b1;
    end
  end

  // Read pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      pending_valid <= 1'b0;
      capture_valid <= 1'b0;
      signed_valid <= 1'b0;
      merged_valid <= 1'b0;
    end else begin
      address_valid <= read_request;
      pending_valid <= address_valid;
      capture_valid <= pending_valid;
      signed_valid <= capture_valid;
      merged_valid <= signed_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_transposed <= read_transposed;
    address_index <= read_index;
    address_flip <= read_flip;
    pending_transposed <= address_transposed;
    pending_index <= address_index;
    pending_flip <= address_flip;
    capture_transposed <= pending_transposed;
    capture_index <= pending_index;
    capture_flip <= pending_flip;
    signed_transposed <= capture_transposed;
    signed_index <= capture_index;
    merged_transposed <= signed_transposed;
    merged_index <= signed_index;
  end

  // Flip signs, cycle 3
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (capture_flip[j]) begin
        signed_data[16 * j +: 16] <= -read_data[16 * j +: 16];
      end else begin
        signed_data[16 * j +: 16] <= read_data[16 * j +: 16];
      end
    end
  end

  // Merge both macros' halves, cycle 4
  always_ff @(posedge clk) begin
    merged_data <= signed_data;
  end

  assign buffer_write = merged_valid;
  assign buffer_transposed = merged_transposed;
  assign buffer_index = merged_index;
  assign buffer_data = merged_data;

  // Four cycles from address to input buffer
  // A reset within the four cycles empties the pipeline, so only reads
  // that saw no reset on the way are held to the latency.
  property read_latency;
    @(posedge clk) disable iff (!rst_n)
      $past(address_valid, 4) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
        |-> buffer_write && buffer_index == $past(address_index, 4);
  endproperty

  // Judge writes from the second edge out of reset, since before the first reset the pipeline holds its start values
  property read_origin;
    @(posedge clk) disable iff (!rst_n)
      buffer_write && $past(rst_n, 1) |-> $past(address_valid, 4);
  endproperty

  assert property (read_latency);
  assert property (read_origin);

endmodule
