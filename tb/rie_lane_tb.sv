// Lane testbench

module rie_lane_tb;

  // Sizes and limits
  localparam int MAX_WORDS = 32768;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_CFG = 1024;
  localparam int BLOCK_LIMIT = 66;
  localparam int ACK_LIMIT = 8;
  localparam int IDLE_LIMIT = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int TAIL_CYCLES = 300;
  localparam int HEADER_IDLE_EDGES = 3;
  localparam int READY_PERIOD = 3000;
  localparam int READY_OPEN = 500;
  localparam logic [63:0] BLANK_ROW = 64'h8080_8080_8080_8080;
  localparam string CASE_FILES [4] = '{"words.hex", "beats.hex", "cfg.hex", "expect.hex"};
  localparam logic [9:0] UNMAPPED [19] = '{10'h002, 10'h003, 10'h005, 10'h021, 10'h03F, 10'h0A0, 10'h0AF, 10'h0C0,
                                           10'h0C1, 10'h0FF, 10'h1B0, 10'h1C0, 10'h1FF, 10'h200, 10'h240, 10'h280,
                                           10'h290, 10'h300, 10'h3FF};

  // Zigzag order and transform constants of the specification
  localparam int NATURAL [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };
  localparam int K [8][8] = '{
    '{1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448},
    '{2009,  1703,  1138,   400,  -400, -1138, -1703, -2009},
    '{1892,   784,  -784, -1892, -1892,  -784,   784,  1892},
    '{1703,  -400, -2009, -1138,  1138,  2009,   400, -1703},
    '{1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448},
    '{1138, -2009,   400,  1703, -1703,  -400,  2009, -1138},
    '{ 784, -1892,  1892,  -784,  -784,  1892, -1892,   784},
    '{ 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400}
  };

  // Transform sizes, set at run time
  int points = 0;
  int tile_blocks = 0;

  // Register addresses
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] PARAM = 10'h001;
  localparam logic [9:0] QUANT = 10'h040;
  localparam logic [9:0] DC_CODE = 10'h080;
  localparam logic [9:0] AC_CODE = 10'h090;
  localparam logic [9:0] SYMBOL = 10'h100;

  // Clock and reset
  real period_ns = 8.474;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Lane ports
  logic tile_valid = 1'b0;
  logic [63:0] tile_data = '0;
  logic pix_ready = 1'b0;
  logic cfg_enable = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire tile_ready;
  wire pix_valid;
  wire [63:0] pix_data;
  wire pix_first;
  wire pix_last;
  wire [15:0] pix_tag;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_error;
  wire status_decode_error;
  wire status_header_error;
  wire status_idle;
  wire [5:0] scan_out;

  rie_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_tag(pix_tag),
    .cfg_enable(cfg_enable),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .status_decode_error(status_decode_error),
    .status_header_error(status_header_error),
    .status_idle(status_idle),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [63:0] case_words [0:MAX_WORDS];
  logic [83:0] case_beats [0:MAX_BEATS];
  logic [47:0] case_cfg [0:MAX_CFG];
  logic [31:0] case_expect [0:8];
  int case_word_count = 0;
  int case_beat_count = 0;
  int case_cfg_count = 0;
  int case_decode_errors = 0;
  int case_header_errors = 0;
  int case_tiles = 0;
  int case_dense_tiles = 0;

  // Stream under test
  logic [63:0] source_words [0:MAX_WORDS-1];
  logic [83:0] expected_beats [0:MAX_BEATS-1];
  int source_count = 0;
  int expected_count = 0;
  bit sending = 1'b0;
  bit stall_mode = 1'b0;
  bit word_gaps = 1'b0;
  bit ready_low = 1'b0;
  int ready_run = 0;
  int low_length = 1;
  int stream_cycles = 0;
  int ready_low_cycles = 0;
  int valid_gap = 0;
  int offered_index = -1;
  bit ready_window = 1'b0;
  longint ready_origin = 0;

  // Monitor state
  longint cycle = 0;
  longint watchdog_limit = 64'd300000;
  longint last_progress = 0;
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  int disabled_edges = 0;
  int words_taken = 0;
  int beats_taken = 0;
  int beat_mismatches = 0;
  int decode_pulses = 0;
  int header_pulses = 0;
  logic last_decode_pulse = 1'b0;
  logic last_header_pulse = 1'b0;
  logic last_pix_valid = 1'b0;
  logic last_pix_ready = 1'b0;
  logic [63:0] last_pix_data = '0;
  logic [15:0] last_pix_tag = '0;
  logic last_pix_first = 1'b0;
  logic last_pix_last = 1'b0;
  bit last_link_live = 1'b0;

  // Items in flight for the idle check
  // An item is a tile or an abandon beat. It is in flight from the edge that
  // takes its first word until its last beat, and the lane is given three
  // edges to report a header word that it has taken.
  bit item_start [0:MAX_WORDS-1];
  bit idle_watch = 1'b0;
  int items_open = 0;
  longint items_since = 0;
  int idle_cycles = 0;
  int idle_items = 0;
  longint idle_start = 0;
  int idle_runs = 0;

  // Register requests
  localparam logic [1:0] ACCEPT = 2'd0;
  localparam logic [1:0] REFUSE = 2'd1;
  localparam logic [1:0] FETCH = 2'd2;
  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    logic [1:0] outcome;
    logic [31:0] value;
  } request_t;
  request_t requests [$];
  request_t request;
  bit request_busy = 1'b0;
  bit reset_ending = 1'b0;
  logic [31:0] fetched = '0;
  bit cfg_outstanding = 1'b0;
  bit cfg_done = 1'b0;
  int cfg_wait = 0;
  logic [31:0] cfg_result = '0;
  logic cfg_refused = 1'b0;

  // Block timing
  int tiles_seen = 0;
  int tile_beat = 0;
  int abandons_seen = 0;
  longint block_start = 0;
  int block_tile = 0;
  bit block_open = 1'b0;
  int block_worst = 0;
  int block_intervals = 0;
  longint tile_start [0:1023];
  bit tile_after_abandon [0:1023];
  bit abandon_pending = 1'b0;

  // Bench-made payloads
  logic [63:0] payload_words [0:63];
  logic [31:0] code_entries [0:31];
  logic [7:0] symbol_entries [0:255];
  logic [7:0] quant_entries [0:63];
  logic signed [15:0] quantized [0:15][0:63];
  int payload_bits = 0;
  int crafted_errors = 0;
  int long_codes = 0;

  // Results
  int errors = 0;
  int checks = 0;
  string test;
  int seed = 0;
  logic [31:0] random_state = 32'h1;

  // Report one failure
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT)
      $display("ERROR: further errors are counted, not printed");
  endfunction

  // Count one passed check
  function automatic void pass();
    checks++;
  endfunction

  // Report a run of cycles in which status_idle was 1 with items in flight
  function automatic void end_idle_run();
    if (idle_cycles > 0) begin
      fail($sformatf("status_idle was 1 for %0d cycles from cycle %0d while %0d items were in flight", idle_cycles,
                     idle_start, idle_items));
      idle_runs++;
    end
    idle_cycles = 0;
  endfunction

  // Draw a random word
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Draw true with a percentage
  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Format a beat
  function automatic string beat_text(logic first, logic last, logic [15:0] tag, logic [63:0] data);
    return $sformatf("first %0d last %0d tag %04h data %016h", first, last, tag, data);
  endfunction

  // End the run
  task automatic finish_bench();
    $display("");
    $display("Summary of test %s (seed %0d)", test, seed);
    $display("  checks passed  %0d", checks);
    $display("  errors         %0d", errors);
    $display("  cycles         %0d", cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Monitor both links, the register bus and the status outputs
  always @(posedge clk) begin
    cycle = cycle + 1;

    // Track reset and enable
    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_edges = reset_edges + 1;
      disabled_edges = 0;
    end else begin
      reset_edges = 0;
      if (cfg_enable)
        disabled_edges = 0;
      else
        disabled_edges = disabled_edges + 1;
    end

    if (reset_seen && (rst_n || reset_edges >= 3)) begin

      // Check for unknown control outputs
      if ($isunknown({tile_ready, pix_valid, cfg_ack, status_decode_error, status_header_error, status_idle}))
        fail("control output is unknown");
      if (pix_valid && $isunknown({pix_first, pix_last, pix_tag, pix_data}))
        fail("pixel beat holds unknown bits");
      if (cfg_ack && $isunknown({cfg_error, cfg_rdata}))
        fail("register response holds unknown bits");

      // Check the quiet outputs in reset
      if (!rst_n) begin
        if (tile_ready)
          fail("tile_ready is 1 in reset");
        if (pix_valid)
          fail("pix_valid is 1 in reset");
        if (cfg_ack)
          fail("cfg_ack is 1 in reset");
        if (status_decode_error || status_header_error)
          fail("status pulse in reset");
      end
    end

    if (rst_n && reset_seen) begin

      // Count the stalls
      if (sending) begin
        stream_cycles = stream_cycles + 1;
        if (!pix_ready)
          ready_low_cycles = ready_low_cycles + 1;
      end

      // Check the pixel hold rule
      if (last_link_live && disabled_edges == 0 && last_pix_valid && !last_pix_ready) begin
        if (!pix_valid)
          fail("pix_valid dropped before pix_ready");
        else if (pix_data !== last_pix_data || pix_tag !== last_pix_tag || pix_first !== last_pix_first || pix_last !== last_pix_last)
          fail("pixel beat changed while waiting for pix_ready");
      end

      // Check status_idle while items are in flight
      if (idle_watch && items_open > 0 && cycle - items_since >= HEADER_IDLE_EDGES && status_idle) begin
        if (idle_cycles == 0) begin
          idle_start = cycle;
          idle_items = items_open;
        end
        idle_cycles = idle_cycles + 1;
      end else begin
        end_idle_run();
      end

      // Take a record word
      if (tile_valid && tile_ready) begin
        if (idle_watch && words_taken < source_count && item_start[words_taken]) begin
          if (items_open == 0)
            items_since = cycle;
          items_open = items_open + 1;
        end
        if (disabled_edges >= 3)
          fail("record word taken while cfg_enable is 0");
        if (words_taken >= source_count)
          fail("record word taken beyond the stream");
        else if (tile_data !== source_words[words_taken])
          fail("bench offered a word out of order");
        words_taken = words_taken + 1;
        last_progress = cycle;
      end

      // Take a pixel beat
      if (pix_valid && pix_ready) begin
        if (disabled_edges >= 3)
          fail("pixel beat sent while cfg_enable is 0");
        if (beats_taken >= expected_count) begin
          fail($sformatf("extra pixel beat %0d: %s", beats_taken, beat_text(pix_first, pix_last, pix_tag, pix_data)));
        end else if ({2'b00, pix_first, pix_last, pix_tag, pix_data} !== expected_beats[beats_taken]) begin
          beat_mismatches = beat_mismatches + 1;
          fail($sformatf("beat %0d differs: expected %s, got %s", beats_taken,
                         beat_text(expected_beats[beats_taken][81], expected_beats[beats_taken][80],
                                   expected_beats[beats_taken][79:64], expected_beats[beats_taken][63:0]),
                         beat_text(pix_first, pix_last, pix_tag, pix_data)));
        end
        beats_taken = beats_taken + 1;
        last_progress = cycle;
        if (idle_watch && pix_last && items_open > 0)
          items_open = items_open - 1;

        // Time the blocks
        if (pix_first && pix_last) begin
          abandons_seen = abandons_seen + 1;
          abandon_pending = 1'b1;
          block_open = 1'b0;
        end else begin
          if (pix_first) begin
            tiles_seen = tiles_seen + 1;
            tile_beat = 0;
            if (tiles_seen <= 1024) begin
              tile_start[tiles_seen - 1] = cycle;
              tile_after_abandon[tiles_seen - 1] = abandon_pending;
            end
            abandon_pending = 1'b0;
          end else begin
            tile_beat = tile_beat + 1;
          end
          if (tile_beat == 64 && status_idle)
            fail("status_idle is 1 in the middle of a tile");
          if (tile_beat % 8 == 0) begin
            if (block_open && block_tile >= 2 && tiles_seen >= 2) begin
              block_intervals = block_intervals + 1;
              if (cycle - block_start > block_worst)
                block_worst = int'(cycle - block_start);
            end
            block_start = cycle;
            block_tile = tiles_seen;
            block_open = 1'b1;
          end
        end
      end

      // Count the status pulses
      if (status_decode_error) begin
        decode_pulses = decode_pulses + 1;
        if (last_decode_pulse)
          fail("status_decode_error is longer than one cycle");
      end
      if (status_header_error) begin
        header_pulses = header_pulses + 1;
        if (last_header_pulse)
          fail("status_header_error is longer than one cycle");
      end

      // Check the idle lane while disabled
      if (disabled_edges > IDLE_LIMIT) begin
        if (!status_idle)
          fail($sformatf("status_idle is 0 more than %0d cycles after cfg_enable fell", IDLE_LIMIT));
        if (pix_valid)
          fail($sformatf("pix_valid is 1 more than %0d cycles after cfg_enable fell", IDLE_LIMIT));
      end

      // Follow the register request
      if (cfg_outstanding)
        cfg_wait = cfg_wait + 1;
      if (cfg_ack) begin
        if (!cfg_outstanding) begin
          fail("cfg_ack without a request");
        end else begin
          if (cfg_wait > ACK_LIMIT)
            fail($sformatf("cfg_ack %0d cycles after the request", cfg_wait));
          cfg_result = cfg_rdata;
          cfg_refused = cfg_error;
          cfg_done = 1'b1;
          cfg_outstanding = 1'b0;
        end
      end else if (cfg_outstanding && cfg_wait > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cycles of a request", ACK_LIMIT));
        cfg_outstanding = 1'b0;
        cfg_done = 1'b1;
        cfg_refused = 1'bx;
      end
      if (cfg_req) begin
        if (cfg_outstanding)
          fail("bench sent a request while one is pending");
        cfg_outstanding = 1'b1;
        cfg_wait = 0;
      end
    end else begin
      cfg_outstanding = 1'b0;
    end

    // Keep this cycle for the next
    last_link_live = rst_n && disabled_edges == 0;
    last_pix_valid = pix_valid;
    last_pix_ready = pix_ready;
    last_pix_data = pix_data;
    last_pix_tag = pix_tag;
    last_pix_first = pix_first;
    last_pix_last = pix_last;
    last_decode_pulse = rst_n && status_decode_error;
    last_header_pulse = rst_n && status_header_error;

    // Stop a hung run
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_limit));
      finish_bench();
    end
  end

  // Drive both links a quarter period after the edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (tile_valid && words_taken > offered_index)
      tile_valid = 1'b0;
    if (valid_gap > 0)
      valid_gap--;
    else if (stall_mode && chance(1))
      valid_gap = 1 + int'(random32() % 200);
    if (!tile_valid) begin
      if (sending && words_taken < source_count && valid_gap == 0 && !(stall_mode && chance(30))
          && !(word_gaps && chance(50))) begin
        tile_valid = 1'b1;
        tile_data = source_words[words_taken];
        offered_index = words_taken;
      end else begin
        tile_data = {random32(), random32()};
      end
    end

    // Hold pix_ready low for short and long runs, about 30% of the time
    if (ready_run == 0) begin
      ready_low = !ready_low;
      if (ready_low) begin
        low_length = random32() % 4 == 0 ? 1 + int'(random32() % 400) : 1 + int'(random32() % 4);
        ready_run = low_length;
      end else begin
        ready_run = 1 + int'(random32() % (low_length * 14 / 3 + 1));
      end
    end
    ready_run--;
    pix_ready = !(stall_mode && ready_low);
    if (ready_window)
      pix_ready = (cycle - ready_origin) % READY_PERIOD >= READY_PERIOD - READY_OPEN;

    // Judge the answered request
    if (request_busy && cfg_done) begin
      request = requests.pop_front();
      request_busy = 1'b0;
      cfg_done = 1'b0;
      if (request.outcome == REFUSE) begin
        if (cfg_refused !== 1'b1)
          fail($sformatf("%s of %08h at %03h not refused", request.write ? "write" : "read", request.data,
                         request.address));
        else
          pass();
      end else if (cfg_refused !== 1'b0) begin
        fail($sformatf("%s of %08h at %03h refused", request.write ? "write" : "read", request.data,
                       request.address));
      end else if (request.outcome == FETCH) begin
        fetched = cfg_result;
      end else if (!request.write && cfg_result !== request.value) begin
        fail($sformatf("read of %03h gave %08h, expected %08h", request.address, cfg_result, request.value));
      end else begin
        pass();
      end
    end

    // Send a write in every reset cycle but the last, which the lane must ignore
    if (!rst_n) begin
      cfg_req = !reset_ending;
      cfg_write = 1'b1;
      cfg_addr = QUANT + 10'd5;
      cfg_wdata = random32() | 32'h1;
      request_busy = 1'b0;
    end else if (cfg_req) begin
      cfg_req = 1'b0;
    end else if (!request_busy && requests.size() > 0) begin
      cfg_req = 1'b1;
      cfg_write = requests[0].write;
      cfg_addr = requests[0].address;
      cfg_wdata = requests[0].data;
      request_busy = 1'b1;
      cfg_done = 1'b0;
    end
    if (!cfg_req && rst_n) begin
      cfg_write = random32() % 2;
      cfg_addr = random32();
      cfg_wdata = random32();
    end
  end

  // Advance one cycle
  task automatic tick();
    @(negedge clk);
  endtask

  // Clear the stream and its counters
  task automatic clear_stream();
    tile_valid = 1'b0;
    sending = 1'b0;
    source_count = 0;
    expected_count = 0;
    words_taken = 0;
    beats_taken = 0;
    offered_index = -1;
    beat_mismatches = 0;
    decode_pulses = 0;
    header_pulses = 0;
    tiles_seen = 0;
    tile_beat = 0;
    abandons_seen = 0;
    abandon_pending = 1'b0;
    stream_cycles = 0;
    ready_low_cycles = 0;
    block_open = 1'b0;
    block_worst = 0;
    block_intervals = 0;
    last_progress = cycle;
  endtask

  // Stream a loaded case
  task automatic stream_case();
    clear_stream();
    for (int i = 0; i < case_word_count; i++)
      source_words[i] = case_words[i + 1];
    for (int i = 0; i < case_beat_count; i++)
      expected_beats[i] = case_beats[i + 1];
    source_count = case_word_count;
    expected_count = case_beat_count;
    sending = 1'b1;
  endtask

  // Add a word to the stream
  function automatic void add_word(logic [63:0] word);
    source_words[source_count] = word;
    source_count++;
  endfunction

  // Add an expected beat
  function automatic void add_beat(logic first, logic last, logic [15:0] tag, logic [63:0] data);
    expected_beats[expected_count] = {2'b00, first, last, tag, data};
    expected_count++;
  endfunction

  // Build a header word
  function automatic logic [63:0] header(int rotation, bit band_first, bit band_last, int column, int band, int length);
    return {16'hA5E1, rotation[1:0], band_first, band_last, 2'b00, column[9:0], band[11:0], 8'h00, length[11:0]};
  endfunction

  // Expect a tile of zero coefficients
  function automatic void add_blank_tile(bit band_first, bit band_last, int column, int band);
    logic [15:0] tag;
    tag = {band[3:0], band_last, band_first, column[9:0]};
    for (int beat = 0; beat < 128; beat++)
      add_beat(beat == 0, beat == 127, tag, BLANK_ROW);
  endfunction

  // Zero the coefficients of a tile
  function automatic void clear_coefficients();
    for (int block = 0; block < tile_blocks; block++)
      for (int k = 0; k < points * points; k++)
        quantized[block][k] = 16'sd0;
  endfunction

  // Dequantize one coefficient and saturate it
  function automatic longint dequantize(logic signed [15:0] value, logic [7:0] quantizer);
    longint product;
    product = longint'(value) * longint'(quantizer);
    if (product > 32767)
      return 32767;
    if (product < -32767)
      return -32767;
    return product;
  endfunction

  // Give the source block of an output block
  function automatic int source_block(int rotation, int row, int column);
    case (rotation)
      0: return 4 * row + column;
      1: return 4 * (3 - column) + row;
      2: return 4 * (3 - row) + 3 - column;
      default: return 4 * column + 3 - row;
    endcase
  endfunction

  // Expect a tile decoded from the bench's coefficients
  function automatic void add_decoded_tile(int rotation, bit band_first, bit band_last, int column, int band);
    logic [15:0] tag;
    longint source [64];
    longint rotated [8][8];
    longint row_pass [8][8];
    longint sum;
    longint pixel;
    logic [63:0] rows [8];
    int block;
    tag = {band[3:0], band_last, band_first, column[9:0]};
    for (int output_block = 0; output_block < tile_blocks; output_block++) begin
      block = source_block(rotation, output_block / 4, output_block % 4);

      // Dequantize into natural order
      for (int k = 0; k < points * points; k++)
        source[NATURAL[k]] = dequantize(quantized[block][k], quant_entries[k]);

      // Rotate with the sign flips
      for (int v = 0; v < points; v++) begin
        for (int u = 0; u < points; u++) begin
          case (rotation)
            0: rotated[v][u] = source[8 * v + u];
            1: rotated[v][u] = u % 2 == 1 ? -source[8 * u + v] : source[8 * u + v];
            2: rotated[v][u] = (u + v) % 2 == 1 ? -source[8 * v + u] : source[8 * v + u];
            default: rotated[v][u] = v % 2 == 1 ? -source[8 * u + v] : source[8 * u + v];
          endcase
        end
      end

      // Transform the rows
      for (int v = 0; v < points; v++) begin
        for (int x = 0; x < points; x++) begin
          sum = 256;
          for (int u = 0; u < points; u++)
            sum += longint'(K[u][x]) * rotated[v][u];
          sum = sum >>> 9;
          row_pass[v][x] = sum > 32767 ? 32767 : (sum < -32768 ? -32768 : sum);
        end
      end

      // Transform the columns and clamp the pixels
      for (int y = 0; y < points; y++) begin
        for (int x = 0; x < points; x++) begin
          sum = 16384;
          for (int v = 0; v < points; v++)
            sum += longint'(K[v][y]) * row_pass[v][x];
          pixel = (sum >>> 15) + 128;
          rows[y][8 * x +: 8] = pixel > 255 ? 8'd255 : (pixel < 0 ? 8'd0 : 8'(pixel));
        end
      end
      for (int y = 0; y < points; y++)
        add_beat(output_block == 0 && y == 0, output_block == tile_blocks - 1 && y == points - 1, tag, rows[y]);
    end
  endfunction

  // Read a case from tests/cases
  task automatic load_case(string name, output bit loaded);
    string folder;
    int handle;
    int errors_before;
    loaded = 1'b0;
    errors_before = errors;
    folder = {"tests/cases/", name, "/"};
    $display("loading case %s", folder);
    foreach (case_words[i])
      case_words[i] = '1;
    foreach (case_beats[i])
      case_beats[i] = '1;
    foreach (case_cfg[i])
      case_cfg[i] = '1;
    foreach (case_expect[i])
      case_expect[i] = '1;
    foreach (CASE_FILES[i]) begin
      handle = $fopen({folder, CASE_FILES[i]}, "r");
      if (handle == 0) begin
        fail({"cannot read ", folder, CASE_FILES[i]});
        return;
      end
      $fclose(handle);
    end
    $readmemh({folder, "words.hex"}, case_words);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "cfg.hex"}, case_cfg);
    $readmemh({folder, "expect.hex"}, case_expect);

    // Check the entry counts
    case_word_count = int'(case_words[0]);
    case_beat_count = int'(case_beats[0]);
    case_cfg_count = int'(case_cfg[0]);
    if (case_words[0] >= MAX_WORDS || case_words[0] == 0 || case_words[case_word_count + 1] !== '1)
      fail({name, "/words.hex: bad entry count"});
    if (case_beats[0] >= MAX_BEATS || case_beats[0] == 0 || case_beats[case_beat_count][83:82] != 2'b00
        || case_beats[case_beat_count + 1] !== '1)
      fail({name, "/beats.hex: bad entry count"});
    if (case_cfg[0] >= MAX_CFG || case_cfg[0] == 0 || case_cfg[case_cfg_count][47:42] != 6'b0
        || case_cfg[case_cfg_count + 1] !== '1)
      fail({name, "/cfg.hex: bad entry count"});
    if (case_expect[0] != 4 || case_expect[4] === '1)
      fail({name, "/expect.hex: bad entry count"});
    case_decode_errors = int'(case_expect[1]);
    case_header_errors = int'(case_expect[2]);
    case_tiles = int'(case_expect[3]);
    case_dense_tiles = int'(case_expect[4]);
    $display("  %0d words, %0d beats, %0d register writes, %0d tiles (%0d dense), %0d decode and %0d header errors expected",
             case_word_count, case_beat_count, case_cfg_count, case_tiles, case_dense_tiles,
             case_decode_errors, case_header_errors);
    loaded = errors == errors_before;
  endtask

  // Hold the lane in reset
  task automatic reset_lane(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_enable = 1'b0;
    repeat (cycles - 1) tick();
    reset_ending = 1'b1;
    tick();
    rst_n = 1'b1;
    reset_ending = 1'b0;
  endtask

  // Queue a write that must be accepted
  function automatic void write_ok(logic [9:0] address, logic [31:0] data);
    requests.push_back({1'b1, address, data, ACCEPT, 32'h0});
  endfunction

  // Queue a write that must be refused
  function automatic void write_refused(logic [9:0] address, logic [31:0] data);
    requests.push_back({1'b1, address, data, REFUSE, 32'h0});
  endfunction

  // Queue a read with its expected value
  function automatic void read_check(logic [9:0] address, logic [31:0] value);
    requests.push_back({1'b0, address, 32'h0, ACCEPT, value});
  endfunction

  // Queue a read that must be refused
  function automatic void read_refused(logic [9:0] address);
    requests.push_back({1'b0, address, 32'h0, REFUSE, 32'h0});
  endfunction

  // Queue a read whose value the test needs
  function automatic void fetch(logic [9:0] address);
    requests.push_back({1'b0, address, 32'h0, FETCH, 32'h0});
  endfunction

  // Wait until every queued request is answered
  task automatic drain();
    longint start;
    longint budget;
    start = cycle;
    budget = 64'(requests.size() + 1) * (ACK_LIMIT + 4) + 100;
    while (requests.size() > 0 || request_busy) begin
      tick();
      if (cycle - start > budget) begin
        fail("register requests stopped");
        requests.delete();
        return;
      end
    end
  endtask

  // Load the case's tables
  task automatic load_tables();
    $display("loading %0d table entries", case_cfg_count);
    for (int i = 1; i <= case_cfg_count; i++)
      write_ok(case_cfg[i][41:32], case_cfg[i][31:0]);
    drain();
  endtask

  // Read back a table entry as the case loaded it
  function automatic logic [31:0] loaded_value(logic [9:0] address);
    for (int i = case_cfg_count; i >= 1; i--)
      if (case_cfg[i][41:32] == address)
        return stored(address, case_cfg[i][31:0]);
    return 32'h0;
  endfunction

  // Queue a table read or a refused table write
  function automatic void table_traffic();
    logic [9:0] address;
    case (random32() % 3)
      0: address = QUANT + 10'(random32() % 64);
      1: address = DC_CODE + 10'(random32() % 32);
      default: address = SYMBOL + 10'(random32() % 96);
    endcase
    if (random32() % 3 == 0)
      write_refused(address, random32());
    else
      read_check(address, loaded_value(address));
  endfunction

  // Wait for the stream to finish
  task automatic wait_stream(string what, bit traffic);
    longint start;
    longint budget;
    start = cycle;
    budget = 4000 + 64'(source_count) * 8 + 64'(expected_count) * 24;
    if (ready_window)
      budget = budget * READY_PERIOD / READY_OPEN;
    while (beats_taken < expected_count || words_taken < source_count) begin
      tick();
      if (traffic && cycle % 29 == 0)
        table_traffic();
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("%s: no word or beat for %0d cycles (%0d of %0d words, %0d of %0d beats)", what,
                       PROGRESS_LIMIT, words_taken, source_count, beats_taken, expected_count));
        return;
      end
      if (cycle - start > budget) begin
        fail($sformatf("%s: time-out after %0d cycles (%0d of %0d words, %0d of %0d beats)", what, budget,
                       words_taken, source_count, beats_taken, expected_count));
        return;
      end
      if (errors >= ERROR_LIMIT)
        return;
    end
    drain();
    repeat (TAIL_CYCLES) tick();
    $display("  %s: %0d words taken, %0d beats compared, %0d differ, in %0d cycles", what, words_taken,
             beats_taken, beat_mismatches, cycle - start);
    if (stall_mode)
      $display("  pix_ready was low in %0d of %0d cycles", ready_low_cycles, stream_cycles);
    if (beats_taken == 0)
      fail({what, ": no beat compared"});
    else if (beats_taken == expected_count && beat_mismatches == 0)
      pass();
    if (!status_idle)
      fail({what, ": status_idle is 0 after the stream"});
  endtask

  // Compare the status pulses and the tile count
  task automatic check_case_counts(string what);
    if (decode_pulses != case_decode_errors)
      fail($sformatf("%s: %0d decode error pulses, expected %0d", what, decode_pulses, case_decode_errors));
    else
      pass();
    if (header_pulses != case_header_errors)
      fail($sformatf("%s: %0d header error pulses, expected %0d", what, header_pulses, case_header_errors));
    else
      pass();
    if (tiles_seen != case_tiles)
      fail($sformatf("%s: %0d tiles seen, expected %0d", what, tiles_seen, case_tiles));
    else
      pass();
    $display("  %s: %0d decode and %0d header error pulses, %0d tiles, %0d abandon beats", what, decode_pulses,
             header_pulses, tiles_seen, abandons_seen);
  endtask

  // Compare the status register with the case's outcome
  task automatic check_status(string what);
    logic [31:0] value;
    logic resync;
    resync = expected_count > 0 && expected_beats[expected_count - 1][81] && expected_beats[expected_count - 1][80];
    value = {28'h0, 1'b1, resync, case_header_errors > 0, case_decode_errors > 0};
    $display("  %s: STATUS should read %0h", what, value);
    read_check(STATUS, value);
    drain();
  endtask

  // Report the block timing
  task automatic report_blocks();
    longint interval;
    longint worst;
    int intervals;
    int block_cycles;
    worst = 0;
    intervals = 0;
    for (int tile = 1; tile < tiles_seen && tile < 1024; tile++) begin
      if (!tile_after_abandon[tile]) begin
        interval = tile_start[tile] - tile_start[tile - 1];
        $display("  tile %0d starts %0d cycles after tile %0d", tile, interval, tile - 1);
        intervals++;
        if (interval > worst)
          worst = interval;
      end
    end
    block_cycles = int'((worst + 15) / 16);
    $display("  longest tile interval %0d cycles, %0d cycles a block", worst, block_cycles);
    $display("  longest interval between block starts after the first tile %0d cycles (%0d measured)", block_worst,
             block_intervals);
    $display("FIGURE block_cycles %0d", block_cycles);
    if (intervals == 0)
      fail("no tile interval measured");
    else if (block_cycles > BLOCK_LIMIT)
      fail($sformatf("tiles took %0d cycles a block, limit %0d", block_cycles, BLOCK_LIMIT));
    else
      pass();
  endtask

  // Run one case from reset to the last beat
  task automatic run_case(string name, bit stalls, bit timing);
    bit loaded;
    load_case(name, loaded);
    if (!loaded)
      return;
    stall_mode = stalls;
    stream_case();
    $display("resetting the lane with the first word offered");
    reset_lane(10);
    load_tables();
    if (stalls)
      $display("enabling the lane and streaming %s with stalls on both links", name);
    else
      $display("enabling the lane and streaming %s at full rate", name);
    cfg_enable = 1'b1;
    if (stalls)
      $display("  reading the tables and trying refused writes while the lane runs");
    wait_stream(name, stalls);
    check_case_counts(name);
    if (timing)
      report_blocks();
    check_status(name);
    if (case_dense_tiles == 0 && name == "lane_dense")
      fail("the dense case has no dense tile");
  endtask

  // Expected value of a table register after a write
  function automatic logic [31:0] stored(logic [9:0] address, logic [31:0] data);
    int length;
    if (address >= DC_CODE && address < AC_CODE + 16) begin
      length = int'(address[3:0]) + 1;
      return {data[31:16], data[15:0] & 16'((32'h1 << length) - 1)};
    end
    return {24'h0, data[7:0]};
  endfunction

  // Check the register map
  task automatic check_registers(output int symbols);
    logic [31:0] value;
    logic [31:0] shadow [0:1023];
    logic [9:0] table_addresses [$];
    logic [9:0] address;

    // Read the reset values
    $display("checking reset values, PARAM and the table map");
    read_check(STATUS, 32'h8);
    fetch(PARAM);
    drain();
    value = fetched;
    symbols = int'(value[7:0]);
    $display("  PARAM reads %08h, HUFF_SYMBOLS %0d", value, symbols);
    if (value[31:8] != 0 || symbols < 96 || symbols > 176)
      fail($sformatf("PARAM %08h is outside 96 to 176", value));
    else
      pass();
    for (int k = 0; k < 64; k++)
      table_addresses.push_back(QUANT + 10'(k));
    for (int length = 0; length < 16; length++) begin
      table_addresses.push_back(DC_CODE + 10'(length));
      table_addresses.push_back(AC_CODE + 10'(length));
    end
    for (int i = 0; i < symbols; i++)
      table_addresses.push_back(SYMBOL + 10'(i));
    foreach (table_addresses[i])
      read_check(table_addresses[i], 32'h0);

    // Write every table entry and read it back
    $display("writing %0d table entries and reading them back", table_addresses.size());
    foreach (table_addresses[i]) begin
      address = table_addresses[i];
      value = random32();
      shadow[address] = stored(address, value);
      write_ok(address, value);
    end
    foreach (table_addresses[i])
      read_check(table_addresses[i], shadow[table_addresses[i]]);

    // Refuse writes off the map and to read-only registers
    $display("checking refused requests");
    foreach (UNMAPPED[i]) begin
      write_refused(UNMAPPED[i], random32());
      read_refused(UNMAPPED[i]);
    end
    write_refused(PARAM, 32'hFFFF_FFFF);
    write_refused(PARAM, 32'h0);
    for (int i = symbols; i < 176; i++)
      write_refused(SYMBOL + 10'(i), random32() | 32'h1);
    read_check(PARAM, {24'h0, 8'(symbols)});
    drain();

    // Refuse table writes while enabled
    $display("checking table writes while cfg_enable is 1");
    cfg_enable = 1'b1;
    repeat (4) tick();
    read_check(PARAM, {24'h0, 8'(symbols)});
    for (int k = 0; k < 4; k++) begin
      write_refused(QUANT + 10'(random32() % 64), random32());
      write_refused(DC_CODE + 10'(random32() % 16), random32());
      write_refused(AC_CODE + 10'(random32() % 16), random32());
      write_refused(SYMBOL + 10'(random32() % symbols), random32());
    end
    write_refused(QUANT, ~shadow[QUANT]);
    write_refused(QUANT + 10'd63, ~shadow[QUANT + 10'd63]);
    write_refused(DC_CODE + 10'd15, ~shadow[DC_CODE + 10'd15]);
    write_refused(AC_CODE, ~shadow[AC_CODE]);
    write_refused(SYMBOL + 10'(symbols - 1), ~shadow[SYMBOL + 10'(symbols - 1)]);
    write_refused(SYMBOL, ~shadow[SYMBOL]);

    // Read all tables again
    $display("checking that refused writes had no effect");
    foreach (table_addresses[i])
      read_check(table_addresses[i], shadow[table_addresses[i]]);
    read_check(PARAM, {24'h0, 8'(symbols)});
    read_check(STATUS, 32'h8);
    drain();
  endtask

  // Raise both sticky bits with bench-made records and clear them
  task automatic check_status_clear();
    $display("checking STATUS with a short payload, a bad header and resynchronization");
    clear_stream();
    add_word(header(0, 1'b1, 1'b0, 5, 3, 0));
    add_blank_tile(1'b1, 1'b0, 5, 3);
    add_word(64'h0);
    add_beat(1'b1, 1'b1, 16'h0, 64'h0);
    add_word(header(1, 1'b0, 1'b0, 6, 3, 0));
    sending = 1'b1;
    wait_stream("short payload and bad header", 1'b0);
    if (decode_pulses != 1 || header_pulses != 1)
      fail($sformatf("%0d decode and %0d header error pulses, expected 1 and 1", decode_pulses, header_pulses));
    else
      pass();
    read_check(STATUS, 32'hF);

    // Clear one bit at a time
    write_ok(STATUS, 32'h0);
    read_check(STATUS, 32'hF);
    write_ok(STATUS, 32'h1);
    read_check(STATUS, 32'hE);
    write_ok(STATUS, 32'hC);
    read_check(STATUS, 32'hE);
    write_ok(STATUS, 32'h2);
    read_check(STATUS, 32'hC);
    write_ok(STATUS, 32'hFFFF_FFFF);
    read_check(STATUS, 32'hC);
    drain();

    // Leave resynchronization by dropping the enable
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();
    read_check(STATUS, 32'h8);
    drain();
    cfg_enable = 1'b1;

    // Decode a tile without a band start, then resynchronize on a band start
    $display("checking a header after the enable fell, reserved bits and a band start");
    clear_stream();
    add_word(header(2, 1'b0, 1'b0, 9, 3, 0));
    add_blank_tile(1'b0, 1'b0, 9, 3);
    add_word(header(3, 1'b1, 1'b0, 10, 3, 0) | (64'h1 << 43));
    add_beat(1'b1, 1'b1, 16'h0, 64'h0);
    add_word(header(0, 1'b0, 1'b0, 11, 3, 0));
    add_word(header(2, 1'b1, 1'b1, 1023, 12'hFFF, 0));
    add_blank_tile(1'b1, 1'b1, 1023, 12'hFFF);
    sending = 1'b1;
    wait_stream("headers after resynchronization", 1'b0);
    if (decode_pulses != 2 || header_pulses != 1)
      fail($sformatf("%0d decode and %0d header error pulses, expected 2 and 1", decode_pulses, header_pulses));
    else
      pass();
    read_check(STATUS, 32'hB);
    write_ok(STATUS, 32'h3);
    read_check(STATUS, 32'h8);
    drain();
  endtask

  // Stream the case until the pixel link has taken count beats
  // Fails, and returns reached 0, when no beat comes for too long before the named event.
  task automatic stream_to_beat(int count, string event_name, output bit reached);
    reached = 1'b0;
    stream_case();
    while (beats_taken < count && errors < ERROR_LIMIT) begin
      tick();
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail({"no beat before the ", event_name});
        return;
      end
    end
    reached = 1'b1;
  endtask

  // Drop the enable in the middle of a tile
  task automatic check_disable(string name);
    bit reached;
    int drop_at;
    int idle_after;
    longint start;
    $display("checking cfg_enable dropped in the middle of a tile");
    drop_at = 40 + int'(random32() % 40);
    stall_mode = 1'b0;
    stream_to_beat(drop_at, "drop", reached);
    if (!reached)
      return;
    cfg_enable = 1'b0;
    tile_valid = 1'b0;
    sending = 1'b0;
    start = cycle;
    idle_after = -1;
    for (int i = 0; i < 40; i++) begin
      tick();
      if (idle_after < 0 && status_idle && !pix_valid)
        idle_after = int'(cycle - start);
    end
    $display("  dropped after %0d beats, idle %0d cycles later", beats_taken, idle_after);
    if (idle_after < 0 || idle_after > IDLE_LIMIT)
      fail("lane not idle after cfg_enable fell");
    else
      pass();
    read_check(STATUS, 32'h8);
    drain();

    // Offer the first word while disabled
    stream_case();
    repeat (30) tick();
    if (words_taken != 0)
      fail("word taken while disabled");
    else
      pass();

    // Run the case again from its first word
    $display("enabling the lane and streaming %s again", name);
    cfg_enable = 1'b1;
    wait_stream({name, " after the drop"}, 1'b0);
    check_case_counts({name, " after the drop"});
    check_status({name, " after the drop"});
  endtask

  // Reset the lane in the middle of a tile
  task automatic check_reset(string name, int reset_at, bit bypass);
    bit reached;
    $display("checking a reset after %0d beats%s", reset_at, bypass ? " with test_mode at 1" : "");
    stream_to_beat(reset_at, "reset", reached);
    if (!reached)
      return;
    rst_n = 1'b0;
    test_mode = bypass;
    cfg_enable = 1'b0;
    tile_valid = 1'b0;
    sending = 1'b0;
    repeat (3) tick();
    stream_case();
    repeat (4) tick();
    reset_ending = 1'b1;
    tick();

    // Check the cleared tables from the first cycle after reset
    rst_n = 1'b1;
    reset_ending = 1'b0;
    read_check(QUANT + 10'd5, 32'h0);
    read_check(QUANT + 10'd1, 32'h0);
    read_check(STATUS, 32'h8);
    for (int k = 0; k < 64; k += 7)
      read_check(QUANT + 10'(k), 32'h0);
    for (int length = 0; length < 16; length++) begin
      read_check(DC_CODE + 10'(length), 32'h0);
      read_check(AC_CODE + 10'(length), 32'h0);
    end
    for (int i = 0; i < 96; i += 5)
      read_check(SYMBOL + 10'(i), 32'h0);
    drain();
    if (words_taken != 0)
      fail("word taken in or after reset while disabled");

    // Reload and run the case
    load_tables();
    $display("enabling the lane and streaming %s after the reset", name);
    cfg_enable = 1'b1;
    wait_stream({name, " after the reset"}, 1'b0);
    check_case_counts({name, " after the reset"});
    check_status({name, " after the reset"});
    test_mode = 1'b0;
  endtask

  // Drop the enable for a few cycles at random points, then run the case whole
  task automatic check_short_disables(string name);
    int run_cycles;
    int low_cycles;
    $display("checking short cfg_enable drops at random points of the stream");
    stall_mode = 1'b0;
    for (int trial = 0; trial < 8; trial++) begin
      run_cycles = 20 + int'(random32() % 2400);
      low_cycles = IDLE_LIMIT + 1 + int'(random32() % 12);
      stream_case();
      cfg_enable = 1'b1;
      repeat (run_cycles) tick();
      cfg_enable = 1'b0;
      tile_valid = 1'b0;
      sending = 1'b0;
      repeat (low_cycles) tick();
      $display("  drop %0d: after %0d cycles, %0d words and %0d beats, for %0d cycles", trial, run_cycles,
               words_taken, beats_taken, low_cycles);
    end
    stream_case();
    cfg_enable = 1'b1;
    wait_stream({name, " after short drops"}, 1'b0);
    check_case_counts({name, " after short drops"});
    check_status({name, " after short drops"});
  endtask

  // Zero every table entry
  task automatic clear_tables(int symbols);
    for (int k = 0; k < 64; k++)
      write_ok(QUANT + 10'(k), 32'h0);
    for (int length = 0; length < 16; length++) begin
      write_ok(DC_CODE + 10'(length), 32'h0);
      write_ok(AC_CODE + 10'(length), 32'h0);
    end
    for (int i = 0; i < symbols; i++)
      write_ok(SYMBOL + 10'(i), 32'h0);
    drain();
  endtask

  // Append bits to the payload being built
  function automatic void put_bits(logic [31:0] value, int count);
    for (int i = count - 1; i >= 0; i--) begin
      payload_words[payload_bits / 64][63 - payload_bits % 64] = value[i];
      payload_bits++;
    end
  endfunction

  // Start a new payload
  function automatic void start_payload();
    payload_bits = 0;
    foreach (payload_words[i])
      payload_words[i] = 64'h0;
  endfunction

  // Send the payload as one record
  function automatic void add_payload_words(int column, int extra_words);
    int length;
    length = (payload_bits + 63) / 64 + extra_words;
    add_word(header(column % 4, column == 0, 1'b0, column, 7, length));
    for (int i = 0; i < length; i++)
      add_word(i < (payload_bits + 63) / 64 ? payload_words[i] : {random32(), random32()});
  endfunction

  // Send the payload as one record of a blank tile
  function automatic void add_payload_record(int column, int extra_words, bit error);
    add_payload_words(column, extra_words);
    add_blank_tile(column == 0, 1'b0, column, 7);
    crafted_errors += int'(error);
  endfunction

  // Send the payload as one record of the tile that the bench coded
  function automatic void add_coded_record(int column, bit error);
    add_payload_words(column, 0);
    add_decoded_tile(column % 4, column == 0, 1'b0, column, 7);
    crafted_errors += int'(error);
  endfunction

  // Put magnitude bits and return their value, steering a DC prediction towards zero
  function automatic int put_magnitude(int size, bit steer, int prediction);
    logic [31:0] bits;
    if (size == 0)
      return 0;
    bits = random32() & ((32'h1 << size) - 1);
    if (steer)
      bits[size - 1] = prediction < 0;
    put_bits(bits, size);
    if (bits[size - 1])
      return int'(bits);
    return int'(bits) - ((1 << size) - 1);
  endfunction

  // Code a tile of 16 blocks with long codes and blocks ending at index 63
  function automatic void put_tile(int shift);
    int variant;
    for (int block = 0; block < 16; block++) begin

      // Put the DC symbol
      case ((block + shift) % 4)
        0: begin
          put_bits(32'h8000, 16);
          put_bits(32'b101, 3);
        end
        1: put_bits(32'h7FFF, 16);
        2: put_bits(32'b00, 2);
        default: put_bits(32'b010, 3);
      endcase

      // Put the AC symbols
      variant = (block + block / 4 + shift) % 4;
      case (variant)
        0: put_bits(32'b0, 1);
        1: begin
          repeat (3) put_bits(32'b10, 2);
          put_bits(32'b110, 3);
          put_bits(32'b1, 1);
        end
        2: begin
          put_bits(32'b1110, 4);
          put_bits(32'b1, 1);
          put_bits(32'b10, 2);
          put_bits(32'b110, 3);
          put_bits(32'b0, 1);
          put_bits(32'b10, 2);
        end
        default: begin
          put_bits(32'b10, 2);
          put_bits(32'b0, 1);
        end
      endcase
    end
  endfunction

  // Decode bench-made codes with a zero quantizer, so every tile is blank
  task automatic check_crafted_tables(int symbols);
    $display("checking bench-made tables: 16-bit codes, blocks ending at index 63, index limits, codes below a first code");
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();
    clear_tables(symbols);

    // Write the DC table
    // DC codes: 00 is size 0, 010 the last symbol, 0110 index HUFF_SYMBOLS, and the 16-bit codes 7FFF and
    // 8000 sizes 0 and 3. Every 16-bit code from 7000 lies below the 16-bit limit, so 7FFE reads index 0
    // and 7FFD wraps to index 511.
    write_ok(DC_CODE + 10'd1, {8'd1, 8'd0, 16'h0000});
    write_ok(DC_CODE + 10'd2, {8'd1, 8'(symbols - 1), 16'h0002});
    write_ok(DC_CODE + 10'd3, {8'd1, 8'(symbols), 16'h0006});
    write_ok(DC_CODE + 10'd15, {8'd2, 8'd1, 16'h7FFF});

    // Write the AC table
    // AC codes: 0 EOB, 10 ZRL, 110 run 14 and 1110 run 15, size 1, and 11111 index 256.
    write_ok(AC_CODE + 10'd0, {8'd1, 8'd3, 16'h0000});
    write_ok(AC_CODE + 10'd1, {8'd1, 8'd4, 16'h0002});
    write_ok(AC_CODE + 10'd2, {8'd1, 8'd5, 16'h0006});
    write_ok(AC_CODE + 10'd3, {8'd1, 8'd6, 16'h000E});
    write_ok(AC_CODE + 10'd4, {8'd2, 8'hFF, 16'h001E});

    // Write the symbols
    write_ok(SYMBOL + 10'd2, 32'h03);
    write_ok(SYMBOL + 10'd4, 32'hF0);
    write_ok(SYMBOL + 10'd5, 32'hE1);
    write_ok(SYMBOL + 10'd6, 32'hF1);
    drain();

    // Build records with and without errors
    clear_stream();
    crafted_errors = 0;
    start_payload();
    put_tile(0);
    add_payload_record(0, 0, 1'b0);
    start_payload();
    put_bits(32'b0110, 4);
    add_payload_record(1, 0, 1'b1);
    start_payload();
    put_bits(32'b00, 2);
    put_bits(32'b11111, 5);
    add_payload_record(2, 0, 1'b1);
    start_payload();
    put_bits(32'b00, 2);
    repeat (4) put_bits(32'b10, 2);
    add_payload_record(3, 0, 1'b1);
    start_payload();
    put_tile(1);
    add_payload_record(4, 0, 1'b0);
    start_payload();
    put_tile(2);
    add_payload_record(5, 1, 1'b1);

    // Fill the payload exactly, leave one word unread, and end a code and two magnitudes early
    start_payload();
    repeat (16) put_bits(32'b0100, 4);
    add_payload_record(6, 0, 1'b0);
    start_payload();
    repeat (16) put_bits(32'b0100, 4);
    add_payload_record(7, 1, 1'b1);
    start_payload();
    repeat (15) put_bits(32'b0100, 4);
    put_bits(32'h8000, 16);
    put_bits(32'b1010, 4);
    add_payload_record(8, -1, 1'b1);
    start_payload();
    repeat (12) put_bits(32'b0100, 4);
    put_bits(32'h8000, 16);
    put_bits(32'b1010, 4);
    add_payload_record(9, -1, 1'b1);
    start_payload();
    repeat (14) put_bits(32'b0100, 4);
    put_bits(32'b010, 3);
    put_bits(32'b10, 2);
    put_bits(32'b110, 3);
    put_bits(32'b1, 1);
    add_payload_record(10, -1, 1'b1);

    // Skip twelve words after an early error, more than the link and the aligner hold
    start_payload();
    put_bits(32'b0110, 4);
    add_payload_record(11, 12, 1'b1);
    start_payload();
    put_tile(3);
    add_payload_record(12, 0, 1'b0);

    // Decode a code below the 16-bit first code, then one whose index wraps past the array
    start_payload();
    repeat (16) begin
      put_bits(32'h7FFE, 16);
      put_bits(32'b0, 1);
    end
    add_payload_record(13, 0, 1'b0);
    start_payload();
    put_bits(32'h7FFD, 16);
    add_payload_record(14, 0, 1'b1);

    // Run them with gaps between the words, so that skipped words also wait
    cfg_enable = 1'b1;
    word_gaps = 1'b1;
    sending = 1'b1;
    wait_stream("bench-made tables", 1'b0);
    word_gaps = 1'b0;
    if (decode_pulses != crafted_errors || header_pulses != 0)
      fail($sformatf("%0d decode and %0d header error pulses, expected %0d and 0", decode_pulses, header_pulses,
                     crafted_errors));
    else
      pass();
    write_ok(STATUS, 32'h1);
    read_check(STATUS, 32'h8);
    drain();
  endtask

  // Put a DC difference with one 4-bit code per size
  function automatic void put_race_dc(int block, int value, inout int prediction);
    int size;
    size = $clog2((value < 0 ? -value : value) + 1);
    put_bits(32'(size), 4);
    put_bits(32'(value < 0 ? value + (1 << size) - 1 : value), size);
    prediction += value;
    quantized[block][0] = 16'(prediction);
  endfunction

  // Put a coefficient of size 2 after a run, with one 8-bit code per symbol
  function automatic void put_race_ac(int block, int run, int value, inout int k);
    put_bits(32'(18 + run), 8);
    put_bits(32'(value < 0 ? value + 3 : value), 2);
    k += run;
    quantized[block][k] = 16'(value);
    k++;
  endfunction

  // Draw a coefficient of size 2
  function automatic int race_value();
    return (random32() % 2 == 0 ? 2 : 3) * (random32() % 2 == 0 ? 1 : -1);
  endfunction

  // Race zero runs of a block against the drain of the block before
  // Each pair of blocks uses one run r. The first block places coefficients at
  // zigzag indexes 17 + r and 33 + r and ends, and the second block starts
  // with zero runs from indexes 2 + r and 18 + r, whose last zeros land on
  // those same places while the first block's words may still wait to drain.
  task automatic check_drain_race();
    int prediction;
    int k;
    int run;
    $display("checking zero runs that land on coefficients of a block still draining");
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();

    // Write 4-bit DC codes for sizes 0 to 11, and 8-bit AC codes for EOB, ZRL and runs of size 1 and 2
    for (int i = 0; i < 32; i++) begin
      code_entries[i] = 32'h0;
      if (i == 3)
        code_entries[i] = {8'd12, 8'd0, 16'h0000};
      if (i == 23)
        code_entries[i] = {8'd36, 8'd12, 16'h0000};
      write_ok(i < 16 ? DC_CODE + 10'(i) : AC_CODE + 10'(i - 16), code_entries[i]);
    end
    for (int i = 0; i < 48; i++) begin
      if (i < 12)
        symbol_entries[i] = 8'(i);
      else if (i == 12)
        symbol_entries[i] = 8'h00;
      else if (i == 13)
        symbol_entries[i] = 8'hF0;
      else if (i < 30)
        symbol_entries[i] = {4'(i - 14), 4'd1};
      else if (i < 46)
        symbol_entries[i] = {4'(i - 30), 4'd2};
      else
        symbol_entries[i] = 8'h00;
      write_ok(SYMBOL + 10'(i), {24'h0, symbol_entries[i]});
    end
    for (int i = 0; i < 64; i++) begin
      quant_entries[i] = i == 0 ? 8'd4 : 8'd40;
      write_ok(QUANT + 10'(i), {24'h0, quant_entries[i]});
    end
    drain();

    // Code two tiles, runs 0 to 7 and 8 to 15
    clear_stream();
    crafted_errors = 0;
    for (int tile = 0; tile < 2; tile++) begin
      start_payload();
      prediction = 0;
      clear_coefficients();
      for (int pair = 0; pair < tile_blocks / 2; pair++) begin
        run = 8 * tile + pair;

        // Place the coefficients and end the block
        put_race_dc(2 * pair, int'(random32() % 61) - 30, prediction);
        put_bits(32'd1, 8);
        k = 17;
        put_race_ac(2 * pair, run, race_value(), k);
        put_race_ac(2 * pair, 15, race_value(), k);
        put_bits(32'd0, 8);

        // Run zeros onto the same places
        put_race_dc(2 * pair + 1, int'(random32() % 61) - 30, prediction);
        k = 1;
        put_race_ac(2 * pair + 1, run, race_value(), k);
        put_bits(32'd1, 8);
        put_bits(32'd1, 8);
        put_bits(32'd0, 8);
      end
      add_coded_record(20 + tile, 1'b0);
    end
    cfg_enable = 1'b1;
    sending = 1'b1;
    wait_stream("zero runs against the drain", 1'b0);
    if (decode_pulses != 0 || header_pulses != 0)
      fail($sformatf("%0d decode and %0d header error pulses, expected none", decode_pulses, header_pulses));
    else
      pass();
  endtask

  // Sweep the limit compares of every length
  // Each tile tests one bit position p at many lengths of both tables at once. In a hit tile length L
  // has the limit 2**L - 2**p, and its code is the limit less 1, which first differs from it at bit p.
  // In a miss tile the limit holds 0 at bit p and 1 at bit q below it, and the code is the other way
  // round with the bits between them equal, so it misses at L. Each miss pair (p, q) ends q at the
  // bottom of a compare span whose upper part holds p. The length above takes the missed code and
  // a 0 after it, since its limit's high part is two above twice that of L. Every right decode reads
  // symbol 0, and every other entry is an error.
  task automatic check_limit_sweep(int symbols);
    int tiles [$];
    int p;
    int q;
    int distance;
    int count;
    int index;
    int vectors [$];
    longint high;
    longint limit;
    longint codes [17];
    longint first;
    int column;
    int missed;

    $display("checking the limit compares of every length, one below each limit and above it by two bits");
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();
    clear_tables(symbols);
    for (int i = 1; i < symbols; i++)
      write_ok(SYMBOL + 10'(i), 32'hFF);
    drain();

    // List the tiles as p and q, with q of -1 for a hit tile
    for (int bit_p = 0; bit_p < 16; bit_p++)
      tiles.push_back(16 * bit_p + 15);
    for (int bit_p = 1; bit_p < 14; bit_p++)
      for (int j = 0; j < 4; j++)
        if (bit_p[j])
          tiles.push_back(16 * bit_p + ((bit_p & ~((1 << j) - 1)) - 1));

    clear_stream();
    column = 0;
    missed = 0;
    foreach (tiles[t]) begin
      p = tiles[t] / 16;
      q = tiles[t] % 16 == 15 ? -1 : tiles[t] % 16;

      // Find how far the code that L missed, with a 0 after it, lies below the limit of L + 1
      distance = ((1 << p) + (1 << (q + 1)) + 1) % 512;

      // Write both tables
      cfg_enable = 1'b0;
      repeat (IDLE_LIMIT + 2) tick();
      vectors.delete();
      for (int length = 1; length <= 16; length++) begin
        logic [31:0] entry;
        entry = 32'h0;
        if (q < 0 && length > p) begin
          limit = (longint'(1) << length) - (longint'(1) << p);
          codes[length] = limit - 1;
          entry = {8'd1, 8'd0, 16'(limit - 1)};
          vectors.push_back(length);
        end else if (q >= 0 && length >= p + 2) begin
          high = (longint'(1) << (length - p - 1)) - 2;
          limit = (high << (p + 1)) | ((longint'(1) << p) - 1);
          codes[length] = (high << (p + 1)) | ((longint'(1) << (p + 1)) - 1 - (longint'(1) << q));
          count = distance > 255 ? 255 : distance;
          index = distance - count;
          if (length == p + 2) begin
            count = limit > 255 ? 255 : int'(limit);
            index = ((codes[length] - limit + count) % 512) == 0 ? 1 : 0;
          end
          first = limit - count;
          entry = {8'(count), 8'(index), 16'(first)};
          if (length < 16)
            vectors.push_back(length);
        end
        write_ok(DC_CODE + 10'(length - 1), entry);
        write_ok(AC_CODE + 10'(length - 1), entry);
      end
      drain();
      if (vectors.size() == 0)
        continue;

      // Put a DC and an AC code in every block
      start_payload();
      for (int block = 0; block < 16; block++) begin
        for (int code_table = 0; code_table < 2; code_table++) begin
          int length;
          length = vectors[(block + code_table) % vectors.size()];
          put_bits(32'(codes[length]), length);
          if (q >= 0)
            put_bits(32'h0, 1);
        end
      end
      missed += int'(q >= 0);
      add_payload_record(column, 0, 1'b0);
      cfg_enable = 1'b1;
      sending = 1'b1;
      wait_stream($sformatf("limit sweep p %0d q %0d", p, q), 1'b0);
      if (decode_pulses != 0 || header_pulses != 0)
        fail($sformatf("limit sweep p %0d q %0d: %0d decode and %0d header error pulses, expected none", p, q,
                       decode_pulses, header_pulses));
      else
        pass();
      clear_stream();
      column++;
    end
    $display("  %0d hit tiles and %0d miss tiles decoded", column - missed, missed);
  endtask

  // Find the shortest length whose limit lies above the top bits of a code
  function automatic int match_length(bit ac, logic [15:0] code, int length, output int index);
    logic [31:0] entry;
    logic [15:0] prefix;
    logic [15:0] first_code;
    for (int size = 1; size <= length; size++) begin
      entry = code_entries[(ac ? 16 : 0) + size - 1];
      prefix = code >> (length - size);
      first_code = entry[15:0] & 16'((32'h1 << size) - 1);
      if (int'(prefix) < int'(first_code) + int'(entry[31:24])) begin
        index = (int'(entry[23:16]) + int'(prefix) - int'(first_code)) & 511;
        return size;
      end
    end
    return 0;
  endfunction

  // Say whether a symbol is legal at coefficient index k, 0 being the DC
  function automatic bit symbol_legal(int k, logic [7:0] symbol);
    if (k == 0)
      return symbol <= 8'd11;
    if (symbol == 8'h00)
      return 1'b1;
    if (symbol == 8'hF0)
      return k <= 48;
    return symbol[3:0] != 0 && symbol[3:0] <= 11 && k + int'(symbol[7:4]) <= 63;
  endfunction

  // Put one random code of a table, legal at k or not
  function automatic bit put_symbol(bit ac, int k, bit legal, int symbols, output logic [7:0] symbol);
    logic [15:0] codes [$];
    int lengths [$];
    logic [7:0] found [$];
    int edges [$];
    int index;
    int pick;
    logic [31:0] entry;
    logic [15:0] code;
    logic [15:0] window;
    int length;
    for (int size = 1; size <= 16; size++) begin
      entry = code_entries[(ac ? 16 : 0) + size - 1];

      // Take the codes of this length, and the few below its first code that its limit also takes
      for (int offset = -3; offset < int'(entry[31:24]); offset++) begin
        if (int'(entry[15:0] & 16'((32'h1 << size) - 1)) + offset < 0)
          continue;
        code = (entry[15:0] & 16'((32'h1 << size) - 1)) + 16'(offset);
        if (code < 16'(32'h1 << size) && match_length(ac, code, size, index) == size) begin
          if (legal ? index < symbols && symbol_legal(k, symbol_entries[index])
                    : index >= symbols || !symbol_legal(k, symbol_entries[index % 256])) begin
            if (offset < 2 || offset >= int'(entry[31:24]) - 2)
              edges.push_back(codes.size());
            codes.push_back(code);
            lengths.push_back(size);
            found.push_back(symbol_entries[index % 256]);
          end
        end
      end

      // Add longer codes whose prefix lies just outside this length's range
      if (entry[31:24] != 0) begin
        code = (entry[15:0] & 16'((32'h1 << size) - 1)) + 16'(outside_offset(entry, size));
        window = (code << (16 - size)) | (16'(random32()) & 16'((32'h1 << (16 - size)) - 1));
        length = match_length(ac, window, 16, index);
        if (code < 16'(32'h1 << size) && length > size && legal && index < symbols
            && symbol_legal(k, symbol_entries[index])) begin
          edges.push_back(codes.size());
          codes.push_back(window >> (16 - length));
          lengths.push_back(length);
          found.push_back(symbol_entries[index]);
        end
      end
    end
    if (codes.size() == 0)
      return 1'b0;

    // Favour the codes at and just outside the ends of each range
    if (edges.size() > 0 && chance(60))
      pick = edges[random32() % edges.size()];
    else
      pick = int'(random32() % codes.size());
    put_bits(32'(codes[pick]), lengths[pick]);
    if (lengths[pick] >= 12)
      long_codes++;
    symbol = found[pick];
    return 1'b1;
  endfunction

  // Write random sparse tables whose codes need not be canonical
  task automatic write_random_tables(int symbols, bit long_only, int pattern);
    logic [31:0] entry;
    logic [15:0] mask;
    logic [15:0] limit;
    int trailing;
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();
    for (int i = 0; i < 32; i++) begin
      entry = 32'h0;
      if (!(long_only && i % 16 < 8) && chance(i % 16 < 3 ? 15 : (i % 16 < 8 ? 40 : 70))) begin
        entry[23:16] = 8'(random32() % (symbols - 3));
        entry[31:24] = i % 16 < 3 ? 8'd1 : 8'(1 + random32() % 4);

        // Give long codes wide ranges in the long sets
        if (long_only && chance(50)) begin
          entry[23:16] = 8'(random32() % 16);
          entry[31:24] = 8'(8 + random32() % 120);
        end
        if (chance(5))
          entry[23:16] = 8'(symbols - 1 + random32() % 2);

        // End the limit in a run of ones or zeros, whose length steps from set to set, so that
        // the codes next to each limit differ from it in every bit position in turn
        mask = 16'((32'h1 << (i % 16 + 1)) - 1);
        limit = 16'(random32()) & mask;
        trailing = (7 * pattern + i) % (i % 16 + 1);
        if ((pattern + i) % 3 == 0) begin
          limit = limit | 16'((32'h1 << trailing) - 1);
          limit[trailing] = 1'b0;
        end else if ((pattern + i) % 3 == 1) begin
          limit = limit & ~16'((32'h1 << trailing) - 1);
          limit[trailing] = 1'b1;
        end
        entry[15:0] = 16'(random32()) & ~mask;
        if (limit >= 16'(entry[31:24]))
          entry[15:0] = entry[15:0] | (limit - 16'(entry[31:24]));
      end
      code_entries[i] = entry;
      write_ok(i < 16 ? DC_CODE + 10'(i) : AC_CODE + 10'(i - 16), entry);
    end
    for (int i = 0; i < symbols; i++) begin
      case (random32() % 8)
        0, 1, 2: symbol_entries[i] = 8'(random32() % 12);
        3: symbol_entries[i] = random32() % 2 == 0 ? 8'h00 : 8'hF0;
        4: symbol_entries[i] = 8'(random32());
        default: symbol_entries[i] = {4'(random32()), 4'(1 + random32() % 11)};
      endcase
      write_ok(SYMBOL + 10'(i), {24'h0, symbol_entries[i]});
    end

    // Write small quantizers, with some coefficients dropped
    for (int k = 0; k < 64; k++) begin
      quant_entries[k] = k == 0 ? 8'(1 + random32() % 2) : 8'(random32() % 4);
      write_ok(QUANT + 10'(k), {24'h0, quant_entries[k]});
    end
    drain();
  endtask

  // Code a tile from the random tables, with one error at a block if asked
  function automatic bit put_random_tile(int symbols, int error_block);
    logic [7:0] symbol;
    int prediction;
    logic [15:0] window;
    int error_step;
    int k;
    int index;
    int steps;
    int attempts;
    error_step = int'(random32() % 3);
    prediction = 0;
    clear_coefficients();
    for (int block = 0; block < 16; block++) begin
      k = 0;
      steps = 0;
      while (k < 64) begin
        if (payload_bits > 3800)
          return 1'b0;

        // Put an illegal symbol, or else bits that no length matches
        if (block == error_block && steps == error_step) begin
          if (chance(50) && put_symbol(k > 0, k, 1'b0, symbols, symbol))
            return 1'b1;
          for (attempts = 0; attempts < 200; attempts++) begin
            window = attempts < 100 ? boundary_window(k > 0) : 16'(random32());
            if (match_length(k > 0, window, 16, index) == 0) begin
              put_bits(32'(window), 16);
              return 1'b1;
            end
          end
          return 1'b0;
        end

        // End the block early now and then
        if (k > 0 && block != error_block && (steps >= 6 || chance(25)) && put_zero_end(symbols))
          break;

        // Put a legal symbol and its magnitude
        if (!put_symbol(k > 0, k, 1'b1, symbols, symbol))
          return 1'b0;
        steps++;
        if (k == 0) begin
          prediction = int'(16'(prediction + put_magnitude(int'(symbol), 1'b1, prediction)));
          if (prediction >= 32768)
            prediction -= 65536;
          quantized[block][0] = 16'(prediction);
          k = 1;
        end else if (symbol == 8'h00) begin
          k = 64;
        end else if (symbol == 8'hF0) begin
          k += 16;
        end else begin
          k += int'(symbol[7:4]);
          quantized[block][k] = 16'(put_magnitude(int'(symbol[3:0]), 1'b0, 0));
          k++;
        end
      end
    end
    return error_block >= 16;
  endfunction

  // Draw a window whose prefix lies just outside one length's range
  function automatic logic [15:0] boundary_window(bit ac);
    logic [31:0] entry;
    logic [15:0] code;
    int size;
    size = 1 + int'(random32() % 16);
    entry = code_entries[(ac ? 16 : 0) + size - 1];
    code = (entry[15:0] & 16'((32'h1 << size) - 1)) + 16'(outside_offset(entry, size));
    return (code << (16 - size)) | (16'(random32()) & 16'((32'h1 << (16 - size)) - 1));
  endfunction

  // Draw an offset from the first code to a code just below the range, or above its limit by up to a power of two
  function automatic int outside_offset(logic [31:0] entry, int size);
    if (random32() % 2 == 0)
      return -1 - int'(random32() % 3);
    if (random32() % 2 == 0)
      return int'(entry[31:24]) + int'(random32() % 3);
    return int'(entry[31:24]) + int'(random32() % (32'h1 << (random32() % size)));
  endfunction

  // Put an end of block if the table has one
  function automatic bit put_zero_end(int symbols);
    logic [7:0] symbol;
    int index;
    for (int size = 1; size <= 16; size++) begin
      for (int offset = 0; offset < int'(code_entries[16 + size - 1][31:24]); offset++) begin
        logic [15:0] code;
        code = (code_entries[16 + size - 1][15:0] & 16'((32'h1 << size) - 1)) + 16'(offset);
        if (code < 16'(32'h1 << size) && match_length(1'b1, code, size, index) == size && index < symbols
            && symbol_entries[index] == 8'h00) begin
          put_bits(32'(code), size);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Decode random tables and codes with a zero quantizer
  task automatic run_tables();
    int symbols;
    int sets;
    int tries;
    int column;
    bit made;
    stall_mode = 1'b0;
    clear_stream();
    $display("resetting the lane");
    reset_lane(10);
    fetch(PARAM);
    drain();
    symbols = int'(fetched[7:0]);
    check_crafted_tables(symbols);
    check_drain_race();
    check_limit_sweep(symbols);

    // Try table sets until enough of them can code a tile
    $display("checking random sparse tables and quantizers, each with a clean tile and a tile with one error,");
    $display("every other set with codes of 9 to 16 bits only, some with wide ranges");
    sets = 0;
    tries = 0;
    column = 0;
    while (sets < 16 && tries < 100) begin
      tries++;
      write_random_tables(symbols, sets % 2 == 1, sets);
      clear_stream();
      crafted_errors = 0;
      start_payload();
      made = put_random_tile(symbols, 16);
      if (!made)
        continue;
      add_coded_record(column, 1'b0);
      start_payload();
      made = put_random_tile(symbols, int'(random32() % 16));
      if (!made)
        continue;
      add_coded_record(column + 1, 1'b1);
      column += 2;
      sets++;

      // Run the two tiles, every other set with gaps between the words
      cfg_enable = 1'b1;
      word_gaps = sets % 2 == 0;
      sending = 1'b1;
      wait_stream($sformatf("random tables %0d", sets), 1'b0);
      word_gaps = 1'b0;
      if (decode_pulses != crafted_errors || header_pulses != 0)
        fail($sformatf("random tables %0d: %0d decode and %0d header error pulses, expected %0d and 0", sets,
                       decode_pulses, header_pulses, crafted_errors));
      else
        pass();
    end
    $display("  %0d of %0d table sets coded both tiles, with %0d codes of 12 bits or more", sets, tries, long_codes);
    if (sets < 16)
      fail("too few random table sets could code a tile");
    write_ok(STATUS, 32'h1);
    read_check(STATUS, 32'h8);
    drain();
  endtask

  // Hold rst_n low for a number of rising edges and raise it just after the last
  // The driver sends nothing in the last reset cycle, so a queued request goes out in the first cycle after.
  task automatic reset_after_edge(int edges, bit enable = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_enable = enable;
    repeat (edges - 1) @(posedge clk);
    reset_ending = 1'b1;
    @(posedge clk);
    #(period_ns / 20.0);
    rst_n = 1'b1;
    reset_ending = 1'b0;
  endtask

  // Send a request in the first cycle after rst_n rises
  task automatic run_first_request();
    logic [31:0] first_value;
    stall_mode = 1'b0;
    clear_stream();
    $display("checking a request in the first cycle after rst_n rises");
    for (int edges = 3; edges <= 6; edges++) begin
      $display("  rst_n low for %0d cycles, then a read of PARAM", edges);
      cfg_result = 32'h0;
      fetch(PARAM);
      reset_after_edge(edges);
      drain();
      first_value = fetched;
      fetch(PARAM);
      drain();
      $display("  PARAM read %08h in the first cycle after reset and %08h after it", first_value, fetched);
      if (first_value !== fetched || fetched[31:8] != 0 || fetched[7:0] < 96 || fetched[7:0] > 176)
        fail($sformatf("PARAM read %08h in the first cycle after reset, expected HUFF_SYMBOLS (%08h)", first_value, fetched));
      else
        pass();
    end

    // Write a table entry in the first cycle, then read STATUS in the first cycle
    $display("  rst_n low for 4 cycles, then a write of QUANT[9]");
    write_ok(QUANT + 10'd9, 32'h5A);
    reset_after_edge(4);
    drain();
    read_check(QUANT + 10'd9, 32'h5A);
    drain();
    $display("  rst_n low for 5 cycles, then a read of STATUS");
    read_check(STATUS, 32'h8);
    reset_after_edge(5);
    drain();

    // Write a table entry in the first cycle with cfg_enable at 1 from reset
    for (int edges = 3; edges <= 6; edges++) begin
      logic [9:0] address;
      address = edges % 2 == 1 ? SYMBOL + 10'(edges) : QUANT + 10'(edges);
      $display("  rst_n low for %0d cycles with cfg_enable at 1, then a write of %03h", edges, address);
      write_refused(address, 32'hA5);
      reset_after_edge(edges, 1'b1);
      drain();
      read_check(address, 32'h0);
      drain();
    end
  endtask

  // Mark the first word of each item and start the idle check
  task automatic watch_items(int starts[$]);
    foreach (item_start[i])
      item_start[i] = 1'b0;
    foreach (starts[i])
      item_start[starts[i]] = 1'b1;
    items_open = 0;
    idle_cycles = 0;
    idle_runs = 0;
    idle_watch = 1'b1;
  endtask

  // Stop the idle check and report it
  task automatic end_watch(string what);
    end_idle_run();
    idle_watch = 1'b0;
    if (items_open != 0)
      fail($sformatf("%s: %0d items still in flight", what, items_open));
    else if (idle_runs == 0)
      pass();
    $display("  %s: status_idle was 1 with items in flight in %0d runs of cycles", what, idle_runs);
  endtask

  // Give the word count of the record that starts at a case word
  function automatic int record_words(int first);
    return 1 + int'(case_words[first + 1][11:0]);
  endfunction

  // Add the case's words and beats of one record
  function automatic void add_case_record(int first_word, int first_beat);
    for (int i = 0; i < record_words(first_word); i++)
      add_word(case_words[first_word + i + 1]);
    for (int i = 0; i < 128; i++)
      expected_beats[expected_count + i] = case_beats[first_beat + i + 1];
    expected_count += 128;
  endfunction

  // Load a case and enable the lane on its tables from reset
  task automatic enable_on_case(string name, output bit loaded);
    load_case(name, loaded);
    if (!loaded)
      return;
    stall_mode = 1'b0;
    clear_stream();
    $display("resetting the lane");
    reset_lane(10);
    load_tables();
    cfg_enable = 1'b1;
    repeat (IDLE_LIMIT) tick();
  endtask

  // Check status_idle across the hand-over of a decoded tile to the back end
  task automatic run_idle_handover(string name);
    bit loaded;
    int starts[$];
    enable_on_case(name, loaded);
    if (!loaded)
      return;

    // Send one band-start tile
    $display("checking status_idle from the header to the last beat of one tile");
    clear_stream();
    add_case_record(0, 0);
    starts.push_back(0);
    watch_items(starts);
    sending = 1'b1;
    wait_stream("one tile", 1'b0);
    end_watch("one tile");

    // Send the whole band, whose later headers arrive while earlier tiles are in flight
    $display("checking status_idle from the first header to the last beat of %s", name);
    stream_case();
    starts.delete();
    for (int word = 0; word < case_word_count; word += record_words(word))
      starts.push_back(word);
    watch_items(starts);
    wait_stream(name, 1'b0);
    end_watch(name);
    check_case_counts(name);
  endtask

  // Check status_idle while a tile, an abandon beat and two tiles wait for pix_ready
  task automatic run_idle_backlog(string name);
    bit loaded;
    int starts[$];
    int second;
    logic [63:0] bad_word;
    enable_on_case(name, loaded);
    if (!loaded)
      return;

    // Build a band start, a word with a wrong marker, a band start and the band's next tile
    $display("checking status_idle with pix_ready 1 only in the last %0d of every %0d cycles", READY_OPEN, READY_PERIOD);
    clear_stream();
    add_case_record(0, 0);
    starts.push_back(0);
    bad_word = case_words[1] ^ (64'h1 << 56);
    starts.push_back(source_count);
    add_word(bad_word);
    add_beat(1'b1, 1'b1, 16'h0, 64'h0);
    starts.push_back(source_count);
    add_case_record(0, 0);
    second = record_words(0);
    starts.push_back(source_count);
    add_case_record(second, 128);
    $display("  %0d words and %0d beats, the abandon beat second", source_count, expected_count);
    watch_items(starts);
    ready_origin = cycle;
    ready_window = 1'b1;
    sending = 1'b1;
    wait_stream("tile, abandon beat and two tiles", 1'b0);
    ready_window = 1'b0;
    end_watch("tile, abandon beat and two tiles");
    if (decode_pulses != 0 || header_pulses != 1)
      fail($sformatf("%0d decode and %0d header error pulses, expected 0 and 1", decode_pulses, header_pulses));
    else
      pass();
  endtask

  // Reset the lane in the middle of a tile with cfg_enable held at 1
  // With cfg_enable held, nothing but the reset drops the tiles and blocks in flight, so any left
  // behind would show on the pixel link before or after the next tile. The cleared tables decode
  // that tile as a blank tile with one decode error.
  task automatic run_enabled_reset(string name);
    bit loaded;
    bit reached;
    int reset_at;
    int column;
    enable_on_case(name, loaded);
    if (!loaded)
      return;
    for (int trial = 0; trial < 2; trial++) begin
      reset_at = 128 * trial + 20 + int'(random32() % 80);
      column = 40 + trial;

      // Stream the case up to the reset
      $display("checking a reset after %0d beats with cfg_enable held at 1", reset_at);
      stream_to_beat(reset_at, "reset", reached);
      if (!reached)
        return;
      clear_stream();

      // Offer the next record from the first cycle after the reset in the second trial
      if (trial == 1) begin
        add_word(header(trial + 1, 1'b1, 1'b0, column, 6, 0));
        add_blank_tile(1'b1, 1'b0, column, 6);
        sending = 1'b1;
      end
      reset_after_edge(4, 1'b1);

      // Check that the lane stays quiet with no record sent
      if (trial == 0) begin
        repeat (TAIL_CYCLES) tick();
        if (beats_taken != 0)
          fail($sformatf("%0d pixel beats within %0d cycles of the reset with no record sent", beats_taken,
                         TAIL_CYCLES));
        else if (!status_idle)
          fail("status_idle is 0 after the reset with no record sent");
        else
          pass();
        read_check(STATUS, 32'h8);
        read_check(QUANT + 10'd5, 32'h0);
        read_check(DC_CODE, 32'h0);
        drain();
        add_word(header(trial + 1, 1'b1, 1'b0, column, 6, 0));
        add_blank_tile(1'b1, 1'b0, column, 6);
        sending = 1'b1;
      end

      // Decode the tile on the cleared tables
      wait_stream("blank tile after the reset", 1'b0);
      if (decode_pulses != 1 || header_pulses != 0)
        fail($sformatf("%0d decode and %0d header error pulses after the reset, expected 1 and 0", decode_pulses,
                       header_pulses));
      else
        pass();
      read_check(STATUS, 32'h9);
      write_ok(STATUS, 32'h1);
      read_check(STATUS, 32'h8);
      drain();

      // Load the case's tables again
      cfg_enable = 1'b0;
      repeat (IDLE_LIMIT + 2) tick();
      load_tables();
      cfg_enable = 1'b1;
      repeat (IDLE_LIMIT) tick();
    end
  endtask

  // Run the register test
  task automatic run_config(string name);
    int symbols;
    bit loaded;
    load_case(name, loaded);
    if (!loaded)
      return;
    stall_mode = 1'b0;
    clear_stream();
    $display("resetting the lane");
    reset_lane(10);
    check_registers(symbols);
    check_status_clear();

    // Clear the tables and load the case's while disabled
    $display("disabling the lane, clearing the tables and loading %s", name);
    cfg_enable = 1'b0;
    repeat (IDLE_LIMIT + 2) tick();
    clear_tables(symbols);
    load_tables();
    cfg_enable = 1'b1;
    check_disable(name);
    check_short_disables(name);
    check_reset(name, 1 + int'(random32() % 4), 1'b0);
    check_reset(name, 60 + int'(random32() % 40), 1'b0);
    check_reset(name, 20 + int'(random32() % 40), 1'b1);
  endtask

  // Run one named test
  task automatic run_test(string name);
    string case_name;
    bit stalls;
    bit timing;
    case_name = "";
    stalls = 1'b0;
    timing = 1'b0;
    case (name)
      "rot0", "rot90", "rot180", "rot270", "zeroruns", "errors", "dense", "alternate": begin
        case_name = {"lane_", name};
        timing = name == "dense" || name == "alternate";
      end
      "stalls", "workload": begin
        case_name = "lane_workload";
        stalls = name == "stalls";
        timing = name == "workload";
      end
      "config":
        case_name = "lane_rot90";
      "idle_handover", "idle_backlog", "enabled_reset":
        case_name = "lane_rot0";
      "tables", "first_request":
        case_name = name;
      default:
        fail({"unknown test ", name});
    endcase
    if (name == "config")
      run_config(case_name);
    else if (name == "tables")
      run_tables();
    else if (name == "first_request")
      run_first_request();
    else if (name == "idle_handover")
      run_idle_handover(case_name);
    else if (name == "idle_backlog")
      run_idle_backlog(case_name);
    else if (name == "enabled_reset")
      run_enabled_reset(case_name);
    else if (case_name != "")
      run_case(case_name, stalls, timing);

    // Follow the errors with tables that are not canonical
    if (name == "errors")
      run_case("lane_noncanonical", 1'b0, 1'b0);
  endtask

  // Choose the runs
  // +test takes one name or several separated by commas, which run in turn, each from its own reset.
  initial begin
    int hash;
    string names [$];
    int from;
    // Set the transform sizes at run time, so that Verilator keeps their loops rolled
    points = 8;
    tile_blocks = 16;

    if (!$value$plusargs("test=%s", test))
      test = "rot0";
    from = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end

    // Seed from the first name, so that a test keeps its stimulus when others follow it
    hash = 17;
    for (int i = 0; i < names[0].len(); i++)
      hash = hash * 31 + names[0][i];
    seed = hash & 32'h7FFF_FFFF;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h1;
    $display("lane bench: test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);

    foreach (names[i]) begin
      if (names.size() > 1)
        $display("running test %s", names[i]);
      run_test(names[i]);
    end
    finish_bench();
  end

endmodule
