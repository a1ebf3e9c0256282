// AXI4 band memory model

`timescale 1ns/1ps

module top_axi_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         m_axi_awvalid,
    output logic         m_axi_awready,
    input  logic [1:0]   m_axi_awid,
    input  logic [31:0]  m_axi_awaddr,
    input  logic [7:0]   m_axi_awlen,
    input  logic [2:0]   m_axi_awsize,
    input  logic [1:0]   m_axi_awburst,
    input  logic         m_axi_wvalid,
    output logic         m_axi_wready,
    input  logic [127:0] m_axi_wdata,
    input  logic [15:0]  m_axi_wstrb,
    input  logic         m_axi_wlast,
    output logic         m_axi_bvalid,
    input  logic         m_axi_bready,
    output logic [1:0]   m_axi_bid,
    output logic [1:0]   m_axi_bresp
);

    localparam int MAX_BURSTS = 8192;
    localparam int QUEUE = 64;

    // Run controls, set by the testbench
    int awready_low_percent = 0;
    int wready_low_percent = 0;
    int response_delay_max = 0;
    int throttle_after = -1;
    int throttle_cycles = 0;
    int throttle_percent = 0;
    int inject_index = -1;
    logic [1:0] inject_response = 2'b10;
    logic [31:0] random_state = 32'h9E37_79B9;

    // Bursts of this run, in the order their data completed
    int burst_count = 0;
    logic [31:0] burst_address [0:MAX_BURSTS-1];
    logic [1:0] burst_id [0:MAX_BURSTS-1];
    logic [511:0] burst_line [0:MAX_BURSTS-1];
    longint burst_address_cycle [0:MAX_BURSTS-1];
    bit burst_failed [0:MAX_BURSTS-1];
    int responses_sent = 0;
    int responses_taken = 0;
    bit injected = 0;
    logic [1:0] injected_id = 2'd0;
    logic [31:0] injected_address = 32'd0;
    int errors = 0;
    longint cycle = 0;
    longint throttle_start = -1;

    // Address and data queues
    logic [31:0] aw_address [0:QUEUE-1];
    logic [1:0] aw_id [0:QUEUE-1];
    longint aw_cycle [0:QUEUE-1];
    int aw_head = 0;
    int aw_tail = 0;
    logic [511:0] w_line [0:QUEUE-1];
    int w_head = 0;
    int w_tail = 0;
    logic [511:0] w_assembly = '0;
    int w_beat = 0;

    // Responses waiting to be sent
    logic [1:0] b_id [0:MAX_BURSTS-1];
    logic [1:0] b_response [0:MAX_BURSTS-1];
    longint b_due [0:MAX_BURSTS-1];
    int b_head = 0;
    int b_tail = 0;

    // Channel values of the previous cycle
    logic previous_awvalid = 0;
    logic previous_awready = 0;
    logic [46:0] previous_aw = '0;
    logic previous_wvalid = 0;
    logic previous_wready = 0;
    logic [144:0] previous_w = '0;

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

    function automatic void report_error(string message);
        errors++;
        if (errors <= 20)
            $display("MISMATCH at cycle %0d: %s", cycle, message);
    endfunction

    function automatic bit idle();
        return aw_head == aw_tail && w_head == w_tail && w_beat == 0 && b_head == b_tail && !m_axi_bvalid;
    endfunction

    // Return true while an address or part of a burst waits for the rest
    function automatic bit in_flight();
        return aw_head != aw_tail || w_head != w_tail || w_beat != 0 || (m_axi_awvalid === 1'b1) || (m_axi_wvalid === 1'b1);
    endfunction

    // Return true while a write address of this ID waits for its data
    function automatic bit address_waiting(logic [1:0] id);
        for (int i = aw_head; i != aw_tail; i = (i + 1) % QUEUE)
            if (aw_id[i] == id)
                return 1;
        return m_axi_awvalid === 1'b1 && m_axi_awid === id;
    endfunction

    // Return the ID of the oldest address that waits for its data
    function automatic logic [1:0] waiting_id();
        if (aw_head != aw_tail)
            return aw_id[aw_head];
        return m_axi_awid;
    endfunction

    task automatic clear_run();
        burst_count = 0;
        throttle_start = -1;
        responses_sent = 0;
        responses_taken = 0;
        injected = 0;
        injected_id = 2'd0;
        injected_address = 32'd0;
        aw_head = 0;
        aw_tail = 0;
        w_head = 0;
        w_tail = 0;
        w_beat = 0;
        w_assembly = '0;
        b_head = 0;
        b_tail = 0;
        previous_awvalid = 0;
        previous_awready = 0;
        previous_aw = '0;
        previous_wvalid = 0;
        previous_wready = 0;
        previous_w = '0;
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_run();

            // Offer ready during reset, which the top must not use
            m_axi_awready <= 1'b1;
            m_axi_wready <= 1'b1;
            m_axi_bvalid <= 1'b0;
            m_axi_bid <= 2'd0;
            m_axi_bresp <= 2'd0;
        end else begin
            cycle++;

            // Check that a refused address holds
            if (previous_awvalid && !previous_awready) begin
                if (m_axi_awvalid !== 1'b1)
                    report_error("m_axi_awvalid dropped before m_axi_awready");
                else if ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} !== previous_aw)
                    report_error("write address changed while m_axi_awvalid waited for m_axi_awready");
            end

            // Take an address
            if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
                if (m_axi_awaddr[5:0] !== 6'd0)
                    report_error($sformatf("m_axi_awaddr %h is not a multiple of 64", m_axi_awaddr));
                if (m_axi_awlen !== 8'd3)
                    report_error($sformatf("m_axi_awlen %0d, expected 3", m_axi_awlen));
                if (m_axi_awsize !== 3'd4)
                    report_error($sformatf("m_axi_awsize %0d, expected 4", m_axi_awsize));
                if (m_axi_awburst !== 2'd1)
                    report_error($sformatf("m_axi_awburst %0d, expected 1", m_axi_awburst));
                if ((aw_tail + 1) % QUEUE == aw_head) begin
                    report_error("more than 63 write addresses ahead of their data");
                end else begin
                    aw_address[aw_tail] = m_axi_awaddr;
                    aw_id[aw_tail] = m_axi_awid;
                    aw_cycle[aw_tail] = cycle;
                    aw_tail = (aw_tail + 1) % QUEUE;
                end
            end

            // Check that a refused data beat holds
            if (previous_wvalid && !previous_wready) begin
                if (m_axi_wvalid !== 1'b1)
                    report_error("m_axi_wvalid dropped before m_axi_wready");
                else if ({m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== previous_w)
                    report_error("write data changed while m_axi_wvalid waited for m_axi_wready");
            end

            // Take a data beat
            if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
                if (m_axi_wstrb !== 16'hFFFF)
                    report_error($sformatf("m_axi_wstrb %h, expected all ones", m_axi_wstrb));
                if (m_axi_wlast !== (w_beat == 3))
                    report_error($sformatf("m_axi_wlast %b on beat %0d of a burst", m_axi_wlast, w_beat));
                w_assembly[128 * w_beat +: 128] = m_axi_wdata;
                if (m_axi_wlast === 1'b1 || w_beat == 3) begin
                    if ((w_tail + 1) % QUEUE == w_head) begin
                        report_error("more than 63 data bursts ahead of their address");
                    end else begin
                        w_line[w_tail] = w_assembly;
                        w_tail = (w_tail + 1) % QUEUE;
                    end
                    w_beat = 0;
                end else begin
                    w_beat++;
                end
            end

            // Join addresses and data into bursts
            while (aw_head != aw_tail && w_head != w_tail) begin
                bit failed;
                failed = burst_count == inject_index;
                if (burst_count < MAX_BURSTS) begin
                    burst_address[burst_count] = aw_address[aw_head];
                    burst_id[burst_count] = aw_id[aw_head];
                    burst_line[burst_count] = w_line[w_head];
                    burst_address_cycle[burst_count] = aw_cycle[aw_head];
                    burst_failed[burst_count] = failed;
                end else begin
                    report_error("too many bursts for the bench's record");
                end
                if (failed) begin
                    injected_id = aw_id[aw_head];
                    injected_address = aw_address[aw_head];
                end
                if (b_tail < MAX_BURSTS) begin
                    b_id[b_tail] = aw_id[aw_head];
                    b_response[b_tail] = failed ? inject_response : 2'b00;
                    b_due[b_tail] = cycle + (response_delay_max > 0 ? longint'(next_random() % (response_delay_max + 1)) : 0);
                    b_tail++;
                end
                burst_count++;
                aw_head = (aw_head + 1) % QUEUE;
                w_head = (w_head + 1) % QUEUE;
            end

            // Send responses in order
            if (m_axi_bvalid && m_axi_bready === 1'b1) begin
                responses_taken++;
                if (m_axi_bresp != 2'b00)
                    injected = 1;
            end
            if (!m_axi_bvalid || m_axi_bready === 1'b1) begin
                if (b_head != b_tail && b_due[b_head] <= cycle) begin
                    m_axi_bvalid <= 1'b1;
                    m_axi_bid <= b_id[b_head];
                    m_axi_bresp <= b_response[b_head];
                    b_head++;
                    responses_sent++;
                end else begin
                    m_axi_bvalid <= 1'b0;
                    m_axi_bid <= 2'd0;
                    m_axi_bresp <= 2'd0;
                end
            end

            // Remember this cycle's channels
            previous_awvalid = m_axi_awvalid;
            previous_awready = m_axi_awready;
            previous_aw = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
            previous_wvalid = m_axi_wvalid;
            previous_wready = m_axi_wready;
            previous_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

            // Stall the ready lines at random, harder for a while once enough bursts are in
            if (throttle_after >= 0 && throttle_start < 0 && burst_count >= throttle_after)
                throttle_start = cycle;
            m_axi_awready <= !roll(awready_low_percent);
            if (throttle_start >= 0 && cycle - throttle_start < throttle_cycles)
                m_axi_wready <= !roll(throttle_percent);
            else
                m_axi_wready <= !roll(wready_low_percent);
        end
    end

endmodule
