// Band segment writer
module top_band_writer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic [10:0] offset,
  input  logic [7:0] background,
  input  logic [31:6] base,
  input  logic [23:6] pitch,
  input  logic [3:0] band,
  input  logic pix_valid,
  output logic pix_ready,
  input  logic [63:0] pix_data,
  input  logic pix_first,
  input  logic pix_last,
  input  logic [15:0] pix_tag,
  output logic burst_valid,
  input  logic burst_ready,
  output logic [31:6] burst_addr,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [127:0] beat_data,
  output logic beat_last,
  output logic abandoned
);

  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_SETUP,
    TILE_DECODE,
    TILE_CHECK,
    TILE_WRITE_FIRST,
    TILE_WRITE_SECOND,
    TILE_POP,
    TILE_DROP
  } tile_state_t;

  localparam logic [5:0] LINES = 6'd32;

  logic flush;
  logic [2:0] shift;
  logic has_second;

  // Input skid
  logic head_valid;
  logic head_pop;
  logic [63:0] head_data;
  logic head_first;
  logic head_last;
  logic [15:0] head_tag;

  // Band state
  logic band_open;
  logic band_parity;
  logic [25:0] band_address;
  logic [3:0] band_number;
  logic [7:0] band_background;
  logic band_busy;
  logic [3:0] band_delta;
  logic [1:0] band_step;
  logic band_phase;
  logic band_carry;
  logic [25:0] band_addend;

  // Tile state
  tile_state_t tile_state;
  logic [1:0] setup_step;
  logic tile_band_first;
  logic tile_band_last;
  logic [15:0] tile_position;
  logic [9:0] tile_segment;
  logic [9:0] next_segment;
  logic [5:0] last_high;
  logic last_next;
  logic open_first;
  logic open_next;
  logic [6:0] beat_count;

  // Decoded beat
  logic [4:0] decode_line;
  logic first_rel;
  logic [2:0] first_word;
  logic first_finish;
  logic second_rel;
  logic [2:0] second_word;
  logic second_finish;

  // Segment slots, two per half
  logic [3:0] slot_closed;
  logic [5:0] slot_finished [4];
  logic [5:0] slot_drained [4];
  logic [25:0] slot_address [4];
  logic [5:0] slot_low [4];
  logic [5:0] slot_high [4];
  logic [7:0] slot_background [4];
  logic [2:0] slot_stamp [4];
  logic [3:0] slot_band;
  logic [3:0] slot_active;
  logic [1:0] fill_generation;
  logic [1:0] fill_open;
  logic [9:0] fill_segment [2];
  logic [2:0] open_count;
  logic open_pending;
  logic [1:0] open_slot;
  logic open_carry;
  logic advance_low;
  logic advance_high;
  logic advance_carry;
  logic [13:0] open_sum;
  logic [13:0] advance_sum;

  // Drain order
  logic priority_active;
  logic priority_half;
  logic [1:0] drain_choice [2];
  logic [1:0] line_ready;
  logic [4:0] choice_line [2];
  logic half_one_older;
  logic same_band;
  logic pick_half;
  logic [1:0] picked_slot;
  logic candidate_valid;
  logic [1:0] candidate_slot;
  logic select;

  // Drain engine
  logic drain_busy;
  logic drain_stale;
  logic [1:0] drain_slot;
  logic [4:0] drain_line;
  logic [3:0] drain_word;
  logic burst_valid_q;
  logic [25:0] burst_address_q;
  logic read_wanted;
  logic read_allowed;
  logic read_issue;
  logic pipeline_empty;
  logic capture_valid;
  logic [2:0] capture_word;
  logic [7:0] capture_keep;

  // Placement write
  logic [1:0] check_go;
  logic beat_go;
  logic write_rel;
  logic [2:0] write_word;
  logic write_finish;
  logic write_half;
  logic write_is_open;
  logic [1:0] write_fill_slot;
  logic [1:0] write_old_slot;
  logic [1:0] write_finish_slot;
  logic write_issue;
  logic [9:0] open_segment;
  logic [5:0] open_low;
  logic [5:0] open_high;
  logic [5:0] finished_next;
  logic close_all;
  logic abandon_event;
  logic abandon_report;

  // Segment buffer port
  logic memory_enable;
  logic memory_write;
  logic memory_read;
  logic [8:0] memory_address;
  logic memory_second;
  logic [63:0] memory_wdata;
  logic [2:0] source_byte;
  logic [63:0] memory_wmask;
  logic [63:0] memory_rdata;

  logic abandoned_q;

  assign flush = !enable;
  assign shift = offset[2:0];
  assign has_second = (shift != 3'd0);
  assign tile_segment = tile_position[15:6];

  top_band_skid u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .flush    (flush),
    .in_valid (pix_valid),
    .in_ready (pix_ready),
    .in_data  (pix_data),
    .in_first (pix_first),
    .in_last  (pix_last),
    .in_tag   (pix_tag),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data (head_data),
    .out_first(head_first),
    .out_last (head_last),
    .out_tag  (head_tag)
  );

  // Slot status
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_active[i] = !(slot_closed[i] && (slot_drained[i] == slot_finished[i]));
    end
  end

  // Placement write check
  // Wait until the other segment in the half has drained the line, and open a new segment only into a free slot. Both writes of a beat are checked one cycle ahead because the first never changes the outcome for the second.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic rel;
      logic half;
      logic is_open;
      logic [1:0] fill_slot;
      logic [1:0] old_slot;
      logic old_held;
      logic fill_held;
      logic engine_on_line;
      rel = (w == 0) ? first_rel : second_rel;
      half = tile_segment[0] ^ rel;
      is_open = rel ? open_next : open_first;
      fill_slot = {half, fill_generation[half]};
      old_slot = {half, !fill_generation[half]};
      old_held = (slot_drained[old_slot] <= {1'b0, decode_line}) && ({1'b0, decode_line} < slot_finished[old_slot]);
      fill_held = (slot_drained[fill_slot] <= {1'b0, decode_line}) && ({1'b0, decode_line} < slot_finished[fill_slot]);
      engine_on_line = drain_busy && !drain_word[3] && (drain_slot[1] == half) && (drain_line == decode_line);
      if (is_open) begin
        check_go[w] = !old_held && !engine_on_line;
      end else begin
        check_go[w] = !slot_active[old_slot] && !fill_held && !engine_on_line;
      end
    end
    beat_go = check_go[0] && (!has_second || (second_rel == first_rel) || check_go[1]);
  end

  // Placement write
  always_comb begin
    write_issue = (tile_state == TILE_WRITE_FIRST) || (tile_state == TILE_WRITE_SECOND);
    if (tile_state == TILE_WRITE_SECOND) begin
      write_rel = second_rel;
      write_word = second_word;
      write_finish = second_finish;
    end else begin
      write_rel = first_rel;
      write_word = first_word;
      write_finish = first_finish;
    end
    write_half = tile_segment[0] ^ write_rel;
    write_is_open = write_rel ? open_next : open_first;
    write_fill_slot = {write_half, fill_generation[write_half]};
    write_old_slot = {write_half, !fill_generation[write_half]};
    write_finish_slot = write_is_open ? write_fill_slot : write_old_slot;
    open_segment = write_rel ? next_segment : tile_segment;
    open_low = (tile_band_first && !write_rel) ? tile_position[5:0] : 6'd0;
    open_high = (tile_band_last && (write_rel == last_next)) ? last_high : 6'd63;
    finished_next = (write_is_open ? slot_finished[write_fill_slot] : 6'd0) + 6'd1;
  end

  // Drain line choice
  // Drain the lowest line first, since tiles write lines in that order and a line of a half is free for the next segment only once drained. On a tie the older segment goes first, except around a band end, when both halves hold one band's segments and the half that the next band's first tile needs goes first.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] old_slot;
      logic [1:0] fill_slot;
      logic old_ready;
      logic fill_ready;
      old_slot = {h[0], !fill_generation[h]};
      fill_slot = {h[0], fill_generation[h]};
      old_ready = (slot_drained[old_slot] < slot_finished[old_slot]);
      fill_ready = (slot_drained[fill_slot] < slot_finished[fill_slot]);
      if (old_ready && (!fill_ready || (slot_drained[old_slot] <= slot_drained[fill_slot]))) begin
        drain_choice[h] = old_slot;
      end else begin
        drain_choice[h] = fill_slot;
      end
      line_ready[h] = old_ready || fill_ready;
      choice_line[h] = slot_drained[drain_choice[h]][4:0];
    end
    half_one_older = 1'((slot_stamp[drain_choice[1]] - slot_stamp[drain_choice[0]]) >> 2);
    same_band = (slot_band[drain_choice[0]] == slot_band[drain_choice[1]]);
    if (line_ready[0] && line_ready[1]) begin
      if (choice_line[0] != choice_line[1]) begin
        pick_half = (choice_line[1] < choice_line[0]);
      end else begin
        pick_half = (priority_active && same_band) ? priority_half : half_one_older;
      end
    end else begin
      pick_half = line_ready[1];
    end
    picked_slot = drain_choice[pick_half];
    select = enable && !drain_busy && candidate_valid && (slot_drained[candidate_slot] < slot_finished[candidate_slot]) && !(open_pending && (open_slot == candidate_slot));
  end

  // Register the choice
  // The line is chosen a cycle ahead and checked again when it is taken, since only the drain itself removes a finished line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_slot <= 2'd0;
    end else begin
      candidate_valid <= (line_ready != 2'b00);
      candidate_slot <= picked_slot;
    end
  end

  // Drain read check
  always_comb begin
    read_wanted = drain_busy && !drain_word[3];
    read_issue = read_wanted && read_allowed && !write_issue;
  end

  // Keep the band's bytes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      capture_keep[j] = ({capture_word, 3'(j)} >= slot_low[drain_slot]) && ({capture_word, 3'(j)} <= slot_high[drain_slot]);
    end
  end

  // Band events
  always_comb begin
    abandon_event = (tile_state == TILE_IDLE) && head_valid && head_first && head_last && band_open;
    // Count every abandon beat, and a band that a BAND_FIRST tile abandons
    abandon_report = (tile_state == TILE_IDLE) && head_valid && head_first && (head_last || (head_tag[10] && band_open));
    close_all = 1'b0;
    if ((tile_state == TILE_IDLE) && head_valid && head_first && !head_last && head_tag[10]) begin
      close_all = 1'b1;
    end
    if (abandon_event) begin
      close_all = 1'b1;
    end
    if ((tile_state == TILE_POP) && (beat_count == 7'd127) && tile_band_last) begin
      close_all = 1'b1;
    end
  end

  // Head pop
  always_comb begin
    head_pop = 1'b0;
    case (tile_state)
      TILE_IDLE: head_pop = head_valid && (!head_first || head_last);
      TILE_POP: head_pop = 1'b1;
      TILE_DROP: head_pop = head_valid;
      default: head_pop = 1'b0;
    endcase
  end

  // Band address step
  assign band_addend = 26'({pitch, 5'b00000}) << band_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_address <= 26'd0;
      band_number <= 4'd0;
      band_busy <= 1'b0;
      band_delta <= 4'd0;
      band_step <= 2'd0;
      band_phase <= 1'b0;
      band_carry <= 1'b0;
    end else if (flush) begin
      band_address <= base;
      band_number <= band;
      band_busy <= 1'b0;
    end else if ((tile_state == TILE_IDLE) && head_valid && head_first && !head_last && head_tag[10]) begin
      // Start a band
      band_number <= head_tag[15:12];
      band_delta <= head_tag[15:12] - band_number;
      band_busy <= (head_tag[15:12] != band_number);
      band_step <= 2'd0;
      band_phase <= 1'b0;
    end else if (band_busy) begin
      // Add 32 lines of pitch per skipped band, low half then high half
      if (!band_phase) begin
        {band_carry, band_address[12:0]} <= {1'b0, band_address[12:0]} + (band_delta[band_step] ? {1'b0, band_addend[12:0]} : 14'd0);
        band_phase <= 1'b1;
      end else begin
        band_address[25:13] <= band_address[25:13] + (band_delta[band_step] ? band_addend[25:13] : 13'd0) + {12'd0, band_carry};
        band_phase <= 1'b0;
        band_step <= band_step + 2'd1;
        if (band_step == 2'd3) begin
          band_busy <= 1'b0;
        end
      end
    end
  end

  // Tile sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state <= TILE_IDLE;
      setup_step <= 2'd0;
      band_open <= 1'b0;
      band_parity <= 1'b0;
      band_background <= 8'd0;
      tile_band_first <= 1'b0;
      tile_band_last <= 1'b0;
      tile_position <= 16'd0;
      next_segment <= 10'd0;
      last_high <= 6'd0;
      last_next <= 1'b0;
      beat_count <= 7'd0;
      decode_line <= 5'd0;
      first_rel <= 1'b0;
      first_word <= 3'd0;
      first_finish <= 1'b0;
      second_rel <= 1'b0;
      second_word <= 3'd0;
      second_finish <= 1'b0;
      priority_active <= 1'b0;
      priority_half <= 1'b0;
      abandoned_q <= 1'b0;
    end else if (flush) begin
      tile_state <= TILE_IDLE;
      band_open <= 1'b0;
      priority_active <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      abandoned_q <= abandon_report;
      case (tile_state)
        TILE_IDLE: begin
          if (abandon_event) begin
            band_open <= 1'b0;
            priority_active <= 1'b1;
            priority_half <= offset[6];
          end
          if (head_valid && head_first && !head_last) begin
            tile_band_first <= head_tag[10];
            tile_band_last <= head_tag[11];
            tile_position <= {head_tag[9:0], 5'b00000} + {5'b00000, offset};
            beat_count <= 7'd0;
            setup_step <= 2'd0;
            if (head_tag[10]) begin
              band_open <= 1'b1;
              band_parity <= !band_parity;
              band_background <= background;
              tile_state <= TILE_SETUP;
            end else if (band_open) begin
              tile_state <= TILE_SETUP;
            end else begin
              tile_state <= TILE_DROP;
            end
          end
        end
        TILE_SETUP: begin
          setup_step <= setup_step + 2'd1;
          if (setup_step == 2'd0) begin
            next_segment <= tile_segment + 10'd1;
            {last_next, last_high} <= {1'b0, tile_position[5:0]} + 7'd31;
          end
          if (setup_step == 2'd1) begin
            if (tile_band_first) begin
              priority_active <= 1'b1;
              priority_half <= tile_segment[0];
            end else if (tile_band_last) begin
              priority_active <= 1'b1;
              priority_half <= offset[6];
            end
          end
          if (setup_step == 2'd2) begin
            setup_step <= 2'd2;
            if (!band_busy) begin
              tile_state <= TILE_DECODE;
            end
          end
        end
        TILE_DECODE: begin
          if (head_valid) begin
            decode_line <= {beat_count[6:5], beat_count[2:0]};
            {first_rel, first_word} <= {1'b0, tile_position[5:3]} + {2'b00, beat_count[4:3]};
            first_finish <= ((tile_position[5:3] + beat_count[4:3]) == 3'd7) || (tile_band_last && (beat_count[4:3] == 2'd3) && !has_second);
            second_rel <= ({1'b0, tile_position[5:3]} + {2'b00, beat_count[4:3]}) >= 4'd7;
            second_word <= tile_position[5:3] + {1'b0, beat_count[4:3]} + 3'd1;
            second_finish <= tile_band_last && (beat_count[4:3] == 2'd3);
            tile_state <= TILE_CHECK;
          end
        end
        TILE_CHECK: begin
          if (beat_go) begin
            tile_state <= TILE_WRITE_FIRST;
          end
        end
        TILE_WRITE_FIRST: begin
          if (has_second) begin
            tile_state <= TILE_WRITE_SECOND;
          end else begin
            tile_state <= TILE_POP;
          end
        end
        TILE_WRITE_SECOND: begin
          tile_state <= TILE_POP;
        end
        TILE_POP: begin
          beat_count <= beat_count + 7'd1;
          if (beat_count == 7'd127) begin
            tile_state <= TILE_IDLE;
            if (tile_band_last) begin
              band_open <= 1'b0;
            end
            if (tile_band_first) begin
              priority_active <= tile_band_last;
              priority_half <= offset[6];
            end
          end else begin
            tile_state <= TILE_DECODE;
          end
        end
        TILE_DROP: begin
          if (head_valid) begin
            beat_count <= beat_count + 7'd1;
            if (beat_count == 7'd127) begin
              tile_state <= TILE_IDLE;
            end
          end
        end
        default: tile_state <= TILE_IDLE;
      endcase
    end
  end

  // Segment slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_closed <= 4'b1111;
      for (int i = 0; i < 4; i++) begin
        slot_finished[i] <= 6'd0;
        slot_drained[i] <= 6'd0;
        slot_low[i] <= 6'd0;
        slot_high[i] <= 6'd63;
        slot_background[i] <= 8'd0;
        slot_stamp[i] <= 3'd0;
      end
      slot_band <= 4'b0000;
      fill_generation <= 2'b00;
      fill_open <= 2'b00;
      fill_segment[0] <= 10'd0;
      fill_segment[1] <= 10'd0;
      open_first <= 1'b0;
      open_next <= 1'b0;
      open_count <= 3'd0;
    end else if (flush) begin
      slot_closed <= 4'b1111;
      for (int i = 0; i < 4; i++) begin
        slot_finished[i] <= 6'd0;
        slot_drained[i] <= 6'd0;
      end
      fill_open <= 2'b00;
      open_first <= 1'b0;
      open_next <= 1'b0;
    end else begin
      // Close every filling segment
      // Lines not finished by then are dropped.
      if (close_all) begin
        slot_closed[{1'b0, fill_generation[0]}] <= 1'b1;
        slot_closed[{1'b1, fill_generation[1]}] <= 1'b1;
        fill_open <= 2'b00;
        open_first <= 1'b0;
        open_next <= 1'b0;
      end

      // Match the tile's segments with the open ones
      if ((tile_state == TILE_SETUP) && (setup_step == 2'd1)) begin
        open_first <= fill_open[tile_segment[0]] && (fill_segment[tile_segment[0]] == tile_segment);
        open_next <= fill_open[!tile_segment[0]] && (fill_segment[!tile_segment[0]] == next_segment);
        if (tile_band_last && !last_next && fill_open[tile_segment[0]] && (fill_segment[tile_segment[0]] == tile_segment)) begin
          slot_high[{tile_segment[0], fill_generation[tile_segment[0]]}] <= last_high;
        end
        if (tile_band_last && last_next && fill_open[!tile_segment[0]] && (fill_segment[!tile_segment[0]] == next_segment)) begin
          slot_high[{!tile_segment[0], fill_generation[!tile_segment[0]]}] <= last_high;
        end
      end

      // Open a segment
      if (write_issue && !write_is_open) begin
        slot_closed[write_old_slot] <= 1'b0;
        slot_drained[write_old_slot] <= 6'd0;
        slot_low[write_old_slot] <= open_low;
        slot_high[write_old_slot] <= open_high;
        slot_background[write_old_slot] <= band_background;
        slot_stamp[write_old_slot] <= open_count;
        slot_band[write_old_slot] <= band_parity;
        slot_closed[write_fill_slot] <= 1'b1;
        fill_generation[write_half] <= !fill_generation[write_half];
        fill_open[write_half] <= 1'b1;
        fill_segment[write_half] <= open_segment;
        open_count <= open_count + 3'd1;
        if (write_rel) begin
          open_next <= 1'b1;
        end else begin
          open_first <= 1'b1;
        end
      end

      // Count finished lines
      if (write_issue) begin
        if (write_finish) begin
          slot_finished[write_finish_slot] <= finished_next;
        end else if (!write_is_open) begin
          slot_finished[write_finish_slot] <= 6'd0;
        end
        if (write_finish && (finished_next == LINES)) begin
          slot_closed[write_finish_slot] <= 1'b1;
          fill_open[write_half] <= 1'b0;
          if (write_rel) begin
            open_next <= 1'b0;
          end else begin
            open_first <= 1'b0;
          end
        end
      end

      // Release a line once its last word has left the macro
      if (capture_valid && (capture_word == 3'd7) && !drain_stale) begin
        slot_drained[drain_slot] <= slot_drained[drain_slot] + 6'd1;
      end
    end
  end

  // Segment addresses
  // Each slot keeps the address of its next line. The 26-bit sums take two 13-bit steps on consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      open_slot <= 2'd0;
      open_carry <= 1'b0;
      advance_low <= 1'b0;
      advance_high <= 1'b0;
      advance_carry <= 1'b0;
    end else begin
      open_pending <= write_issue && !write_is_open;
      advance_low <= select;
      advance_high <= advance_low;
      if (write_issue && !write_is_open) begin
        open_slot <= write_old_slot;
        open_carry <= open_sum[13];
      end
      if (advance_low) begin
        advance_carry <= advance_sum[13];
      end
    end
  end

  assign open_sum = {1'b0, band_address[12:0]} + {4'd0, open_segment};
  assign advance_sum = {1'b0, slot_address[drain_slot][12:0]} + {1'b0, pitch[18:6]};

  always_ff @(posedge clk) begin
    if (write_issue && !write_is_open) begin
      slot_address[write_old_slot][12:0] <= open_sum[12:0];
    end
    if (open_pending) begin
      slot_address[open_slot][25:13] <= band_address[25:13] + {12'd0, open_carry};
    end
    if (advance_low) begin
      slot_address[drain_slot][12:0] <= advance_sum[12:0];
    end
    if (advance_high) begin
      slot_address[drain_slot][25:13] <= slot_address[drain_slot][25:13] + {8'd0, pitch[23:19]} + {12'd0, advance_carry};
    end
  end

  // Drain engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_stale <= 1'b0;
      drain_slot <= 2'd0;
      drain_line <= 5'd0;
      drain_word <= 4'd0;
      burst_valid_q <= 1'b0;
      burst_address_q <= 26'd0;
    end else begin
      if (select) begin
        drain_busy <= 1'b1;
        drain_slot <= candidate_slot;
        drain_line <= slot_drained[candidate_slot][4:0];
        drain_word <= 4'd0;
        burst_address_q <= slot_address[candidate_slot];
      end
      if (read_issue) begin
        drain_word <= drain_word + 4'd1;
      end

      // Ask for the burst once the line's third beat is buffered
      // The master invites the first beat three cycles after the request at the earliest, so the last two words normally arrive before their beat is due. A word held up by placement writes only leaves a gap in the channel.
      if (capture_valid && (capture_word == 3'd5)) begin
        burst_valid_q <= 1'b1;
      end
      if (burst_valid_q && burst_ready) begin
        burst_valid_q <= 1'b0;
      end
      if (drain_busy && drain_word[3] && !burst_valid_q && pipeline_empty) begin
        drain_busy <= 1'b0;
        drain_stale <= 1'b0;
      end else if (flush && drain_busy) begin
        // Finish a line already started, but leave the cleared slots alone
        drain_stale <= 1'b1;
      end
    end
  end

  // Port command
  // Placement writes go first, and drain reads take the free cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= write_issue || read_issue;
      memory_write <= write_issue;
      memory_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    memory_second <= (tile_state == TILE_WRITE_SECOND);
    if (write_issue) begin
      memory_address <= {write_half, decode_line, write_word};
    end else begin
      memory_address <= {drain_slot[1], drain_line, drain_word[2:0]};
    end
  end

  // Rotate the beat to its byte position
  // The beat stays in the skid until the cycle after its last write command, when the macro samples the data pins.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      source_byte = 3'(j) - shift;
      memory_wdata[8*j +: 8] = head_data[8*source_byte +: 8];
      memory_wmask[8*j +: 8] = {8{memory_second ? (3'(j) < shift) : (3'(j) >= shift)}};
    end
  end

  rie_sram_512x64 u_buffer (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .read  (memory_read),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .wmask (memory_wmask),
    .rdata (memory_rdata)
  );

  top_band_beats u_beats (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_start        (read_issue),
    .read_word         (drain_word[2:0]),
    .read_data         (memory_rdata),
    .read_allowed      (read_allowed),
    .pipeline_empty    (pipeline_empty),
    .capture_valid     (capture_valid),
    .capture_word      (capture_word),
    .capture_keep      (capture_keep),
    .capture_background(slot_background[drain_slot]),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last)
  );

  assign burst_valid = burst_valid_q;
  assign burst_addr = burst_address_q;
  assign abandoned = abandoned_q;

  // Checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (write_issue && write_finish) begin
        assert ({1'b0, decode_line} == (finished_next - 6'd1));
      end
      if (select) begin
        assert (slot_drained[candidate_slot] < slot_finished[candidate_slot]);
      end
    end
  end

endmodule
