// DMA stream model

`timescale 1ns/1ps

module top_dma (
    input  logic         clk,
    input  logic         rst_n,
    output logic         s_axis_tvalid,
    input  logic         s_axis_tready,
    output logic [127:0] s_axis_tdata,
    output logic [15:0]  s_axis_tkeep,
    output logic         s_axis_tlast,
    output logic [1:0]   s_axis_tdest,
    input  logic [3:0]   dma_credit
);

    localparam int MAX_BEATS = 32768;
    localparam int MAX_CHUNKS = 16384;
    localparam int MAX_TILES = 1024;
    localparam int MAX_PENDING = 8;
    localparam logic [15:0] MARKER = 16'hA5E1;

    // Case data
    logic [147:0] beats [0:MAX_BEATS];
    int beat_count = 0;
    int chunk_first [0:3][0:MAX_CHUNKS-1];
    int chunk_size [0:3][0:MAX_CHUNKS-1];
    int chunk_total [0:3] = '{0, 0, 0, 0};
    int tile_length [0:3][0:MAX_TILES-1];
    logic [15:0] tile_tag [0:3][0:MAX_TILES-1];
    int tile_total [0:3] = '{0, 0, 0, 0};
    int load_errors = 0;

    // Run controls, set by the testbench
    bit running = 0;
    bit probe = 0;
    bit [3:0] enabled = 4'b0000;
    int round_trip = 12;
    int gap_percent = 0;
    logic [31:0] random_state = 32'h1234_5678;

    // Counts and times of this run
    longint cycle = 0;
    int chunks_started [0:3] = '{0, 0, 0, 0};
    int chunks_sent [0:3] = '{0, 0, 0, 0};
    int credits_returned [0:3] = '{0, 0, 0, 0};
    int beats_sent = 0;
    int errors = 0;
    longint present_cycle [0:3][0:MAX_CHUNKS-1];
    longint last_beat_cycle [0:3][0:MAX_CHUNKS-1];
    longint credit_latency_min = 0;
    longint credit_latency_max = 0;

    // Beats sent outside the credits, while the case is not running
    logic [147:0] extra_beats [0:7];
    int extra_count = 0;
    int extra_next = 0;

    // Sender state
    int available [0:3] = '{2, 2, 2, 2};
    longint pending_time [0:3][0:MAX_PENDING-1];
    int pending_count [0:3] = '{0, 0, 0, 0};
    bit busy = 0;
    bit gap_now = 0;
    int current_separation = 0;
    int current_chunk = 0;
    int current_beat = 0;
    int next_separation = 0;

    function automatic logic [31:0] next_random();
        logic [31:0] value;
        value = random_state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state = value;
        return value;
    endfunction

    function automatic bit roll(int percent);
        if (percent <= 0)
            return 0;
        return (next_random() % 100) < percent;
    endfunction

    function automatic bit is_header(logic [63:0] word);
        return word[63:48] == MARKER && word[43:42] == 2'b00 && word[19:12] == 8'h00;
    endfunction

    // Read the case and cut it into chunks per separation
    function automatic void load(string path);
        int separation;
        int open [0:3];
        int remaining [0:3];
        logic [63:0] word;
        for (int i = 0; i <= MAX_BEATS; i++)
            beats[i] = '0;
        $readmemh(path, beats);
        beat_count = int'(beats[0][31:0]);
        load_errors = 0;
        if (beat_count <= 0 || beat_count > MAX_BEATS) begin
            $display("DMA: %s holds no usable beat count (%0d)", path, beat_count);
            load_errors++;
            beat_count = 0;
        end
        for (int k = 0; k < 4; k++) begin
            chunk_total[k] = 0;
            tile_total[k] = 0;
            open[k] = 0;
            remaining[k] = 0;
        end
        for (int i = 1; i <= beat_count; i++) begin
            separation = int'(beats[i][146:145]);

            // Open a chunk or extend the open one
            if (open[separation] == 0) begin
                chunk_first[separation][chunk_total[separation]] = i;
                chunk_size[separation][chunk_total[separation]] = 0;
                open[separation] = 1;
            end
            chunk_size[separation][chunk_total[separation]]++;

            // Find tile headers among the valid words
            for (int w = 0; w < 2; w++) begin
                if (beats[i][128 + 8 * w]) begin
                    word = beats[i][64 * w +: 64];
                    if (remaining[separation] > 0) begin
                        remaining[separation]--;
                    end else if (is_header(word) && tile_total[separation] < MAX_TILES) begin
                        tile_length[separation][tile_total[separation]] = int'(word[11:0]);
                        tile_tag[separation][tile_total[separation]] = {word[23:20], word[44], word[45], word[41:32]};
                        tile_total[separation]++;
                        remaining[separation] = int'(word[11:0]);
                    end
                end
            end

            // Close the chunk at its last beat
            if (beats[i][144]) begin
                if (chunk_size[separation][chunk_total[separation]] > 2) begin
                    $display("DMA: chunk %0d of separation %0d has %0d beats", chunk_total[separation], separation,
                             chunk_size[separation][chunk_total[separation]]);
                    load_errors++;
                end
                chunk_total[separation]++;
                open[separation] = 0;
            end
        end
        for (int k = 0; k < 4; k++) begin
            if (open[k] != 0) begin
                $display("DMA: separation %0d ends inside a chunk", k);
                load_errors++;
            end
        end
    endfunction

    // Queue a beat to send outside the credits
    function automatic void send_extra(logic [1:0] separation, logic last, logic [15:0] keep);
        if (extra_count < 8) begin
            extra_beats[extra_count] = {1'b0, separation, last, keep, 128'h0};
            extra_count++;
        end
    endfunction

    function automatic bit extra_done();
        return extra_next == extra_count && !s_axis_tvalid;
    endfunction

    // Return true when every enabled separation has sent its chunks and got its credits back
    function automatic bit done();
        for (int k = 0; k < 4; k++) begin
            if (enabled[k] && (chunks_sent[k] != chunk_total[k] || credits_returned[k] != chunks_sent[k]))
                return 0;
        end
        return 1;
    endfunction

    function automatic int chunks_total_enabled();
        int total;
        total = 0;
        for (int k = 0; k < 4; k++) begin
            if (enabled[k])
                total += chunk_total[k];
        end
        return total;
    endfunction

    function automatic int chunks_sent_enabled();
        int total;
        total = 0;
        for (int k = 0; k < 4; k++)
            total += chunks_sent[k];
        return total;
    endfunction

    function automatic void report_error(string message);
        errors++;
        if (errors <= 20)
            $display("MISMATCH at cycle %0d: %s", cycle, message);
    endfunction

    // Pick the next separation that holds a credit and has a chunk left
    function automatic bit start_chunk();
        int k;
        if (roll(gap_percent))
            return 0;
        for (int step = 0; step < 4; step++) begin
            k = (next_separation + step) % 4;
            if (enabled[k] && available[k] > 0 && chunks_started[k] < chunk_total[k]) begin
                available[k]--;
                current_separation = k;
                current_chunk = chunks_started[k];
                current_beat = 0;
                chunks_started[k]++;
                present_cycle[k][current_chunk] = cycle + 1;
                next_separation = (k + 1) % 4;
                return 1;
            end
        end
        return 0;
    endfunction

    // Clear the run counts
    task automatic clear_run();
        for (int k = 0; k < 4; k++) begin
            chunks_started[k] = 0;
            chunks_sent[k] = 0;
            credits_returned[k] = 0;
            available[k] = 2;
            pending_count[k] = 0;
        end
        beats_sent = 0;
        extra_count = 0;
        extra_next = 0;
        busy = 0;
        gap_now = 0;
        next_separation = 0;
        current_separation = 0;
        current_chunk = 0;
        current_beat = 0;
        credit_latency_min = 0;
        credit_latency_max = 0;
    endtask

    // Sender and credit counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running = 0;
            clear_run();

            // Offer a stray beat during reset when probing, which no port may take
            s_axis_tvalid <= probe;
            s_axis_tdata <= {4{32'hDEAD_BEEF}};
            s_axis_tkeep <= 16'hFFFF;
            s_axis_tlast <= 1'b1;
            s_axis_tdest <= 2'd0;
        end else begin
            cycle++;

            // Count credits and schedule their reuse
            for (int k = 0; k < 4; k++) begin
                if (dma_credit[k] === 1'b1) begin
                    if (credits_returned[k] >= chunks_sent[k]) begin
                        report_error($sformatf("dma_credit[%0d] pulsed with no chunk of that separation outstanding (%0d sent, %0d returned)",
                                               k, chunks_sent[k], credits_returned[k]));
                    end else if (pending_count[k] >= MAX_PENDING) begin
                        report_error($sformatf("dma_credit[%0d] returned more credits than the DMA can hold", k));
                    end else begin
                        longint latency;
                        longint reuse;
                        latency = cycle - last_beat_cycle[k][credits_returned[k]];
                        if (credit_latency_min == 0 || latency < credit_latency_min)
                            credit_latency_min = latency;
                        if (latency > credit_latency_max)
                            credit_latency_max = latency;
                        reuse = present_cycle[k][credits_returned[k]] + round_trip - 1;
                        if (reuse < cycle)
                            reuse = cycle;
                        pending_time[k][pending_count[k]] = reuse;
                        pending_count[k]++;
                        credits_returned[k]++;
                        if (available[k] + pending_count[k] > 2)
                            report_error($sformatf("separation %0d holds more than two credits", k));
                    end
                end
            end
            for (int k = 0; k < 4; k++) begin
                while (pending_count[k] > 0 && pending_time[k][0] <= cycle) begin
                    available[k]++;
                    for (int p = 1; p < MAX_PENDING; p++)
                        pending_time[k][p - 1] = pending_time[k][p];
                    pending_count[k]--;
                end
            end

            // Hold a beat that the top refuses
            if (running && s_axis_tvalid && !s_axis_tready) begin
                report_error($sformatf("stream stalled while the DMA held a credit (separation %0d)", current_separation));
            end else begin

                // Count a beat taken
                if (busy && s_axis_tvalid && s_axis_tready) begin
                    beats_sent++;
                    current_beat++;
                    if (current_beat == chunk_size[current_separation][current_chunk]) begin
                        last_beat_cycle[current_separation][current_chunk] = cycle;
                        chunks_sent[current_separation]++;
                        busy = 0;
                    end
                end

                // Count an extra beat taken, and its chunk at its last beat
                if (!busy && s_axis_tvalid && s_axis_tready && extra_next < extra_count) begin
                    if (extra_beats[extra_next][144]) begin
                        last_beat_cycle[extra_beats[extra_next][146:145]][chunks_sent[extra_beats[extra_next][146:145]]] = cycle;
                        chunks_sent[extra_beats[extra_next][146:145]]++;
                        if (available[extra_beats[extra_next][146:145]] > 0)
                            available[extra_beats[extra_next][146:145]]--;
                    end
                    extra_next++;
                end

                // Choose what to offer next
                gap_now = 0;
                if (running && !busy)
                    busy = start_chunk();
                else if (running && busy)
                    gap_now = roll(gap_percent);
                if (running && busy && !gap_now) begin
                    s_axis_tvalid <= 1'b1;
                    s_axis_tdata <= beats[chunk_first[current_separation][current_chunk] + current_beat][127:0];
                    s_axis_tkeep <= beats[chunk_first[current_separation][current_chunk] + current_beat][143:128];
                    s_axis_tlast <= beats[chunk_first[current_separation][current_chunk] + current_beat][144];
                    s_axis_tdest <= beats[chunk_first[current_separation][current_chunk] + current_beat][146:145];
                end else if (!running && !busy && extra_next < extra_count) begin
                    s_axis_tvalid <= 1'b1;
                    s_axis_tdata <= extra_beats[extra_next][127:0];
                    s_axis_tkeep <= extra_beats[extra_next][143:128];
                    s_axis_tlast <= extra_beats[extra_next][144];
                    s_axis_tdest <= extra_beats[extra_next][146:145];
                end else begin
                    s_axis_tvalid <= 1'b0;
                    s_axis_tdata <= '0;
                    s_axis_tkeep <= '0;
                    s_axis_tlast <= 1'b0;
                    s_axis_tdest <= 2'd0;
                end
            end
        end
    end

endmodule
