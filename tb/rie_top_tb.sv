// Top-level testbench

`timescale 1ns/1ps

module rie_top_tb;

    localparam logic [31:0] ID_VALUE = 32'h5249_4501;
    localparam int MAX_APB = 8192;
    localparam int MAX_AXI = 8192;
    localparam int APB_WAIT_LIMIT = 64;
    localparam int RECOVERY_TRIES = 48;
    localparam int STALL_LIMIT = 30000;
    localparam int QUIET_CYCLES = 150;
    localparam int IDLE_CYCLES = 4224;
    localparam real PCLK_HALF = 10.0;
    localparam int PCLK_IDLE_CYCLES = 12;
    localparam real PCLK_PHASE = 7.071;
    localparam real APB_DRIVE_DELAY = 1.0;
    localparam real WATCHDOG_NS = 6.0e6;

    // Register addresses
    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] APB_STATUS = 16'h0004;
    localparam logic [15:0] IRQ_PENDING = 16'h0010;
    localparam logic [15:0] IRQ_ENABLE = 16'h0014;
    localparam logic [15:0] SEP_CTRL = 16'h0100;
    localparam logic [15:0] SEP_OFFSET = 16'h0104;
    localparam logic [15:0] SEP_BACKGROUND = 16'h0108;
    localparam logic [15:0] SEP_BASE = 16'h010C;
    localparam logic [15:0] SEP_PITCH = 16'h0110;
    localparam logic [15:0] SEP_BAND = 16'h0114;
    localparam logic [15:0] SEP_STATUS = 16'h0118;
    localparam logic [15:0] SEP_ABANDONED = 16'h011C;
    localparam logic [15:0] LANE_WINDOW = 16'h8000;
    localparam logic [9:0] LANE_STATUS = 10'h000;
    localparam logic [9:0] LANE_PARAM = 10'h001;

    // Clocks and resets
    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;
    real clk_period;

    // DMA stream
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [127:0] s_axis_tdata;
    logic [15:0]  s_axis_tkeep;
    logic         s_axis_tlast;
    logic [1:0]   s_axis_tdest;
    logic [3:0]   dma_credit;

    // AXI write master
    logic         m_axi_awvalid;
    logic         m_axi_awready;
    logic [1:0]   m_axi_awid;
    logic [31:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_wvalid;
    logic         m_axi_wready;
    logic [127:0] m_axi_wdata;
    logic [15:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_bvalid;
    logic         m_axi_bready;
    logic [1:0]   m_axi_bid;
    logic [1:0]   m_axi_bresp;

    // APB and interrupt
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [15:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;

    // Scan
    logic         scan_en;
    logic         test_mode;
    logic [29:0]  scan_in;
    logic [29:0]  scan_out;

    rie_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tdest  (s_axis_tdest),
        .dma_credit    (dma_credit),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_pprot     (apb_pprot),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    top_dma dma (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tdest  (s_axis_tdest),
        .dma_credit    (dma_credit)
    );

    top_axi_slave memory (
        .clk           (clk),
        .rst_n         (rst_n),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp)
    );

    // Case data
    string test_name;
    string case_name;
    logic [47:0] apb_table [0:MAX_APB];
    int apb_count;
    logic [543:0] axi_table [0:MAX_AXI];
    int axi_count;
    logic [31:0] expect_table [0:15];
    int expected_bursts;
    logic [31:0] expected_status [0:3];
    logic [31:0] expected_abandoned [0:3];
    logic [511:0] expected_line [logic [31:0]];
    logic [31:0] written_value [logic [15:0]];
    bit [3:0] separation_enabled;
    logic [31:0] separation_base [0:3];
    bit owner_ambiguous;
    logic [3:0] irq_enable_value;
    int symbol_top;

    // Results
    int errors = 0;
    int checks = 0;
    int apb_accesses = 0;
    int bursts_compared = 0;
    int chunks_run = 0;
    int credits_run = 0;
    int beats_run = 0;
    longint clk_cycle = 0;
    longint pclk_cycle = 0;
    bit apb_in_access = 0;
    int irq_mode = 0;
    int huff_symbols = 176;

    function automatic void report(string message);
        errors++;
        if (errors <= 40)
            $display("MISMATCH at %0.3f ns: %s", $realtime, message);
        else if (errors == 41)
            $display("(further mismatches are counted, not printed)");
    endfunction

    function automatic void expect_true(bit condition, string message);
        checks++;
        if (!condition)
            report(message);
    endfunction

    // Choose between two texts without padding the shorter one
    function automatic string pick(bit condition, string chosen, string other);
        if (condition)
            return chosen;
        return other;
    endfunction

    function automatic void step(string message);
        $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // APB clock
    // It runs at 20 ns, asynchronous to the core clock. Runs that do not time
    // the crossing give +pclk_from_clk instead, and pclk then rises at every
    // falling edge of clk, slowing to one cycle in 12 while the run only waits
    // for traffic. An edge of its own costs about as much simulation time as a
    // core edge, and one that falls on a core edge costs little.
    bit pclk_from_clk;
    bit pclk_idle;
    int pclk_wait;

    initial begin
        pclk_from_clk = $test$plusargs("pclk_from_clk");
        pclk_idle = 0;
        pclk_wait = 0;
        pclk = pclk_from_clk;
        if (!pclk_from_clk) begin
            #(PCLK_PHASE);
            forever #(PCLK_HALF) pclk = ~pclk;
        end
    end

    // Move pclk with clk
    function automatic void follow_clk();
        if (!pclk_idle) begin
            pclk = ~clk;
            pclk_wait = 0;
        end else if (!clk) begin
            pclk_wait++;
            if (pclk_wait == PCLK_IDLE_CYCLES / 2) begin
                pclk = ~pclk;
                pclk_wait = 0;
            end
        end
    endfunction

    function automatic void idle_clock(bit idle);
        pclk_idle = idle;
    endfunction

    // Core clock at the period given by the runner
    initial begin
        clk_period = 8.474;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.474;
        clk = 1'b0;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
            if (pclk_from_clk)
                follow_clk();
        end
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        report("watchdog: the run did not finish in time");
        finish_run();
    end

    // Core reset monitor
    int reset_falls = 0;
    int reset_falls_seen = 0;
    bit core_up = 0;
    bit reset_acted = 0;
    int edges_since_rise = 0;
    bit late_reported = 0;

    always @(negedge rst_n)
        reset_falls++;

    always @(posedge clk) begin
        bit first_edge;
        clk_cycle++;

        // Count the reset held from time zero as a fall too
        first_edge = reset_falls != reset_falls_seen || (!rst_n && !reset_acted);
        if (first_edge) begin
            reset_falls_seen = reset_falls;
            core_up = 0;
            edges_since_rise = 0;
            reset_acted = 1;
            late_reported = 0;
        end

        // Check the control outputs once reset has acted
        if (reset_acted && !first_edge) begin
            if ($isunknown({s_axis_tready, dma_credit, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
                report("a core control output is unknown after reset");
            if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}))
                report("the write address is unknown while m_axi_awvalid is 1");
            if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
                report("the write data is unknown while m_axi_wvalid is 1");

            // Check that no port takes a transfer in reset
            if (!core_up && !(rst_n && s_axis_tready === 1'b1)) begin
                if (s_axis_tready !== 1'b0 || m_axi_bready !== 1'b0)
                    report($sformatf("a ready is 1 while the core is in reset (s_axis_tready %b, m_axi_bready %b)", s_axis_tready, m_axi_bready));
                if (dma_credit !== 4'b0000 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
                    report($sformatf("a valid or credit is 1 while the core is in reset (dma_credit %b, awvalid %b, wvalid %b)",
                                     dma_credit, m_axi_awvalid, m_axi_wvalid));
            end
        end

        // Time the end of the core reset and hold the readies high after it
        if (rst_n && reset_acted) begin
            if (!core_up) begin
                edges_since_rise++;
                if (s_axis_tready === 1'b1) begin
                    if (edges_since_rise < 18 && !test_mode)
                        report($sformatf("s_axis_tready rose %0d cycles after rst_n, before the 16-cycle hold ended", edges_since_rise));
                    else
                        step($sformatf("core out of reset, s_axis_tready up %0d cycles after rst_n rose", edges_since_rise));
                    if (m_axi_bready !== 1'b1)
                        report("m_axi_bready did not rise with s_axis_tready at the end of the core reset");
                    if (dma_credit !== 4'b0000 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
                        report("a valid or credit is 1 in the first cycle out of the core reset");
                    core_up = 1;
                end else if (edges_since_rise > 30 && !late_reported) begin
                    report("s_axis_tready is still 0 30 cycles after rst_n rose");
                    late_reported = 1;
                end
            end else begin
                if (s_axis_tready !== 1'b1)
                    report("s_axis_tready is 0 while the core is out of reset, so the stream stalls");
                if (m_axi_bready !== 1'b1)
                    report("m_axi_bready is 0 while the core is out of reset");
            end
        end
    end

    // APB reset and interrupt monitor
    int preset_falls = 0;
    int preset_falls_seen = 0;
    int preset_edges = 0;
    bit preset_acted = 0;

    always @(negedge presetn)
        preset_falls++;

    always @(posedge pclk) begin
        bit first_edge;
        pclk_cycle++;
        first_edge = preset_falls != preset_falls_seen || (!presetn && !preset_acted);
        if (first_edge) begin
            preset_falls_seen = preset_falls;
            preset_acted = 1;
            preset_edges = 0;
        end
        if (presetn)
            preset_edges++;
        else
            preset_edges = 0;
        if (preset_acted && !first_edge && $isunknown(irq))
            report("irq is unknown after reset");
        if (preset_edges >= 4) begin
            if (irq_mode == 0 && irq === 1'b1)
                report("irq is 1 while no enabled separation has a status bit set");
            if (irq_mode == 1 && irq !== 1'b1)
                report("irq is 0 while an enabled separation has a status bit set");
        end
    end

    // APB access, which returns early when presetn falls
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
        apb_accesses++;
        aborted = 0;
        waits = 0;
        error = 0;
        read_data = '0;

        // Setup phase, driven clear of the clock edge
        #(APB_DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'h0;
        apb_pstrb = write ? strobe : 4'b0000;
        apb_pprot = 3'b010;
        @(posedge pclk or negedge presetn);

        // Access phase
        if (presetn) begin
            #(APB_DRIVE_DELAY);
            apb_penable = 1'b1;
            apb_in_access = 1;
            while (presetn) begin
                @(posedge pclk or negedge presetn);
                if (!presetn)
                    break;
                if ($isunknown(apb_pready))
                    report($sformatf("apb_pready is unknown in an access to %h", address));
                if (apb_pready === 1'b1)
                    break;
                waits++;
                if (waits > APB_WAIT_LIMIT) begin
                    report($sformatf("apb_pready stayed 0 for %0d cycles in an access to %h", waits, address));
                    break;
                end
            end
        end
        if (!presetn) begin
            aborted = 1;
        end else begin
            read_data = apb_prdata;
            error = apb_pslverr === 1'b1;
            if ($isunknown(apb_pslverr))
                report($sformatf("apb_pslverr is unknown at the end of an access to %h", address));
            if (!write && !error && $isunknown(apb_prdata))
                report($sformatf("apb_prdata is unknown at the end of a read of %h", address));
        end
        apb_in_access = 0;

        // Idle the bus
        if (!aborted)
            #(APB_DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error, input string what);
        logic [31:0] read_data;
        bit error;
        int waits;
        bit aborted;
        apb_access(1, address, data, 4'b1111, read_data, error, waits, aborted);
        expect_true(!aborted && error == expect_error,
                    $sformatf("write of %h to %s (%h) ended with apb_pslverr %b, expected %b", data, what, address, error, expect_error));
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
        int waits;
        bit aborted;
        apb_access(0, address, 32'h0, 4'b0000, data, error, waits, aborted);
    endtask

    task automatic apb_read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        bit error;
        apb_read(address, data, error);
        expect_true(!error && data === expected,
                    $sformatf("read of %s (%h) gave %h with apb_pslverr %b, expected %h", what, address, data, error, expected));
    endtask

    task automatic apb_read_refused(input logic [15:0] address, input bit reads_zero, input string what);
        logic [31:0] data;
        bit error;
        apb_read(address, data, error);
        expect_true(error, $sformatf("read of %s (%h) was not refused", what, address));
        if (reads_zero)
            expect_true(data === 32'h0, $sformatf("refused read of %s (%h) gave %h, expected 0", what, address, data));
    endtask

    // Check that an access to a core register ends at once with an error
    task automatic apb_refused_at_once(input bit write, input logic [15:0] address, input string what);
        logic [31:0] data;
        bit error;
        int waits;
        bit aborted;
        apb_access(write, address, 32'h0000_0003, 4'b1111, data, error, waits, aborted);
        expect_true(error && waits == 0,
                    $sformatf("%s of %s (%h) in core reset ended after %0d wait cycles with apb_pslverr %b, expected at once with 1",
                              pick(write, "write", "read"), what, address, waits, error));
    endtask

    function automatic logic [15:0] separation_register(int k, logic [15:0] register);
        return register + 16'(64 * k);
    endfunction

    function automatic logic [15:0] lane_register(int k, logic [9:0] register);
        return LANE_WINDOW + 16'(4096 * k) + 16'({register, 2'b00});
    endfunction

    // Give the bits of a register that read back what was written, or 0 when it doesn't read back
    function automatic logic [31:0] readback_mask(logic [15:0] address);
        int lane_address;
        int length;
        if (address == IRQ_ENABLE)
            return 32'h0000_000F;
        if (address >= 16'h0100 && address < 16'h0200) begin
            case (address[5:0])
                6'h00: return 32'h0000_0001;
                6'h04: return 32'h0000_07FF;
                6'h08: return 32'h0000_00FF;
                6'h0C: return 32'hFFFF_FFC0;
                6'h10: return 32'h00FF_FFC0;
                6'h14: return 32'h0000_000F;
                default: return 32'h0;
            endcase
        end
        if (address >= LANE_WINDOW && address < 16'hC000) begin
            lane_address = int'(address[11:2]);
            if (lane_address >= 'h040 && lane_address < 'h080)
                return 32'h0000_00FF;
            if (lane_address >= 'h080 && lane_address < 'h0A0) begin
                length = (lane_address & 'hF) + 1;
                return 32'hFFFF_0000 | ((32'h1 << length) - 32'h1);
            end
            if (lane_address >= 'h100 && lane_address < 'h1B0)
                return 32'h0000_00FF;
        end
        return 32'h0;
    endfunction

    function automatic bit is_table(logic [15:0] address);
        int lane_address;
        if (address < LANE_WINDOW || address >= 16'hC000)
            return 0;
        lane_address = int'(address[11:2]);
        return lane_address >= 'h040 && lane_address < 'h1B0 && readback_mask(address) != 0;
    endfunction

    // Find the separation whose band memory holds an address
    function automatic int owner_of(logic [31:0] address);
        int owner;
        owner = -1;
        for (int k = 0; k < 4; k++) begin
            if (separation_enabled[k] && separation_base[k] <= address) begin
                if (owner < 0 || separation_base[k] > separation_base[owner])
                    owner = k;
            end
        end
        return owner;
    endfunction

    // Read the case files
    task automatic load_case();
        string directory;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] line_address;
        directory = {"tests/cases/top_", case_name, "/"};
        step($sformatf("loading case %s", directory));
        for (int i = 0; i <= MAX_APB; i++)
            apb_table[i] = '0;
        for (int i = 0; i <= MAX_AXI; i++)
            axi_table[i] = '0;
        for (int i = 0; i < 16; i++)
            expect_table[i] = '0;
        $readmemh({directory, "apb.hex"}, apb_table);
        $readmemh({directory, "axi.hex"}, axi_table);
        $readmemh({directory, "expect.hex"}, expect_table);
        dma.load({directory, "stream.hex"});
        apb_count = int'(apb_table[0][31:0]);
        axi_count = int'(axi_table[0][31:0]);
        expected_bursts = int'(expect_table[1]);
        expect_true(apb_count > 0 && apb_count <= MAX_APB, $sformatf("apb.hex holds no usable count (%0d)", apb_count));
        expect_true(axi_count > 0 && axi_count <= MAX_AXI, $sformatf("axi.hex holds no usable count (%0d)", axi_count));
        expect_true(int'(expect_table[0]) >= 9, "expect.hex holds fewer than nine entries");
        expect_true(expected_bursts == axi_count, $sformatf("expect.hex expects %0d bursts, axi.hex holds %0d", expected_bursts, axi_count));
        expect_true(dma.beat_count > 0 && dma.load_errors == 0, "stream.hex holds no usable beats");
        if (apb_count > MAX_APB)
            apb_count = 0;
        if (axi_count > MAX_AXI)
            axi_count = 0;
        for (int k = 0; k < 4; k++) begin
            expected_status[k] = expect_table[2 + k];
            expected_abandoned[k] = expect_table[6 + k];
        end

        // Gather the registers that the case writes
        written_value.delete();
        separation_enabled = 4'b0000;
        irq_enable_value = 4'b0000;
        symbol_top = 0;
        for (int k = 0; k < 4; k++)
            separation_base[k] = '0;
        for (int i = 1; i <= apb_count; i++) begin
            address = apb_table[i][47:32];
            data = apb_table[i][31:0];
            written_value[address] = data;
            if (address == IRQ_ENABLE)
                irq_enable_value = data[3:0];
            if (address >= LANE_WINDOW && address < 16'hC000 && int'(address[11:2]) >= 'h100 && int'(address[11:2]) < 'h1B0)
                if (int'(address[11:2]) - 'h100 + 1 > symbol_top)
                    symbol_top = int'(address[11:2]) - 'h100 + 1;
            for (int k = 0; k < 4; k++) begin
                if (address == separation_register(k, SEP_CTRL))
                    separation_enabled[k] = data[0];
                if (address == separation_register(k, SEP_BASE))
                    separation_base[k] = data & 32'hFFFF_FFC0;
            end
        end
        owner_ambiguous = 0;
        for (int a = 0; a < 4; a++)
            for (int b = a + 1; b < 4; b++)
                if (separation_enabled[a] && separation_enabled[b] && separation_base[a] == separation_base[b])
                    owner_ambiguous = 1;
        expect_true(separation_enabled != 4'b0000, "apb.hex enables no separation");

        // Index the expected bursts by address
        expected_line.delete();
        for (int i = 1; i <= axi_count; i++) begin
            line_address = axi_table[i][543:512];
            if (expected_line.exists(line_address))
                report($sformatf("axi.hex lists address %h twice", line_address));
            expected_line[line_address] = axi_table[i][511:0];
        end
        dma.enabled = separation_enabled;
        $display("  %0d register writes, %0d stream beats, %0d expected bursts, separations enabled %b",
                 apb_count, dma.beat_count, expected_bursts, separation_enabled);
        for (int k = 0; k < 4; k++)
            $display("  separation %0d: %0d chunks, %0d tiles, expected SEP_STATUS %h, SEP_ABANDONED %0d",
                     k, dma.chunk_total[k], dma.tile_total[k], expected_status[k], expected_abandoned[k]);
    endtask

    // Apply both resets and wait for the core
    // At time zero the resets are applied twice. A gate-level run starts the
    // lane reset register in the top at a random value, and when it starts low
    // no falling edge reaches the lanes, so their gated table registers keep
    // their start values; the second reset falls from a released reset tree.
    task automatic reset_both();
        int passes;
        passes = ($time == 0) ? 2 : 1;
        for (int pass = 0; pass < passes; pass++) begin
            if (pass > 0)
                repeat (4) @(posedge clk);
            step("applying rst_n and presetn");
            if ($time == 0) begin
                rst_n = 1'b1;
                presetn = 1'b1;
                #(1.0);
            end
            rst_n = 1'b0;
            presetn = 1'b0;
            #(99.0);
            @(posedge pclk);
            #(3.3);
            presetn = 1'b1;
            @(posedge clk);
            #(clk_period * 0.37);
            rst_n = 1'b1;
            wait_core_up();
        end
        irq_mode = 0;
    endtask

    task automatic wait_core_up();
        for (int i = 0; i < 40 && !core_up; i++)
            @(posedge clk);
        expect_true(core_up, "the core did not leave reset");
        repeat (4) @(posedge pclk);
    endtask

    // Check the registers that need no case
    task automatic check_identity();
        step("checking ID, APB_STATUS and a refused address");
        apb_read_check(ID, ID_VALUE, "ID");
        apb_read_check(APB_STATUS, 32'h0, "APB_STATUS");
        apb_read_refused(16'h0008, 1, "an unlisted address");
    endtask

    // Write every register of the case
    task automatic apply_case_registers();
        step($sformatf("writing the %0d registers of the case", apb_count));
        for (int i = 1; i <= apb_count; i++)
            apb_write(apb_table[i][47:32], apb_table[i][31:0], 0, "a case register");
        irq_mode = ((irq_enable_value & status_possible()) != 0) ? 2 : 0;
    endtask

    function automatic logic [3:0] status_possible();
        logic [3:0] bits;
        for (int k = 0; k < 4; k++)
            bits[k] = expected_status[k] != 0;
        return bits;
    endfunction

    // Read back the registers of the case, every stride-th one
    task automatic read_back_case(int stride, string when);
        logic [31:0] mask;
        int count;
        count = 0;
        step($sformatf("reading back the case registers %s", when));
        foreach (written_value[address]) begin
            mask = readback_mask(address);
            if (mask != 0 && (count % stride) == 0)
                apb_read_check(address, written_value[address] & mask, "a case register");
            if (mask != 0)
                count++;
        end
    endtask

    // Start the DMA on the case
    task automatic start_traffic();
        step("starting the stream");
        dma.enabled = separation_enabled;
        dma.running = 1;
    endtask

    task automatic wait_bursts(int target);
        longint start;
        start = clk_cycle;
        while (memory.burst_count < target && clk_cycle - start < 200000)
            @(posedge clk);
        expect_true(memory.burst_count >= target, $sformatf("only %0d of %0d bursts arrived", memory.burst_count, target));
    endtask

    // Wait until the stream is sent, its credits are back and every burst is answered
    task automatic wait_traffic_done();
        longint last_progress;
        int last_beats;
        int last_bursts;
        step("waiting for the stream and the bursts");
        idle_clock(1);
        last_progress = clk_cycle;
        last_beats = -1;
        last_bursts = -1;
        while (!(dma.done() && memory.burst_count >= expected_bursts && memory.idle())) begin
            @(posedge clk);
            if (dma.beats_sent != last_beats || memory.burst_count != last_bursts) begin
                last_beats = dma.beats_sent;
                last_bursts = memory.burst_count;
                last_progress = clk_cycle;
            end
            if (clk_cycle - last_progress > STALL_LIMIT) begin
                report($sformatf("no progress for %0d cycles: %0d of %0d chunks sent, %0d credits back, %0d of %0d bursts",
                                 STALL_LIMIT, dma.chunks_sent_enabled(), dma.chunks_total_enabled(), total_credits(),
                                 memory.burst_count, expected_bursts));
                break;
            end
        end
        idle_clock(0);
        step($sformatf("stream done: %0d beats, %0d bursts; waiting for idle lanes, then watching %0d quiet cycles",
                       dma.beats_sent, memory.burst_count, QUIET_CYCLES));
        wait_lanes_idle();
        repeat (QUIET_CYCLES) @(posedge clk);
    endtask

    // Poll each lane's STATUS until IDLE, since a lane may still decode a tile that the top drops
    // The lanes get four tiles' time (4 x 1,056 cycles) in all.
    task automatic wait_lanes_idle();
        logic [31:0] value;
        bit error;
        longint start;
        start = clk_cycle;
        for (int k = 0; k < 4; k++) begin
            value = '0;
            while (value[3] !== 1'b1 && clk_cycle - start < IDLE_CYCLES)
                apb_read(lane_register(k, LANE_STATUS), value, error);
        end
    endtask

    function automatic int total_credits();
        int total;
        total = 0;
        for (int k = 0; k < 4; k++)
            total += dma.credits_returned[k];
        return total;
    endfunction

    // Compare the bursts so far, each against axi.hex
    logic [511:0] written_line [logic [31:0]];
    int written_count [logic [31:0]];

    task automatic compare_bursts(bit complete, string when);
        logic [31:0] address;
        logic [511:0] line;
        int owner;
        int mismatched;
        step($sformatf("comparing %0d bursts with axi.hex %s", memory.burst_count, when));
        written_line.delete();
        written_count.delete();
        mismatched = 0;
        for (int i = 0; i < memory.burst_count && i < memory.MAX_BURSTS; i++) begin
            address = memory.burst_address[i];
            line = memory.burst_line[i];
            if (written_count.exists(address))
                written_count[address]++;
            else
                written_count[address] = 1;
            written_line[address] = line;

            // Check the burst's owner
            owner = owner_of(address);
            if (!owner_ambiguous && owner >= 0 && int'(memory.burst_id[i]) != owner)
                report($sformatf("burst to %h has m_axi_awid %0d, expected separation %0d", address, memory.burst_id[i], owner));

            // Check the burst's data unless its response was an error
            checks++;
            if (!expected_line.exists(address)) begin
                report($sformatf("burst to %h is not in axi.hex", address));
            end else if (!memory.burst_failed[i] && line !== expected_line[address]) begin
                mismatched++;
                for (int j = 0; j < 64; j++) begin
                    if (line[8 * j +: 8] !== expected_line[address][8 * j +: 8]) begin
                        report($sformatf("burst to %h differs first at byte %0d: %h, expected %h (and %0d bytes in all)",
                                         address, j, line[8 * j +: 8], expected_line[address][8 * j +: 8], count_byte_differences(line, expected_line[address])));
                        break;
                    end
                end
            end
        end
        foreach (written_count[line_address]) begin
            if (written_count[line_address] != 1)
                report($sformatf("address %h was written %0d times", line_address, written_count[line_address]));
        end
        if (complete) begin
            foreach (expected_line[line_address]) begin
                checks++;
                if (!written_count.exists(line_address))
                    report($sformatf("address %h was never written", line_address));
            end
            expect_true(memory.burst_count == expected_bursts,
                        $sformatf("%0d bursts arrived, expected %0d", memory.burst_count, expected_bursts));
            bursts_compared += memory.burst_count;
        end
        if (mismatched > 0)
            $display("  %0d bursts with wrong data", mismatched);
    endtask

    function automatic int count_byte_differences(logic [511:0] a, logic [511:0] b);
        int count;
        count = 0;
        for (int j = 0; j < 64; j++)
            if (a[8 * j +: 8] !== b[8 * j +: 8])
                count++;
        return count;
    endfunction

    // Check the credits against the chunks sent
    task automatic check_credits();
        step("checking credits against chunks");
        for (int k = 0; k < 4; k++) begin
            if (separation_enabled[k]) begin
                expect_true(dma.chunks_sent[k] == dma.chunk_total[k],
                            $sformatf("separation %0d sent %0d of %0d chunks", k, dma.chunks_sent[k], dma.chunk_total[k]));
                expect_true(dma.credits_returned[k] == dma.chunks_sent[k],
                            $sformatf("separation %0d got %0d credits for %0d chunks", k, dma.credits_returned[k], dma.chunks_sent[k]));
            end
        end
        chunks_run += dma.chunks_sent_enabled();
        credits_run += total_credits();
        beats_run += dma.beats_sent;
        $display("  credit latency after a chunk's last beat: %0d to %0d cycles", dma.credit_latency_min, dma.credit_latency_max);
    endtask

    // Check status, interrupt and lane idle registers at the end
    task automatic check_status();
        logic [31:0] value;
        logic [3:0] pending;
        bit error;
        bit expected_irq;
        step("checking SEP_STATUS, SEP_ABANDONED, IRQ_PENDING, lane STATUS and irq");
        for (int k = 0; k < 4; k++) begin
            apb_read_check(separation_register(k, SEP_STATUS), expected_status[k], $sformatf("SEP_STATUS of separation %0d", k));
            apb_read_check(separation_register(k, SEP_ABANDONED), expected_abandoned[k], $sformatf("SEP_ABANDONED of separation %0d", k));
            apb_read(lane_register(k, LANE_STATUS), value, error);
            expect_true(!error && value[3] === 1'b1 && value[1:0] === expected_status[k][1:0] && value[31:4] === '0,
                        $sformatf("lane %0d STATUS read %h with apb_pslverr %b, expected IDLE and errors %b", k, value, error,
                                  expected_status[k][1:0]));
            pending[k] = expected_status[k] != 0;
        end
        apb_read_check(IRQ_PENDING, {28'h0, pending}, "IRQ_PENDING");
        apb_read_check(IRQ_ENABLE, {28'h0, irq_enable_value}, "IRQ_ENABLE");
        expected_irq = (irq_enable_value & pending) != 0;
        repeat (8) @(posedge pclk);
        irq_mode = expected_irq ? 1 : 0;
        repeat (8) @(posedge pclk);
    endtask

    // Check everything at the end of a clean pass over the case
    task automatic check_run();
        compare_bursts(1, "at the end");
        check_credits();
        check_status();
    endtask

    task automatic start_run();
        reset_both();
        check_identity();
        apply_case_registers();
        start_traffic();
    endtask

    // Check the reset values of the core registers and some lane tables
    task automatic check_reset_values(string when);
        bit done_quant [0:3];
        bit done_code [0:3];
        bit done_symbol [0:3];
        int lane;
        int lane_address;
        step($sformatf("checking reset values %s", when));
        apb_read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
        apb_read_check(IRQ_PENDING, 32'h0, "IRQ_PENDING after reset");
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 8; r++)
                apb_read_check(separation_register(k, SEP_CTRL + 16'(4 * r)), 32'h0, $sformatf("separation %0d register %0d after reset", k, r));
            apb_read_check(lane_register(k, LANE_STATUS), 32'h0000_0008, $sformatf("lane %0d STATUS after reset", k));
            done_quant[k] = 0;
            done_code[k] = 0;
            done_symbol[k] = 0;
        end

        // Read the first entry of each table that the case loads
        foreach (written_value[address]) begin
            if (is_table(address)) begin
                lane = int'(address[13:12]);
                lane_address = int'(address[11:2]);
                if (lane_address < 'h080 && !done_quant[lane]) begin
                    apb_read_check(address, 32'h0, "a lane QUANT entry after reset");
                    done_quant[lane] = 1;
                end else if (lane_address >= 'h080 && lane_address < 'h100 && !done_code[lane]) begin
                    apb_read_check(address, 32'h0, "a lane code table entry after reset");
                    done_code[lane] = 1;
                end else if (lane_address >= 'h100 && !done_symbol[lane]) begin
                    apb_read_check(address, 32'h0, "a lane SYMBOL entry after reset");
                    done_symbol[lane] = 1;
                end
            end
        end
    endtask

    // Sweep the register fields while every separation is disabled
    task automatic sweep_registers();
        logic [31:0] value;
        bit error;
        step("sweeping register fields, access rights and refused accesses");
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 8; r++)
                apb_read_check(separation_register(k, SEP_CTRL + 16'(4 * r)), 32'h0, $sformatf("separation %0d register %0d after reset", k, r));
            apb_write(separation_register(k, SEP_OFFSET), 32'hFFFF_FFFF, 0, "SEP_OFFSET");
            apb_write(separation_register(k, SEP_BACKGROUND), 32'hFFFF_FFFF, 0, "SEP_BACKGROUND");
            apb_write(separation_register(k, SEP_BASE), 32'hFFFF_FFFF, 0, "SEP_BASE");
            apb_write(separation_register(k, SEP_PITCH), 32'hFFFF_FFFF, 0, "SEP_PITCH");
            apb_write(separation_register(k, SEP_BAND), 32'hFFFF_FFFF, 0, "SEP_BAND");
            apb_read_check(separation_register(k, SEP_OFFSET), 32'h0000_07FF, "SEP_OFFSET");
            apb_read_check(separation_register(k, SEP_BACKGROUND), 32'h0000_00FF, "SEP_BACKGROUND");
            apb_read_check(separation_register(k, SEP_BASE), 32'hFFFF_FFC0, "SEP_BASE");
            apb_read_check(separation_register(k, SEP_PITCH), 32'h00FF_FFC0, "SEP_PITCH");
            apb_read_check(separation_register(k, SEP_BAND), 32'h0000_000F, "SEP_BAND");
            apb_write(separation_register(k, SEP_STATUS), 32'hFFFF_FFFF, 0, "SEP_STATUS");
            apb_read_check(separation_register(k, SEP_STATUS), 32'h0, "SEP_STATUS");
            apb_write(separation_register(k, SEP_ABANDONED), 32'h0000_0005, 1, "SEP_ABANDONED");
            apb_read_check(separation_register(k, SEP_ABANDONED), 32'h0, "SEP_ABANDONED");

            // Enable, then try the fields that are locked while enabled
            apb_write(separation_register(k, SEP_CTRL), 32'hFFFF_FFFF, 0, "SEP_CTRL");
            apb_read_check(separation_register(k, SEP_CTRL), 32'h0000_0001, "SEP_CTRL");
            apb_write(separation_register(k, SEP_OFFSET), 32'h0000_0000, 1, "SEP_OFFSET while enabled");
            apb_write(separation_register(k, SEP_BASE), 32'h0000_0000, 1, "SEP_BASE while enabled");
            apb_write(separation_register(k, SEP_PITCH), 32'h0000_0000, 1, "SEP_PITCH while enabled");
            apb_write(separation_register(k, SEP_BAND), 32'h0000_0000, 1, "SEP_BAND while enabled");
            apb_write(separation_register(k, SEP_BACKGROUND), 32'h0000_005A, 0, "SEP_BACKGROUND while enabled");
            apb_read_check(separation_register(k, SEP_OFFSET), 32'h0000_07FF, "SEP_OFFSET after a refused write");
            apb_read_check(separation_register(k, SEP_BASE), 32'hFFFF_FFC0, "SEP_BASE after a refused write");
            apb_read_check(separation_register(k, SEP_PITCH), 32'h00FF_FFC0, "SEP_PITCH after a refused write");
            apb_read_check(separation_register(k, SEP_BAND), 32'h0000_000F, "SEP_BAND after a refused write");
            apb_read_check(separation_register(k, SEP_BACKGROUND), 32'h0000_005A, "SEP_BACKGROUND written while enabled");

            // Disable and clear
            apb_write(separation_register(k, SEP_CTRL), 32'h0000_0000, 0, "SEP_CTRL");
            for (int r = 1; r < 6; r++)
                apb_write(separation_register(k, SEP_CTRL + 16'(4 * r)), 32'h0, 0, $sformatf("separation %0d register %0d", k, r));
            apb_read_check(separation_register(k, SEP_CTRL), 32'h0, "SEP_CTRL");
            apb_read_check(separation_register(k, SEP_OFFSET), 32'h0, "SEP_OFFSET");
        end

        // Check the global registers
        apb_write(IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE");
        apb_read_check(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
        begin
            int waits;
            bit aborted;
            apb_access(1, IRQ_ENABLE, 32'h0000_0005, 4'b0001, value, error, waits, aborted);
            expect_true(error, "a write with apb_pstrb 0001 was not refused");
            apb_access(1, IRQ_ENABLE, 32'h0000_0005, 4'b0111, value, error, waits, aborted);
            expect_true(error, "a write with apb_pstrb 0111 was not refused");
        end
        apb_read_check(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE after writes with partial strobes");
        apb_write(IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE");
        apb_read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        apb_write(IRQ_PENDING, 32'hFFFF_FFFF, 1, "IRQ_PENDING");
        apb_write(ID, 32'h0, 1, "ID");
        apb_write(APB_STATUS, 32'h1, 1, "APB_STATUS");
        apb_read_check(ID, ID_VALUE, "ID after a refused write");
        apb_read_refused(16'h0200, 1, "the address after the separation registers");
        apb_read_refused(16'h0120, 1, "an unlisted separation register");
        apb_read_refused(16'hC000, 1, "a fifth lane window");
        apb_write(16'h0020, 32'h1, 1, "an unlisted address");

        // Check each lane's fixed registers
        for (int k = 0; k < 4; k++) begin
            apb_read(lane_register(k, LANE_PARAM), value, error);
            expect_true(!error && value[31:8] == 0 && int'(value[7:0]) >= 96 && int'(value[7:0]) <= 176 && int'(value[7:0]) >= symbol_top,
                        $sformatf("lane %0d PARAM read %h with apb_pslverr %b, expected HUFF_SYMBOLS from 96 to 176, at least %0d",
                                  k, value, error, symbol_top));
            if (k == 0)
                huff_symbols = int'(value[7:0]);
            apb_read_check(lane_register(k, LANE_STATUS), 32'h0000_0008, $sformatf("lane %0d STATUS", k));
            apb_write(lane_register(k, LANE_PARAM), 32'h0, 1, $sformatf("lane %0d PARAM", k));
            apb_read_refused(lane_register(k, 10'h002), 0, $sformatf("lane %0d unlisted register", k));
            apb_read_refused(lane_register(k, 10'h0A0), 0, $sformatf("lane %0d register after the code tables", k));
            apb_write(lane_register(k, 10'h100 + 10'(huff_symbols)), 32'h1, 1, $sformatf("lane %0d SYMBOL at HUFF_SYMBOLS", k));
            apb_write(lane_register(k, 10'h040), 32'h0000_0133, 0, $sformatf("lane %0d QUANT[0]", k));
            apb_read_check(lane_register(k, 10'h040), 32'h0000_0033, $sformatf("lane %0d QUANT[0]", k));
            apb_write(lane_register(k, 10'h082), 32'hFFFF_FFFF, 0, $sformatf("lane %0d DC_CODE[2]", k));
            apb_read_check(lane_register(k, 10'h082), 32'hFFFF_0007, $sformatf("lane %0d DC_CODE[2]", k));
            apb_write(lane_register(k, 10'h040), 32'h0, 0, $sformatf("lane %0d QUANT[0]", k));
            apb_write(lane_register(k, 10'h082), 32'h0, 0, $sformatf("lane %0d DC_CODE[2]", k));
        end
    endtask

    // Figures of the sustained runs
    int block_cycles_figure = -1;

    function automatic bit carries_dense_tiles(int k);
        for (int n = 0; n < dma.tile_total[k]; n++)
            if (dma.tile_length[k][n] > 16)
                return 1;
        return 0;
    endfunction

    // Measure block cycles at the band memory port
    // A tile's start is timed by the write address of line 0 of the segment
    // that it finishes, since every tile that finishes a segment does so with
    // the same beat. Inside a band only every second tile finishes one, so
    // most intervals span two tiles. Credit returns cannot time the tiles,
    // because a lane takes the next tile's words as soon as its coefficient
    // buffer has room, up to a tile ahead of its pixels. At a band change the
    // new band's first line 0 is written after the lines that the previous
    // band left, so that interval also holds their drain.
    task automatic measure_block_cycles(bit enforce);
        int worst;
        int measured;
        step("measuring block cycles from the write addresses of the lines that tiles finish, over every band");
        worst = 0;
        measured = 0;
        for (int k = 0; k < 4; k++) begin
            int separation_worst;
            int windows;
            int changes;
            separation_worst = 0;
            windows = 0;
            changes = 0;
            if (separation_enabled[k])
                measure_separation(k, separation_worst, windows, changes);
            $display("  separation %0d: %0d tiles, %s, at most %0d cycles a block over %0d intervals, %0d of them across a band change",
                     k, dma.tile_total[k], pick(carries_dense_tiles(k), "carries dense tiles", "no dense tiles"), separation_worst,
                     windows, changes);
            if (separation_enabled[k] && dma.tile_total[k] >= 4) begin
                measured++;
                if (separation_worst > worst)
                    worst = separation_worst;
                if (enforce) begin
                    expect_true(windows > 0, $sformatf("separation %0d has no tile interval to measure", k));
                    expect_true(changes > 0, $sformatf("separation %0d has no band change to measure", k));
                    expect_true(separation_worst <= 66, $sformatf("separation %0d took %0d cycles for a block, more than 66", k, separation_worst));
                end
            end
        end
        if (enforce) begin
            expect_true(measured > 0, "no separation had four tiles to measure");
            block_cycles_figure = worst;
            $display("FIGURE block_cycles %0d", worst);
        end
    endtask

    // Time the segments that the tiles of every band finish
    task automatic measure_separation(int k, output int separation_worst, output int windows, output int changes);
        longint address_cycle [logic [31:0]];
        int offset;
        int pitch;
        int band_register;
        bit band_open;
        int previous_tile;
        int previous_band;
        longint previous_cycle;
        separation_worst = 0;
        windows = 0;
        changes = 0;
        offset = int'(written_value[separation_register(k, SEP_OFFSET)] & 32'h7FF);
        pitch = int'(written_value[separation_register(k, SEP_PITCH)] & 32'h00FF_FFC0);
        band_register = int'(written_value[separation_register(k, SEP_BAND)] & 32'hF);

        // Index the write address times
        for (int i = 0; i < memory.burst_count && i < memory.MAX_BURSTS; i++)
            if (int'(memory.burst_id[i]) == k)
                address_cycle[memory.burst_address[i]] = memory.burst_address_cycle[i];

        // Compare consecutive tiles that finish a segment, in stream order
        band_open = 0;
        previous_tile = -1;
        previous_band = -1;
        previous_cycle = 0;
        for (int n = 0; n < dma.tile_total[k]; n++) begin
            logic [15:0] tag;
            int first_position;
            int segment;
            int band;
            logic [31:0] line_address;
            tag = dma.tile_tag[k][n];
            band = int'(tag[15:12]);
            if (tag[10])
                band_open = 1;
            if (!band_open)
                continue;
            if (tag[11])
                band_open = 0;

            // Find the segment whose last byte the tile covers
            first_position = 32 * int'(tag[9:0]) + offset;
            segment = (first_position + 32) / 64 - 1;
            if (segment < 0 || 64 * segment + 63 < first_position)
                continue;
            line_address = separation_base[k] + 32'(((band - band_register) & 15) * 32 * pitch) + 32'(64 * segment);
            if (!address_cycle.exists(line_address))
                continue;

            // Report the interval from the tile before
            if (previous_tile >= 0) begin
                longint interval;
                int per_block;
                interval = address_cycle[line_address] - previous_cycle;
                per_block = int'((interval + 16 * (n - previous_tile) - 1) / (16 * (n - previous_tile)));
                $display("    separation %0d tiles %0d to %0d%s: %0d cycles, %0d a block", k, previous_tile, n,
                         pick(band != previous_band, " across a band change", ""), interval, per_block);
                if (per_block > separation_worst)
                    separation_worst = per_block;
                windows++;
                if (band != previous_band)
                    changes++;
            end
            previous_tile = n;
            previous_band = band;
            previous_cycle = address_cycle[line_address];
        end
    endtask

    // Clean runs over one case
    task automatic test_plain();
        start_run();
        wait_traffic_done();
        check_run();
    endtask

    task automatic test_basic();
        reset_both();
        check_identity();
        sweep_registers();
        apply_case_registers();
        read_back_case(7, "after loading");
        start_traffic();
        wait_traffic_done();
        check_run();
    endtask

    // Clear the sticky status bits with write 1 to clear
    task automatic clear_status();
        step("clearing SEP_STATUS and each lane's STATUS");
        irq_mode = 2;
        for (int k = 0; k < 4; k++) begin
            apb_write(lane_register(k, LANE_STATUS), 32'h0000_0000, 0, $sformatf("lane %0d STATUS", k));
            apb_read_check(lane_register(k, LANE_STATUS), {28'h0, 2'b10, expected_status[k][1:0]},
                           $sformatf("lane %0d STATUS after writing zeros", k));
            apb_write(lane_register(k, LANE_STATUS), 32'hFFFF_FFFF, 0, $sformatf("lane %0d STATUS", k));
            apb_read_check(lane_register(k, LANE_STATUS), 32'h0000_0008, $sformatf("lane %0d STATUS after write 1 to clear", k));
            apb_write(separation_register(k, SEP_STATUS), 32'hFFFF_FFFF, 0, $sformatf("SEP_STATUS of separation %0d", k));
            apb_read_check(separation_register(k, SEP_STATUS), 32'h0, $sformatf("SEP_STATUS of separation %0d after write 1 to clear", k));
        end
        apb_read_check(IRQ_PENDING, 32'h0, "IRQ_PENDING after clearing");
        repeat (8) @(posedge pclk);
        irq_mode = 0;
        repeat (8) @(posedge pclk);
    endtask

    // Chunks outside the rules at the end of a clean run
    task automatic test_stream_rules();
        test_plain();
        step("sending a three-beat chunk of empty beats to separation 1");
        irq_mode = 2;
        dma.running = 0;
        dma.send_extra(2'd1, 1'b0, 16'h0000);
        dma.send_extra(2'd1, 1'b0, 16'h0000);
        dma.send_extra(2'd1, 1'b1, 16'h0000);
        wait_extra_beats();
        expect_true(dma.credits_returned[1] == dma.chunks_sent[1],
                    $sformatf("separation 1 got %0d credits for %0d chunks after a three-beat chunk", dma.credits_returned[1], dma.chunks_sent[1]));
        expected_status[1] = expected_status[1] | 32'h8;

        // Send a chunk to a disabled separation, which takes it without a credit
        step("sending a chunk to separation 2 after disabling it");
        apb_write(separation_register(2, SEP_CTRL), 32'h0, 0, "SEP_CTRL");
        dma.send_extra(2'd2, 1'b1, 16'hFFFF);
        wait_extra_beats();
        expect_true(dma.credits_returned[2] == dma.chunks_sent[2] - 1,
                    $sformatf("separation 2 got %0d credits for %0d chunks, the last sent while disabled", dma.credits_returned[2], dma.chunks_sent[2]));
        check_status();
    endtask

    task automatic wait_extra_beats();
        for (int i = 0; i < 200 && !dma.extra_done(); i++)
            @(posedge clk);
        expect_true(dma.extra_done(), "the top did not take the extra beats");
        repeat (80) @(posedge clk);
    endtask

    // Abandon reported for one separation, as the case's status and count give it
    // The case must hold the values that the interface specification states,
    // so that a regenerated case cannot weaken the test.
    task automatic test_abandon(int k, logic [31:0] status, string what);
        step($sformatf("%s in separation %0d: expecting SEP_STATUS %h, SEP_ABANDONED 1 and irq", what, k, status));
        expect_true(expected_status[k] == status && expected_abandoned[k] == 1 && irq_enable_value[k],
                    $sformatf("case top_%s gives SEP_STATUS %h, SEP_ABANDONED %0d and IRQ_ENABLE %b for separation %0d",
                              case_name, expected_status[k], expected_abandoned[k], irq_enable_value, k));
        test_plain();
    endtask

    // Sustained workload with credits on a 12-cycle round trip
    task automatic test_workload();
        test_plain();
        measure_block_cycles(1);
    endtask

    // AXI stalls and an error response
    task automatic test_axi();
        logic [31:0] value;
        bit error;
        int separation;
        start_run();
        step("waiting for the error response");
        for (int i = 0; i < 400000 && !memory.injected; i++)
            @(posedge clk);
        expect_true(memory.injected, "the injected error response was never taken");
        separation = int'(memory.injected_id);
        step($sformatf("error response for separation %0d at %h", separation, memory.injected_address));
        irq_mode = 2;
        repeat (20) @(posedge clk);
        repeat (4) @(posedge pclk);

        // Check AXI_ERROR and the pending bit
        apb_read(separation_register(separation, SEP_STATUS), value, error);
        expect_true(!error && value[2] === 1'b1, $sformatf("SEP_STATUS of separation %0d read %h, expected AXI_ERROR", separation, value));
        apb_read(IRQ_PENDING, value, error);
        expect_true(!error && value[separation] === 1'b1, $sformatf("IRQ_PENDING read %h, expected bit %0d", value, separation));
        if (!irq_enable_value[separation]) begin
            repeat (2) @(posedge pclk);
            expect_true(irq === 1'b0, "irq is 1 before IRQ_ENABLE is set");
        end

        // Enable the interrupt and watch it rise
        apb_write(IRQ_ENABLE, {28'h0, irq_enable_value | (4'b0001 << separation)}, 0, "IRQ_ENABLE");
        for (int i = 0; i < 8 && irq !== 1'b1; i++)
            @(posedge pclk);
        expect_true(irq === 1'b1, "irq did not rise within 8 pclk cycles of IRQ_ENABLE");
        irq_mode = 1;

        // Write zeros and the other bits, which must leave AXI_ERROR
        apb_write(separation_register(separation, SEP_STATUS), 32'h0, 0, "SEP_STATUS");
        apb_write(separation_register(separation, SEP_STATUS), ~(32'h4 | expected_status[separation]), 0, "SEP_STATUS");
        apb_read(separation_register(separation, SEP_STATUS), value, error);
        expect_true(!error && value[2] === 1'b1, $sformatf("SEP_STATUS read %h after clearing other bits, expected AXI_ERROR", value));

        // Clear AXI_ERROR and watch irq fall
        irq_mode = 2;
        apb_write(separation_register(separation, SEP_STATUS), 32'h4, 0, "SEP_STATUS");
        for (int i = 0; i < 8 && irq !== 1'b0; i++)
            @(posedge pclk);
        expect_true(irq === 1'b0, "irq did not fall within 8 pclk cycles of clearing AXI_ERROR");
        apb_read(separation_register(separation, SEP_STATUS), value, error);
        expect_true(!error && value[2] === 1'b0, $sformatf("SEP_STATUS read %h after write 1 to clear, expected AXI_ERROR clear", value));
        apb_read(IRQ_PENDING, value, error);
        expect_true(!error && value[separation] === 1'b0, $sformatf("IRQ_PENDING read %h after clearing, expected bit %0d clear", value, separation));
        apb_write(IRQ_ENABLE, {28'h0, irq_enable_value}, 0, "IRQ_ENABLE");
        irq_mode = ((irq_enable_value & status_possible()) != 0) ? 2 : 0;

        // Check table writes while the stream still runs
        expect_true(memory.burst_count < expected_bursts, "the stream ended before the refused writes");
        refuse_writes_while_running();
        wait_traffic_done();
        check_run();
    endtask

    // Core reset during an APB write, for low_ns
    task automatic core_reset_during_write(real low_ns);
        logic [31:0] value;
        bit error;
        int waits;
        bit aborted;
        bit in_flight;
        bit burst_open;
        real fall_time;
        dma.probe = 1;
        fork
            apb_access(1, IRQ_ENABLE, 32'h0000_000F, 4'b1111, value, error, waits, aborted);
            begin
                wait (apb_in_access);
                @(posedge pclk);
                #(4.3);
                in_flight = apb_in_access;
                burst_open = memory.in_flight();
                rst_n = 1'b0;
                fall_time = $realtime;
                if (low_ns < 15.0) begin
                    #(low_ns);
                    rst_n = 1'b1;
                end
            end
        join
        expect_true(in_flight, "the core reset missed the APB write it was meant to meet");
        expect_true(!aborted, "the APB write met by the core reset did not end");
        step($sformatf("the APB write met by the core reset ended after %0d wait cycles with apb_pslverr %b; a burst was %s",
                       waits, error, pick(burst_open, "in flight", "not in flight")));

        // Check the port while the core is held
        if (low_ns >= 15.0) begin
            repeat (4) @(posedge pclk);
            apb_read_check(APB_STATUS, 32'h1, "APB_STATUS in core reset");
            apb_refused_at_once(0, separation_register(0, SEP_CTRL), "SEP_CTRL");
            apb_refused_at_once(1, IRQ_ENABLE, "IRQ_ENABLE");
            apb_refused_at_once(0, lane_register(1, 10'h040), "a lane window");
            while ($realtime < fall_time + low_ns)
                @(posedge pclk);
            #(4.1);
            dma.probe = 0;
            rst_n = 1'b1;

            // Access in the first pclk cycle after the reset ends
            step("accessing a core register in the first pclk cycle after rst_n rises");
            apb_access(1, IRQ_ENABLE, 32'h0000_0005, 4'b1111, value, error, waits, aborted);
            expect_true(error && waits == 0,
                        $sformatf("write just after rst_n rose ended after %0d wait cycles with apb_pslverr %b, expected at once with 1",
                                  waits, error));
        end
        dma.probe = 0;
        recover_after_core_reset();
    endtask

    // Retry a read until the core answers, then check that no write survived
    task automatic recover_after_core_reset();
        logic [31:0] value;
        bit error;
        int tries;
        error = 1;
        tries = 0;
        value = '0;
        while (error && tries < RECOVERY_TRIES) begin
            apb_read(IRQ_ENABLE, value, error);
            tries++;
        end
        step($sformatf("core answered after %0d reads", tries));
        expect_true(!error, "the core never answered after its reset");
        expect_true(value === 32'h0, $sformatf("IRQ_ENABLE read %h after the core reset, expected 0 (no write before or during it survives)", value));
        expect_true(core_up, "s_axis_tready is not up although the core answers APB");
        apb_read_check(APB_STATUS, 32'h0, "APB_STATUS after the core reset");
        apb_read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
        check_reset_values("after the core reset");
    endtask

    // Core reset alone, mid-traffic and mid-transfer
    task automatic test_core_reset();
        reset_both();
        check_identity();

        // Reset twice while the stream runs on empty tables, which decode every tile as an error
        for (int pass = 0; pass < 2; pass++) begin
            apply_separation_registers();
            start_traffic();
            if (pass == 0) begin
                wait_chunks(dma.chunks_total_enabled() / 2);
                step("pulsing rst_n for 5 ns during traffic and an APB write");
                core_reset_during_write(5.0);
            end else begin
                disable_mid_burst();
                wait_burst_in_flight();
                step("resetting the core for 400 ns during traffic, a burst and an APB write");
                core_reset_during_write(400.0);
            end
        end

        // Reload and run the case clean
        step("reloading the case after the core resets");
        apply_case_registers();
        start_traffic();
        wait_traffic_done();
        check_run();
    endtask

    // Disable the separation of a burst in flight, which must still send every burst it started
    task automatic disable_mid_burst();
        logic [1:0] separation;
        int waited;
        wait_burst_in_flight();
        separation = memory.waiting_id();
        step($sformatf("disabling separation %0d while its burst is in flight", separation));
        dma.enabled[separation] = 1'b0;
        apb_write(separation_register(int'(separation), SEP_CTRL), 32'h0, 0, "SEP_CTRL");
        waited = 0;
        while (memory.address_waiting(separation) && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        expect_true(!memory.address_waiting(separation),
                    $sformatf("a write address of separation %0d still waits for its data 400 cycles after the separation was disabled", separation));
    endtask

    // Write the global and separation registers of the case, leaving the lane tables empty
    task automatic apply_separation_registers();
        step("writing the separation registers of the case without the lane tables");
        for (int i = 1; i <= apb_count; i++)
            if (apb_table[i][47:32] < LANE_WINDOW)
                apb_write(apb_table[i][47:32], apb_table[i][31:0], 0, "a case register");
    endtask

    task automatic wait_chunks(int target);
        longint start;
        start = clk_cycle;
        while (dma.chunks_sent_enabled() < target && clk_cycle - start < 20000)
            @(posedge clk);
        expect_true(dma.chunks_sent_enabled() >= target, $sformatf("only %0d of %0d chunks went out", dma.chunks_sent_enabled(), target));
    endtask

    task automatic wait_burst_in_flight();
        longint start;
        start = clk_cycle;
        while (!memory.in_flight() && clk_cycle - start < 20000)
            @(posedge clk);
        expect_true(memory.in_flight(), "no burst was in flight to meet the core reset");
    endtask

    // APB reset alone during traffic and an APB write
    task automatic test_apb_reset();
        logic [31:0] original;
        logic [31:0] issued;
        logic [31:0] value;
        logic [31:0] again;
        bit error;
        int waits;
        bit aborted;
        bit in_flight;
        start_run();
        wait_bursts(expected_bursts / 4);
        for (int variant = 0; variant < 2; variant++) begin
            apb_read(IRQ_ENABLE, original, error);
            issued = original ^ (variant == 0 ? 32'hF : 32'h5);
            step($sformatf("resetting the APB side %0d cycles into a write of IRQ_ENABLE", 2 * variant));
            fork
                apb_access(1, IRQ_ENABLE, issued, 4'b1111, value, error, waits, aborted);
                begin
                    wait (apb_in_access);
                    repeat (2 * variant) @(posedge pclk);
                    #(2.7);
                    in_flight = apb_in_access;
                    presetn = 1'b0;
                end
            join
            expect_true(in_flight && aborted, "the APB reset missed the write it was meant to meet");
            repeat (3) @(posedge pclk);
            #(6.1);
            presetn = 1'b1;

            // Access in the first pclk cycle after the APB reset ends
            apb_access(0, IRQ_ENABLE, 32'h0, 4'b0000, value, error, waits, aborted);
            expect_true(!error && !aborted && (value === original || value === issued),
                        $sformatf("read just after presetn rose gave %h with apb_pslverr %b, expected %h or %h", value, error, original, issued));
            apb_read(IRQ_ENABLE, again, error);
            expect_true(!error && again === value, $sformatf("IRQ_ENABLE read %h, then %h", value, again));
            step($sformatf("the write met by the APB reset %s", pick(value === issued, "completed as issued", "had no effect")));
            apb_write(IRQ_ENABLE, {28'h0, irq_enable_value}, 0, "IRQ_ENABLE");
            apb_read_check(IRQ_ENABLE, {28'h0, irq_enable_value}, "IRQ_ENABLE");
        end
        apb_reset_during_lane_read();
        read_back_case(5, "after the APB resets");
        wait_traffic_done();
        check_run();
        test_mode_resets();
    endtask

    // Reset the APB side while the core waits for a lane's answer
    task automatic apb_reset_during_lane_read();
        logic [31:0] value;
        bit error;
        int waits;
        bit aborted;
        bit in_flight;
        logic [31:0] parameter_value;
        apb_read(lane_register(0, LANE_PARAM), parameter_value, error);
        expect_true(!error && parameter_value >= 96 && parameter_value <= 176,
                    $sformatf("lane 0 PARAM read %h with apb_pslverr %b, expected HUFF_SYMBOLS from 96 to 176", parameter_value, error));
        step("resetting the APB side one cycle into a read of lane 0 PARAM");
        fork
            apb_access(0, lane_register(0, LANE_PARAM), 32'h0, 4'b0000, value, error, waits, aborted);
            begin
                wait (apb_in_access);
                @(posedge pclk);
                #(2.7);
                in_flight = apb_in_access;
                presetn = 1'b0;
            end
        join
        expect_true(in_flight && aborted, "the APB reset missed the lane read it was meant to meet");
        repeat (3) @(posedge pclk);
        #(6.1);
        presetn = 1'b1;
        apb_read_check(lane_register(0, LANE_PARAM), parameter_value, "lane 0 PARAM after the APB reset");
        apb_read_check(ID, ID_VALUE, "ID after the APB reset");
    endtask

    // Apply both resets with test_mode at 1, which takes them past the synchronizers
    task automatic test_mode_resets();
        step("applying rst_n and presetn with test_mode at 1");
        apb_write(IRQ_ENABLE, 32'h0000_0005, 0, "IRQ_ENABLE");
        irq_mode = 2;
        @(posedge clk);
        #(1.3);
        test_mode = 1'b1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(1.0);
        expect_true(s_axis_tready === 1'b0 && m_axi_bready === 1'b0 && dma_credit === 4'b0000 && irq === 1'b0,
                    "a ready, a credit or irq is not 0 right after both resets fell in test mode");
        repeat (3) @(posedge clk);
        #(2.1);
        rst_n = 1'b1;
        presetn = 1'b1;
        for (int i = 0; i < 40 && !core_up; i++)
            @(posedge clk);
        expect_true(core_up, "the core did not leave the test mode reset");

        // Leave test mode once the synchronizers and the 16-cycle hold have released too
        repeat (24) @(posedge clk);
        test_mode = 1'b0;
        irq_mode = 0;
        apb_read_check(ID, ID_VALUE, "ID after the test mode resets");
        apb_read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the test mode resets");
        apb_read_check(APB_STATUS, 32'h0, "APB_STATUS after the test mode resets");
    endtask

    // Write tables and locked registers, which the running separations refuse
    task automatic refuse_writes_while_running();
        logic [15:0] register_address;
        logic [31:0] mask;
        bit done_range [0:3][0:3];
        int lane;
        int lane_address;
        int range;
        step("writing lane tables and locked registers of enabled separations");
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < 4; r++)
                done_range[k][r] = 0;
        foreach (written_value[address]) begin
            if (is_table(address)) begin
                lane = int'(address[13:12]);
                lane_address = int'(address[11:2]);
                range = lane_address < 'h080 ? 0 : lane_address < 'h090 ? 1 : lane_address < 'h100 ? 2 : 3;
                if (separation_enabled[lane] && !done_range[lane][range]) begin
                    mask = readback_mask(address);
                    apb_write(address, written_value[address] ^ mask, 1, $sformatf("a lane %0d table entry while enabled", lane));
                    apb_read_check(address, written_value[address] & mask, $sformatf("a lane %0d table entry after a refused write", lane));
                    done_range[lane][range] = 1;
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            if (separation_enabled[k]) begin
                expect_true(done_range[k][0] && done_range[k][1] && done_range[k][3], $sformatf("the case loads no tables for lane %0d", k));
                for (int r = 1; r < 6; r++) begin
                    if (r != 2) begin
                        register_address = separation_register(k, SEP_CTRL + 16'(4 * r));
                        mask = readback_mask(register_address);
                        apb_write(register_address, (written_value.exists(register_address) ? written_value[register_address] : 32'h0) ^ mask, 1,
                                  $sformatf("separation %0d register %0d while enabled", k, r));
                        apb_read_check(register_address, (written_value.exists(register_address) ? written_value[register_address] : 32'h0) & mask,
                                       $sformatf("separation %0d register %0d after a refused write", k, r));
                    end
                end
            end
        end
    endtask

    // Set the models for a run
    task automatic configure(int round_trip, int gap_percent, int awready_low, int wready_low, int response_delay, int seed);
        dma.round_trip = round_trip;
        dma.gap_percent = gap_percent;
        dma.random_state = 32'h1234_5678 ^ 32'(seed);
        memory.awready_low_percent = awready_low;
        memory.wready_low_percent = wready_low;
        memory.response_delay_max = response_delay;
        memory.random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
        $display("  DMA round trip %0d cycles, gaps %0d%%, awready low %0d%%, wready low %0d%%, response delay up to %0d",
                 round_trip, gap_percent, awready_low, wready_low, response_delay);
    endtask

    // Hold m_axi_wready mostly low for a while, so that the writers wait for halves and the pixel links back up
    task automatic throttle_write_data(int after_bursts, int cycles, int percent);
        memory.throttle_after = after_bursts;
        memory.throttle_cycles = cycles;
        memory.throttle_percent = percent;
        $display("  wready low %0d%% for %0d cycles after burst %0d", percent, cycles, after_bursts);
    endtask

    // End the run with a summary
    task automatic finish_run();
        int total;
        total = errors + dma.errors + memory.errors + dma.load_errors;
        $display("");
        $display("Summary of test %s on case top_%s", test_name, case_name);
        $display("  %0d APB accesses, %0d stream beats in %0d chunks, %0d credits returned, %0d bursts compared",
                 apb_accesses, beats_run, chunks_run, credits_run, bursts_compared);
        $display("  %0d checks, %0d mismatches in the bench, %0d in the DMA model, %0d in the AXI model",
                 checks, errors, dma.errors + dma.load_errors, memory.errors);
        if (block_cycles_figure >= 0)
            $display("  block cycles %0d", block_cycles_figure);
        if (total == 0 && checks > 0 && bursts_compared > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Run one named test
    task automatic run_test(string name);
        test_name = name;
        case (test_name)
            "offset10", "offset16", "offset28", "lastseg", "errors", "tkeep", "workload", "abandon", "restart": case_name = test_name;
            "axi", "core_reset", "apb_reset": case_name = "control";
            default: case_name = "basic";
        endcase
        step($sformatf("test %s on case top_%s, clk period %0.3f ns", test_name, case_name, clk_period));

        // Leave irq unchecked until the reset, since a test before may have left it set
        irq_mode = 2;
        load_case();
        case (test_name)
            "basic": begin
                configure(12, 0, 0, 0, 3, 1);
                test_basic();
            end
            "offset10": begin
                configure(12, 0, 0, 10, 2, 2);
                throttle_write_data(100, 3000, 90);
                test_plain();
                measure_block_cycles(0);
            end
            "offset16": begin
                configure(16, 10, 0, 0, 4, 3);
                test_plain();
                measure_block_cycles(0);
            end
            "offset28": begin
                configure(20, 0, 20, 0, 2, 4);
                test_plain();
                measure_block_cycles(0);
            end
            "lastseg": begin
                configure(12, 5, 0, 25, 20, 5);
                test_plain();
            end
            "errors": begin
                configure(12, 0, 10, 10, 3, 6);
                test_plain();
                clear_status();
            end
            "tkeep": begin
                configure(24, 30, 0, 0, 1, 7);
                test_stream_rules();
            end
            "axi": begin
                configure(12, 0, 30, 30, 6, 8);
                memory.inject_index = 3;
                memory.inject_response = 2'b10;
                test_axi();
            end
            "core_reset": begin
                configure(12, 0, 0, 50, 2, 9);
                test_core_reset();
            end
            "apb_reset": begin
                configure(12, 0, 0, 0, 2, 10);
                test_apb_reset();
            end
            "workload": begin
                configure(12, 0, 0, 10, 2, 12);
                test_workload();
            end
            "abandon": begin
                configure(12, 0, 0, 10, 2, 13);
                test_abandon(1, 32'h12, "abandon beat with no band open");
            end
            "restart": begin
                configure(12, 0, 0, 10, 2, 14);
                test_abandon(0, 32'h10, "band start inside an open band");
            end
            default: report($sformatf("unknown test %s", test_name));
        endcase
    endtask

    // Run the tests named by +test
    // +test takes one name or several separated by commas, which run in turn, each from its own reset.
    initial begin
        string tests;
        string names [$];
        int from;
        rst_n = 1'b0;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        apb_pstrb = '0;
        apb_pprot = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("test=%s", tests))
            tests = "basic";
        from = 0;
        for (int i = 0; i <= tests.len(); i++) begin
            if (i == tests.len() || tests[i] == ",") begin
                names.push_back(tests.substr(from, i - 1));
                from = i + 1;
            end
        end
        foreach (names[i])
            run_test(names[i]);
        test_name = tests;
        finish_run();
    end

endmodule
