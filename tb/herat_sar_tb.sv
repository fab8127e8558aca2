// Herat-SAR testbench

`timescale 1ns/1ps

module herat_sar_tb;

    // Case file sizes
    localparam int SCRIPT_DEPTH = 8192;
    localparam int RX_DEPTH = 131072;
    localparam int DSP_DEPTH = 65536;
    localparam int OUT_DEPTH = 131072;
    localparam int TX_DEPTH = 131072;
    localparam int MAX_RECORDS = 8192;
    localparam int MAX_PDU_BEATS = 1024;
    localparam int MAX_SEGMENT_BEATS = 64;
    localparam int CLASS_SLOTS = 16;

    // Register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_MTU = 16'h0004;
    localparam logic [15:0] ADDR_LOCAL_ID = 16'h0008;
    localparam logic [15:0] ADDR_TIMEOUT = 16'h000C;
    localparam logic [15:0] ADDR_TICK = 16'h0010;
    localparam logic [15:0] ADDR_STATUS = 16'h0014;
    localparam logic [15:0] ADDR_RX_BAD = 16'h0020;
    localparam logic [15:0] ADDR_RX_TIMEOUTS = 16'h0024;
    localparam logic [15:0] ADDR_TX_BAD = 16'h0028;
    localparam int CLASS_BASE = 16'h0100;
    localparam int CLASS_STRIDE = 16'h0020;
    localparam int OFFSET_QUANTUM = 0;
    localparam int OFFSET_RATE = 4;
    localparam int OFFSET_BURST = 8;
    localparam int OFFSET_RX_PDUS = 12;
    localparam int OFFSET_RX_LOST = 16;
    localparam int OFFSET_TX_SEGMENTS = 20;
    localparam int OFFSET_TX_PDUS = 24;
    localparam int OFFSET_TX_ABORTED = 28;

    // Script operations
    localparam int OP_END = 8'h00;
    localparam int OP_WRITE = 8'h01;
    localparam int OP_READ = 8'h02;
    localparam int OP_RX = 8'h03;
    localparam int OP_DSPIN = 8'h04;
    localparam int OP_DRAIN = 8'h05;
    localparam int OP_WAIT = 8'h06;
    localparam int OP_OUT_READY = 8'h07;
    localparam int OP_TX_READY = 8'h08;
    localparam int OP_RX_PACE = 8'h09;
    localparam int OP_DSP_PACE = 8'h0A;
    localparam int OP_HOOK = 8'h0B;
    localparam int OP_PHASE = 8'h0D;
    localparam int OP_WAIT_RX = 8'h0E;
    localparam int OP_WAIT_DSP = 8'h0F;
    localparam int OP_BOUNDS = 8'h11;
    localparam int OP_HEADER = 8'hF0;

    // Hooks
    localparam int HOOK_IDLE_START = 1;
    localparam int HOOK_IDLE_END = 2;
    localparam int HOOK_LOAD_START = 3;
    localparam int HOOK_LOAD_END = 4;
    localparam int HOOK_LATENCY_START = 5;
    localparam int HOOK_PHASE_SHIFT = 6;
    localparam int HOOK_LATENCY_END = 7;
    localparam int HOOK_RX_RESET = 10;
    localparam int HOOK_TX_RESET = 11;
    localparam int HOOK_REG_RESET_WRITE = 12;
    localparam int HOOK_REG_RESET_IDLE = 13;
    localparam int HOOK_CORE_RESET = 14;
    localparam int HOOK_CORE_RESET_ACKED = 15;
    localparam int HOOK_RX_RESET_QUIET = 16;
    localparam int HOOK_CORE_RESET_ALONE = 17;
    localparam int HOOK_CORE_RESET_WRITE = 18;
    localparam int HOOK_CORE_RESET_REPLAY = 19;
    localparam int HOOK_CORE_RESET_START = 25;
    localparam int HOOK_CLASS_READY = 24;
    localparam int HOOK_STALLS = 26;
    localparam int HOOK_RACE_CHECK = 20;
    localparam int HOOK_SHAPE_START = 21;
    localparam int HOOK_SHAPE_RATE = 22;
    localparam int HOOK_SHAPE_SHARE = 23;
    localparam int HOOK_BACK_TO_BACK = 30;
    localparam int HOOK_ROTATION_START = 31;
    localparam int HOOK_ROTATION_END = 32;

    // Record markers
    localparam logic [7:0] MARK_DSP = 8'hD1;
    localparam logic [7:0] MARK_OUT = 8'hE1;
    localparam logic [7:0] MARK_TX = 8'hE2;
    localparam logic [7:0] MARK_END = 8'hFF;

    // Clock periods
    localparam real LINK_PERIOD = 16.0;
    localparam real REG_PERIOD = 40.0;
    real core_period = 13.333;
    real rx_stretch = 0.0;

    // Ports
    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_rx_n = 1'b1;
    logic rst_tx_n = 1'b1;
    logic rst_reg_n = 1'b1;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;

    logic rx_valid = 1'b0;
    logic rx_ready;
    logic [63:0] rx_data = 64'd0;
    logic rx_sop = 1'b0;
    logic rx_eop = 1'b0;
    logic [2:0] rx_mod = 3'd0;
    logic rx_err = 1'b0;

    logic tx_valid;
    logic tx_ready = 1'b0;
    logic [63:0] tx_data;
    logic tx_sop;
    logic tx_eop;
    logic [2:0] tx_mod;
    logic tx_err;

    logic dsp_out_valid;
    logic dsp_out_ready = 1'b0;
    logic [63:0] dsp_out_data;
    logic dsp_out_sop;
    logic dsp_out_eop;
    logic [2:0] dsp_out_mod;
    logic [15:0] dsp_out_stream;
    logic [3:0] dsp_out_class;

    logic dsp_in_valid = 1'b0;
    logic dsp_in_ready;
    logic [63:0] dsp_in_data = 64'd0;
    logic dsp_in_sop = 1'b0;
    logic dsp_in_eop = 1'b0;
    logic [2:0] dsp_in_mod = 3'd0;
    logic [15:0] dsp_in_stream = 16'd0;
    logic [3:0] dsp_in_class = 4'd0;
    logic [15:0] dsp_in_class_ready;

    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [15:0] reg_addr = 16'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic reg_ack;
    logic [31:0] reg_rdata;

    herat_sar dut (
        .core_clk(core_clk),
        .rx_clk(rx_clk),
        .tx_clk(tx_clk),
        .reg_clk(reg_clk),
        .scan_clk(scan_clk),
        .rst_core_n(rst_core_n),
        .rst_rx_n(rst_rx_n),
        .rst_tx_n(rst_tx_n),
        .rst_reg_n(rst_reg_n),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_sop(rx_sop),
        .rx_eop(rx_eop),
        .rx_mod(rx_mod),
        .rx_err(rx_err),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_sop(tx_sop),
        .tx_eop(tx_eop),
        .tx_mod(tx_mod),
        .tx_err(tx_err),
        .dsp_out_valid(dsp_out_valid),
        .dsp_out_ready(dsp_out_ready),
        .dsp_out_data(dsp_out_data),
        .dsp_out_sop(dsp_out_sop),
        .dsp_out_eop(dsp_out_eop),
        .dsp_out_mod(dsp_out_mod),
        .dsp_out_stream(dsp_out_stream),
        .dsp_out_class(dsp_out_class),
        .dsp_in_valid(dsp_in_valid),
        .dsp_in_ready(dsp_in_ready),
        .dsp_in_data(dsp_in_data),
        .dsp_in_sop(dsp_in_sop),
        .dsp_in_eop(dsp_in_eop),
        .dsp_in_mod(dsp_in_mod),
        .dsp_in_stream(dsp_in_stream),
        .dsp_in_class(dsp_in_class),
        .dsp_in_class_ready(dsp_in_class_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    // ------------------------------------------------------------------
    // Errors and the verdict
    // ------------------------------------------------------------------

    string test_name = "";
    bit checks_on = 1'b0;
    int error_count = 0;
    bit bench_done = 1'b0;

    // Each kind of error, its text without numbers, is printed the first three times it is seen
    int error_kinds [string];

    task automatic finish_bench();
        if (bench_done) return;
        bench_done = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            foreach (error_kinds[kind]) $display("%6d x %s", error_kinds[kind], kind);
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        end
        $finish;
    endtask

    task automatic report_error(input string text);
        string kind;
        if (bench_done) return;
        error_count++;
        kind = "";
        foreach (text[i]) if (text[i] < "0" || text[i] > "9") kind = {kind, text[i]};
        if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
        error_kinds[kind]++;
        if (error_kinds[kind] <= 3) $display("ERROR at %t: %s", $realtime, text);
        if (error_kinds[kind] == 3) $display("(further errors of this kind are counted, not printed)");
        if (error_count >= 2000 || error_kinds.num() >= 40) begin
            $display("too many errors, stopping");
            finish_bench();
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks, each with a random phase
    // ------------------------------------------------------------------

    // The phases are drawn once the run's seed is set
    bit clocks_go = 1'b0;
    real core_phase = 0.0;
    real rx_phase = 0.0;
    real tx_phase = 0.0;
    real reg_phase = 0.0;

    initial begin : core_clock
        wait (clocks_go);
        #(core_phase);
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin : rx_clock
        wait (clocks_go);
        #(rx_phase);
        forever begin
            rx_clk = 1'b1;
            #(LINK_PERIOD / 2.0);
            rx_clk = 1'b0;
            #(LINK_PERIOD / 2.0 + rx_stretch);
            rx_stretch = 0.0;
        end
    end

    initial begin : tx_clock
        wait (clocks_go);
        #(tx_phase);
        forever begin
            tx_clk = 1'b1;
            #(LINK_PERIOD / 2.0);
            tx_clk = 1'b0;
            #(LINK_PERIOD / 2.0);
        end
    end

    initial begin : reg_clock
        wait (clocks_go);
        #(reg_phase);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD / 2.0);
        end
    end

    // Seed from the run's name, so each run has its own phases, and start the clocks
    task automatic start_clocks();
        int seed;
        int run_seed;
        seed = int'($urandom_range(0, 1000));
        foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
        if ($value$plusargs("seed=%d", run_seed)) seed = seed * 31 + run_seed;
        void'($urandom(seed));
        void'($value$plusargs("period_ns=%f", core_period));
        core_phase = core_period * real'($urandom_range(0, 999)) / 1000.0;
        rx_phase = LINK_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
        tx_phase = LINK_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
        reg_phase = REG_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
        clocks_go = 1'b1;
    endtask

    // With +sync_jitter every synchronizer takes one or two more cycles at random for each change, so each
    // crossing on a reset's path may take two cycles more than the interface document's bounds allow
    bit sync_jitter = 1'b0;
    int sync_slack = 0;

    // The bench must be built with SYNC_JITTER, from the bench defines in design.json, for sync_bit to take the
    // hook. A netlist, or the flat design that Yosys writes for mutants, keeps no sync_bit, and there the run goes
    // on as the plain test.
    task automatic start_sync_jitter();
        if (!$test$plusargs("sync_jitter")) return;
`ifndef SYNC_JITTER
        report_error("+sync_jitter given, but the bench was built without SYNC_JITTER");
        finish_bench();
`endif
        #0.001;
        if (sync_jitter_state::instances == 0) begin
            $display("+sync_jitter given, but no synchronizer in this build takes jitter: running as the plain %s test",
                     test_name);
            return;
        end
        sync_jitter = 1'b1;
        sync_slack = 2;
        $display("synchronizer jitter on in %0d synchronizers", sync_jitter_state::instances);
    endtask

    task automatic report_sync_jitter();
        if (!sync_jitter) return;
        $display("synchronizer jitter: %0d changes took one more cycle, %0d took two more",
                 sync_jitter_state::one_more, sync_jitter_state::two_more);
        if (sync_jitter_state::one_more == 0 || sync_jitter_state::two_more == 0)
            report_error("the synchronizer jitter delayed no change");
    endtask

    // Counters of clock edges
    longint core_cycle = 0;
    longint rx_cycle = 0;
    longint tx_cycle = 0;
    longint reg_cycle = 0;

    // Times of the last beat taken at an input and at an output, for draining
    real last_input_ns = 0.0;
    real last_output_ns = 0.0;

    // Counted with nonblocking updates, so every process at an edge reads the edges before it
    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;
    always @(posedge tx_clk) tx_cycle <= tx_cycle + 1;
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    logic [127:0] script_words [SCRIPT_DEPTH];
    logic [79:0] rx_words [RX_DEPTH];
    logic [63:0] dsp_words [DSP_DEPTH];
    logic [63:0] out_words [OUT_DEPTH];
    logic [63:0] tx_words [TX_DEPTH];

    // Transmit PDUs from the DSP
    int dsp_records = 0;
    int dsp_start [MAX_RECORDS];
    int dsp_flags [MAX_RECORDS];
    int dsp_class_of [MAX_RECORDS];
    int dsp_stream_of [MAX_RECORDS];
    int dsp_length [MAX_RECORDS];
    int dsp_beats [MAX_RECORDS];

    // Expected PDUs at dsp_out
    int out_records = 0;
    int out_start [MAX_RECORDS];
    bit out_optional [MAX_RECORDS];
    int out_class_of [MAX_RECORDS];
    int out_stream_of [MAX_RECORDS];
    int out_length [MAX_RECORDS];
    int out_beats [MAX_RECORDS];
    int out_queue [CLASS_SLOTS][$];

    // Expected segments at tx_
    int tx_records = 0;
    int tx_start [MAX_RECORDS];
    bit tx_optional [MAX_RECORDS];
    int tx_class_of [MAX_RECORDS];
    int tx_stream_of [MAX_RECORDS];
    int tx_payload [MAX_RECORDS];
    int tx_beats_of [MAX_RECORDS];
    int tx_queue [CLASS_SLOTS][$];

    int cases_classes = 0;
    logic [15:0] class_mask = 16'd0;
    int watchdog_us = 0;
    real watchdog_end_ns = 0.0;

    // Ends of the case records, where the phases after the script add their own
    int own_dsp_end = 0;
    int own_out_end = 0;
    int own_tx_end = 0;
    bit tx_arrived [MAX_RECORDS];
    int phase_count = 0;

    task automatic load_cases();
        string folder;
        int index;
        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < SCRIPT_DEPTH; i++) script_words[i] = '0;
        for (int i = 0; i < DSP_DEPTH; i++) dsp_words[i] = {MARK_END, 56'd0};
        for (int i = 0; i < OUT_DEPTH; i++) out_words[i] = {MARK_END, 56'd0};
        for (int i = 0; i < TX_DEPTH; i++) tx_words[i] = {MARK_END, 56'd0};
        $readmemh({folder, "script.hex"}, script_words);
        $readmemh({folder, "rx.hex"}, rx_words);
        $readmemh({folder, "dspin.hex"}, dsp_words);
        $readmemh({folder, "out.hex"}, out_words);
        $readmemh({folder, "tx.hex"}, tx_words);

        if (script_words[0][127:120] != OP_HEADER) begin
            report_error({"no case header in ", folder, "script.hex"});
            finish_bench();
        end
        cases_classes = int'(script_words[0][95:64]);
        for (int c = 0; c < 16; c++) class_mask[c] = c < cases_classes;
        watchdog_us = int'(script_words[0][63:32]);

        // Index the DSP PDUs
        index = 0;
        while (index < DSP_DEPTH && dsp_words[index][63:56] == MARK_DSP) begin
            dsp_start[dsp_records] = index + 1;
            dsp_flags[dsp_records] = int'(dsp_words[index][55:52]);
            dsp_class_of[dsp_records] = int'(dsp_words[index][51:48]);
            dsp_stream_of[dsp_records] = int'(dsp_words[index][47:32]);
            dsp_length[dsp_records] = int'(dsp_words[index][31:16]);
            dsp_beats[dsp_records] = int'(dsp_words[index][15:0]);
            index += 1 + dsp_beats[dsp_records];
            dsp_records++;
        end
        own_dsp_end = index;

        // Index the expected PDUs
        index = 0;
        while (index < OUT_DEPTH && out_words[index][63:56] == MARK_OUT) begin
            out_start[out_records] = index + 1;
            out_optional[out_records] = out_words[index][55];
            out_class_of[out_records] = int'(out_words[index][51:48]);
            out_stream_of[out_records] = int'(out_words[index][47:32]);
            out_length[out_records] = int'(out_words[index][31:16]);
            out_beats[out_records] = int'(out_words[index][15:0]);
            out_queue[out_class_of[out_records]].push_back(out_records);
            index += 1 + out_beats[out_records];
            out_records++;
        end
        own_out_end = index;

        // Index the expected segments
        index = 0;
        while (index < TX_DEPTH && tx_words[index][63:56] == MARK_TX) begin
            tx_start[tx_records] = index + 1;
            tx_optional[tx_records] = tx_words[index][55];
            tx_class_of[tx_records] = int'(tx_words[index][51:48]);
            tx_stream_of[tx_records] = int'(tx_words[index][47:32]);
            tx_payload[tx_records] = int'(tx_words[index][31:16]);
            tx_beats_of[tx_records] = int'(tx_words[index][15:0]);
            tx_queue[tx_class_of[tx_records]].push_back(tx_records);
            index += 1 + tx_beats_of[tx_records];
            tx_records++;
        end
        own_tx_end = index;

        $display("loaded %s: %0d DSP PDUs, %0d expected PDUs, %0d expected segments", folder, dsp_records,
                 out_records, tx_records);
    endtask

    // ------------------------------------------------------------------
    // Reset state as seen by the checkers
    // ------------------------------------------------------------------

    // The core and its initialisation: ports stay closed until the sweep is done.
    bit core_in_reset = 1'b1;
    longint core_release_cycle = 0;
    longint core_assert_rx_cycle = 0;
    longint core_assert_tx_cycle = 0;
    longint core_assert_reg_cycle = 0;
    int rx_core_reset_beats = 0;
    bit dsp_in_opened = 1'b0;
    bit dsp_in_stalled = 1'b0;
    bit dsp_in_stall_waiting = 1'b0;
    longint dsp_in_stall_start = 0;
    longint dsp_in_stall_end = -10;
    longint dsp_in_stall_until = -1;
    longint dsp_last_start_cycle = -10;
    int dsp_in_stalls = 0;
    bit rx_reset_seen = 1'b0;
    longint rx_release_cycle = 0;
    bit rx_opened = 1'b1;
    longint rx_beats_since_reset = 0;

    always @(negedge rst_core_n) begin
        core_in_reset = 1'b1;
        dsp_in_opened = 1'b0;
        dsp_in_stalled = 1'b0;
        core_assert_rx_cycle = rx_cycle;
        core_assert_tx_cycle = tx_cycle;
        core_assert_reg_cycle = reg_cycle;
    end

    always @(posedge rst_core_n) begin
        core_in_reset = 1'b0;
        core_release_cycle = core_cycle;
    end

    always @(negedge rst_rx_n) begin
        rx_reset_seen = 1'b1;
        rx_opened = 1'b0;
        rx_beats_since_reset = 0;
    end

    always @(posedge rst_rx_n) begin
        rx_release_cycle = rx_cycle;
    end

    function automatic bit core_initialising();
        return core_in_reset || (core_cycle - core_release_cycle < 500);
    endfunction

    // Ports closed during reset and initialisation. After it dsp_in_ready falls only for a segment start that came
    // in the cycle after another start, whose room may have gone to that earlier start before dsp_in_class_ready
    // counted it. A start held in the block during such a wait, or sent just after it, may wait again when its
    // bit has fallen meanwhile. Each wait begins within a few cycles of the start that causes it.
    always @(posedge core_clk) begin
        if (checks_on && !bench_done) begin
            if (core_initialising()) begin
                if (dsp_in_ready === 1'b1) report_error("dsp_in_ready is 1 during core reset or initialisation");
                if (dsp_in_class_ready !== 16'd0)
                    report_error($sformatf("dsp_in_class_ready is %h during core reset or initialisation",
                                           dsp_in_class_ready));
                if (dsp_out_valid === 1'b1) report_error("dsp_out_valid is 1 during core reset or initialisation");
            end
            if (!core_in_reset) begin
                if (dsp_in_opened && dsp_in_ready !== 1'b1) begin
                    if (!dsp_in_stalled) begin
                        dsp_in_stall_start = core_cycle;
                        dsp_in_stall_waiting = core_cycle <= dsp_in_stall_until;
                        if (!dsp_in_stall_waiting)
                            report_error($sformatf("dsp_in_ready fell after initialisation with no start waiting (dsp_in_valid %b class %0d sop %b, class ready %h)",
                                                   dsp_in_valid, dsp_in_class, dsp_in_sop, dsp_in_class_ready));
                    end
                    dsp_in_stalled = 1'b1;
                end else if (dsp_in_stalled) begin
                    dsp_in_stalled = 1'b0;
                    if (dsp_in_stall_waiting) begin
                        dsp_in_stall_end = core_cycle;
                        if (dsp_last_start_cycle >= dsp_in_stall_start - 2) dsp_in_stall_until = core_cycle + 4;
                        dsp_in_stalls++;
                        $display("%t: dsp_in_ready was 0 for %0d core cycles behind a start that waited for room",
                                 $realtime, core_cycle - dsp_in_stall_start);
                    end
                end
                if (dsp_in_ready === 1'b1) dsp_in_opened = 1'b1;
                if ((dsp_in_class_ready & ~class_mask) != 16'd0)
                    report_error($sformatf("dsp_in_class_ready has bits above the classes set: %h",
                                           dsp_in_class_ready));
                if (core_cycle - core_release_cycle == 2000 && !dsp_in_opened)
                    report_error("dsp_in_ready did not rise within 2000 core cycles of the core reset's release");
            end
        end
    end

    // The receive port follows its own reset, and the core's through a synchronizer, so from the third rx_clk edge
    // after rst_core_n asserts it takes no beat. A short core reset can end before that edge.
    always @(posedge rx_clk) begin
        if (checks_on && !bench_done) begin
            if (!rst_rx_n && rx_ready === 1'b1) report_error("rx_ready is 1 during rst_rx_n");
            if (core_in_reset && rx_cycle - core_assert_rx_cycle >= 2 + sync_slack && rx_ready === 1'b1)
                report_error("rx_ready is 1 during rst_core_n");
            if (!core_in_reset && core_initialising() && rx_cycle - core_assert_rx_cycle >= 2 + sync_slack &&
                rx_ready === 1'b1)
                report_error("rx_ready is 1 during core initialisation");
            if (rst_rx_n && rx_ready === 1'b1) rx_opened = 1'b1;
            if (rst_rx_n && rx_reset_seen && !rx_opened && !core_initialising() &&
                rx_cycle - rx_release_cycle > 16 + 3 * sync_slack) begin
                report_error("rx_ready did not rise within 16 rx_clk cycles of the rst_rx_n release");
                rx_opened = 1'b1;
            end
        end
    end

    always @(posedge reg_clk) begin
        if (checks_on && !bench_done && !rst_reg_n && reg_ack === 1'b1) report_error("reg_ack is 1 during rst_reg_n");
    end

    // An access waits for the core to be ready, so reg_ack rises in a core reset only for an access that the core
    // had already done, whose acknowledge takes up to four reg_clk cycles to cross
    logic reg_ack_before = 1'b0;
    longint reg_ack_rise_cycle = 0;
    int reg_ack_count = 0;

    always @(posedge reg_clk) begin
        if (rst_reg_n && reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
            reg_ack_rise_cycle = reg_cycle;
            reg_ack_count++;
        end
        if (checks_on && !bench_done && rst_reg_n && reg_ack === 1'b1 && reg_ack_before !== 1'b1 &&
            reg_cycle - core_assert_reg_cycle > 4 + sync_slack) begin
            if (core_in_reset)
                report_error($sformatf("reg_ack rose %0d reg_clk cycles into a core reset",
                                       reg_cycle - core_assert_reg_cycle));
            if (!core_in_reset && core_initialising())
                report_error($sformatf("reg_ack rose %0d core cycles after the core reset's release, before STATUS.ready",
                                       core_cycle - core_release_cycle));
        end
        reg_ack_before = rst_reg_n ? reg_ack : 1'b0;
    end

    // ------------------------------------------------------------------
    // Register host, four-phase
    // ------------------------------------------------------------------

    bit reg_busy = 1'b0;
    bit reg_abort = 1'b0;
    bit reg_saw_ack = 1'b0;
    int reg_gap_max = 2;
    logic [31:0] expect_adjust [int];

    // Track the configuration that the drivers need
    int bench_mtu = 256;

    function automatic bit mtu_value_taken(input logic [31:0] value);
        return value >= 32 && value <= 256 && value[2:0] == 3'd0;
    endfunction

    task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done);
        int waited;
        while (reg_busy) @(negedge reg_clk);
        reg_busy = 1'b1;
        reg_abort = 1'b0;
        reg_saw_ack = 1'b0;
        rdata = 32'd0;
        done = 1'b0;
        repeat ($urandom_range(0, reg_gap_max)) @(negedge reg_clk);
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        forever begin
            @(posedge reg_clk);
            if (reg_abort) break;
            if (reg_ack === 1'b1) begin
                rdata = reg_rdata;
                done = 1'b1;
                reg_saw_ack = 1'b1;
                break;
            end
            waited++;
            if (waited > 4000) begin
                report_error($sformatf("no reg_ack for %s of %h after 4000 reg_clk cycles",
                                       write ? "a write" : "a read", addr));
                break;
            end
        end
        if (done && write && addr[15:2] == ADDR_MTU[15:2] && mtu_value_taken(data)) bench_mtu = int'(data);
        if (done && write) expect_adjust.delete(int'({addr[15:2], 2'b00}));
        if (!reg_abort) begin
            repeat ($urandom_range(0, reg_gap_max / 2)) @(negedge reg_clk);
            @(negedge reg_clk);
        end
        reg_req = 1'b0;
        reg_write = 1'($urandom);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
        if (done) begin
            waited = 0;
            forever begin
                @(posedge reg_clk);
                if (reg_abort || reg_ack !== 1'b1) break;
                waited++;
                if (waited > 4000) begin
                    report_error("reg_ack did not fall after reg_req fell");
                    break;
                end
            end
        end
        reg_busy = 1'b0;
    endtask

    task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        reg_access(1'b1, addr, data, unused, done);
    endtask

    task automatic reg_read_value(input logic [15:0] addr, output logic [31:0] data);
        bit done;
        reg_access(1'b0, addr, 32'd0, data, done);
    endtask

    function automatic string register_name(input logic [15:0] addr);
        int offset;
        int class_index;
        case ({addr[15:2], 2'b00})
            ADDR_ID: return "ID";
            ADDR_MTU: return "MTU";
            ADDR_LOCAL_ID: return "LOCAL_ID";
            ADDR_TIMEOUT: return "TIMEOUT";
            ADDR_TICK: return "TICK";
            ADDR_STATUS: return "STATUS";
            ADDR_RX_BAD: return "RX_BAD_SEGMENTS";
            ADDR_RX_TIMEOUTS: return "RX_TIMEOUTS";
            ADDR_TX_BAD: return "TX_BAD";
            default: ;
        endcase
        if (addr >= 16'(CLASS_BASE) && addr < 16'(CLASS_BASE + 16 * CLASS_STRIDE)) begin
            class_index = (int'(addr) - CLASS_BASE) / CLASS_STRIDE;
            offset = (int'(addr) - CLASS_BASE) % CLASS_STRIDE;
            case (offset & ~3)
                OFFSET_QUANTUM: return $sformatf("QUANTUM[%0d]", class_index);
                OFFSET_RATE: return $sformatf("RATE[%0d]", class_index);
                OFFSET_BURST: return $sformatf("BURST[%0d]", class_index);
                OFFSET_RX_PDUS: return $sformatf("RX_PDUS[%0d]", class_index);
                OFFSET_RX_LOST: return $sformatf("RX_LOST[%0d]", class_index);
                OFFSET_TX_SEGMENTS: return $sformatf("TX_SEGMENTS[%0d]", class_index);
                OFFSET_TX_PDUS: return $sformatf("TX_PDUS[%0d]", class_index);
                default: return $sformatf("TX_ABORTED[%0d]", class_index);
            endcase
        end
        return $sformatf("address %h", addr);
    endfunction

    task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] value;
        logic [31:0] target;
        bit done;
        reg_access(1'b0, addr, 32'd0, value, done);
        target = expected;
        if (expect_adjust.exists(int'({addr[15:2], 2'b00}))) target = expected + expect_adjust[int'({addr[15:2], 2'b00})];
        if (done && (value & mask) !== (target & mask))
            report_error($sformatf("%s reads %h, expected %h (mask %h)", register_name(addr), value, target, mask));
    endtask

    // Handshake rules seen from the host
    logic reg_req_seen = 1'b0;
    logic reg_ack_seen = 1'b0;

    always @(posedge reg_clk) begin
        if (checks_on && !bench_done && rst_reg_n) begin
            if (reg_ack === 1'b1 && reg_ack_seen !== 1'b1 && reg_req_seen !== 1'b1)
                report_error("reg_ack rose without reg_req");
            if (reg_ack !== 1'b1 && reg_ack_seen === 1'b1 && reg_req_seen === 1'b1 && reg_req)
                report_error("reg_ack fell while reg_req was still 1");
        end
        reg_req_seen = reg_req;
        reg_ack_seen = rst_reg_n ? reg_ack : 1'b0;
    end

    // ------------------------------------------------------------------
    // Link receive driver
    // ------------------------------------------------------------------

    int rx_next = 0;
    int rx_released = 0;
    int rx_idle_left = -1;
    bit rx_random_gaps = 1'b0;
    bit rx_idle_noise = 1'b1;
    bit rx_moved = 1'b0;
    bit rx_hold = 1'b0;
    int rx_segment_first = 0;
    int rx_segment_beat = 0;
    logic [63:0] rx_header = 64'd0;
    bit rx_in_segment = 1'b0;
    int rx_jump_from = -1;
    int rx_jump_to = -1;

    // Latency stamps: the rx_ edge of an end segment's last beat
    longint latency_core_mark = 0;
    bit latency_armed = 1'b0;
    bit latency_pending = 1'b0;
    int latency_worst = 0;
    int latency_samples = 0;

    // Steady-state segment measurement
    bit steady_measure = 1'b0;
    longint rx_last_eop_cycle = -1;
    int rx_steady_segments = 0;
    int rx_steady_worst = 0;
    int rx_warmup = 0;

    function automatic logic [79:0] rx_word(input int index);
        return rx_words[index];
    endfunction

    always @(posedge rx_clk) begin
        if (rx_valid && rx_ready === 1'b1 && rst_rx_n) begin
            rx_moved = 1'b1;
            rx_beats_since_reset++;
            if (core_in_reset) rx_core_reset_beats++;
            last_input_ns = $realtime;
            if (rx_sop) begin
                rx_segment_first = rx_next;
                rx_segment_beat = 0;
                rx_header = rx_data;
                rx_in_segment = 1'b1;
            end
            rx_segment_beat++;
            if (rx_eop) begin
                rx_in_segment = 1'b0;
                if (latency_armed && rx_header[54] && rx_segment_beat >= 3) begin
                    latency_core_mark = core_cycle;
                    latency_pending = 1'b1;
                end
                if (steady_measure && rx_segment_beat == 34) begin
                    if (rx_last_eop_cycle >= 0) begin
                        if (rx_warmup > 0) begin
                            rx_warmup--;
                        end else begin
                            rx_steady_segments++;
                            if (int'(rx_cycle - rx_last_eop_cycle) > rx_steady_worst)
                                rx_steady_worst = int'(rx_cycle - rx_last_eop_cycle);
                        end
                    end
                    rx_last_eop_cycle = rx_cycle;
                end else begin
                    rx_last_eop_cycle = -1;
                end
            end
        end
    end

    always @(negedge rx_clk) begin
        logic [79:0] word;
        if (rx_moved) begin
            rx_moved = 1'b0;
            rx_valid = 1'b0;
            rx_next++;
            rx_idle_left = -1;
        end
        if (rx_next == rx_jump_from) begin
            rx_next = rx_jump_to;
            rx_jump_from = -1;
        end
        if (!rx_valid && !rx_hold) begin
            if (rx_next < rx_released) begin
                word = rx_word(rx_next);
                if (rx_idle_left < 0) rx_idle_left = int'(word[79:72]) + (rx_random_gaps ? $urandom_range(0, 3) : 0);
                if (rx_idle_left == 0) begin
                    rx_valid = 1'b1;
                    rx_data = word[63:0];
                    rx_err = word[71];
                    rx_sop = word[70];
                    rx_eop = word[69];
                    rx_mod = word[66:64];
                end else begin
                    rx_idle_left--;
                end
            end
        end
        if (!rx_valid && rx_idle_noise) begin
            rx_data = {$urandom, $urandom};
            rx_sop = 1'($urandom);
            rx_eop = 1'($urandom);
            rx_mod = 3'($urandom);
            rx_err = 1'($urandom);
        end else if (!rx_valid) begin
            rx_data = 64'd0;
            rx_sop = 1'b0;
            rx_eop = 1'b0;
            rx_mod = 3'd0;
            rx_err = 1'b0;
        end
    end

    // Present a beat at once and hold it (used across resets)
    task automatic rx_present(input int index);
        logic [79:0] word;
        word = rx_word(index);
        rx_next = index;
        rx_idle_left = 0;
        rx_valid = 1'b1;
        rx_data = word[63:0];
        rx_err = word[71];
        rx_sop = word[70];
        rx_eop = word[69];
        rx_mod = word[66:64];
    endtask

    // Index of the first sop at or after a beat
    function automatic int rx_next_sop(input int index);
        int at;
        at = index;
        while (at < rx_released && !rx_words[at][70]) at++;
        return at;
    endfunction

    // ------------------------------------------------------------------
    // DSP transmit driver
    // ------------------------------------------------------------------

    int dsp_released = 0;
    int dsp_finished_count = 0;
    int dsp_pending [CLASS_SLOTS][$];
    int dsp_order [$];
    int dsp_open [CLASS_SLOTS];
    int dsp_beat [CLASS_SLOTS];
    int dsp_segment_class = -1;
    int dsp_beat_total = 0;
    bit dsp_mixed = 1'b0;
    bit dsp_random_gaps = 1'b0;
    bit dsp_moved = 1'b0;
    int dsp_on_port = -1;

    // Crossing of whole 256-byte PDUs
    longint dsp_pdu_first_cycle [CLASS_SLOTS];
    int dsp_fast_pdus = 0;
    int dsp_slow_pdus = 0;

    // Shaping statistics: segment starts per class on dsp_in
    longint shape_starts [CLASS_SLOTS][$];

    initial begin
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            dsp_open[c] = -1;
            dsp_beat[c] = 0;
            dsp_pdu_first_cycle[c] = 0;
        end
    end

    task automatic dsp_release(input int count);
        for (int i = 0; i < count && dsp_released < dsp_records; i++) begin
            dsp_pending[dsp_class_of[dsp_released]].push_back(dsp_released);
            dsp_order.push_back(dsp_released);
            dsp_released++;
        end
    endtask

    function automatic bit dsp_segment_start(input int beat);
        return ((beat * 8) % bench_mtu) == 0;
    endfunction

    function automatic bit dsp_class_may_start(input int class_index, input int record);
        if (class_index >= cases_classes) return 1'b1;
        if ((dsp_flags[record] & 1) != 0) return 1'b1;
        return dsp_in_class_ready[class_index] === 1'b1;
    endfunction

    // Record of the class's open PDU, or its next pending one
    function automatic int dsp_candidate(input int class_index);
        if (dsp_open[class_index] >= 0) return dsp_open[class_index];
        if (dsp_pending[class_index].size() > 0) return dsp_pending[class_index][0];
        return -1;
    endfunction

    task automatic dsp_present(input int class_index);
        int record;
        int beat;
        bit last;
        record = dsp_candidate(class_index);
        if (dsp_open[class_index] < 0) begin
            void'(dsp_pending[class_index].pop_front());
            dsp_open[class_index] = record;
            dsp_beat[class_index] = 0;
        end
        beat = dsp_beat[class_index];
        last = (beat == dsp_beats[record] - 1);
        dsp_on_port = class_index;
        dsp_in_valid = 1'b1;
        dsp_in_data = dsp_words[dsp_start[record] + beat];
        dsp_in_sop = (beat == 0) && ((dsp_flags[record] & 2) == 0);
        dsp_in_eop = last && ((dsp_flags[record] & 4) == 0);
        dsp_in_mod = dsp_in_eop ? 3'(dsp_length[record] % 8) : 3'd0;
        dsp_in_stream = 16'(dsp_stream_of[record]);
        dsp_in_class = 4'(class_index);
        if (last || ((beat + 1) * 8) % bench_mtu == 0) dsp_segment_class = -1;
        else dsp_segment_class = class_index;
    endtask

    always @(posedge core_clk) begin
        if (dsp_in_valid && dsp_in_ready === 1'b1 && rst_core_n) begin
            dsp_moved = 1'b1;
            dsp_beat_total++;
            last_input_ns = $realtime;
            if (dsp_on_port >= 0 && dsp_open[dsp_on_port] >= 0) begin
                if (dsp_in_sop) dsp_pdu_first_cycle[dsp_on_port] = core_cycle;
                if (dsp_segment_start(dsp_beat[dsp_on_port])) begin
                    shape_starts[dsp_on_port].push_back(core_cycle);

                    // A start right after another, or just after a wait, may wait for room
                    if (dsp_last_start_cycle == core_cycle - 1 || core_cycle <= dsp_in_stall_end + 3)
                        dsp_in_stall_until = core_cycle + 4;
                    dsp_last_start_cycle = core_cycle;
                end
                if (dsp_in_eop && dsp_length[dsp_open[dsp_on_port]] == 256 && bench_mtu == 256) begin
                    if (core_cycle - dsp_pdu_first_cycle[dsp_on_port] == 31) dsp_fast_pdus++;
                    else dsp_slow_pdus++;
                end
            end
        end
    end

    always @(negedge core_clk) begin
        int chosen;
        int candidates [$];
        int record;
        if (dsp_moved) begin
            dsp_moved = 1'b0;
            dsp_in_valid = 1'b0;
            if (dsp_on_port >= 0 && dsp_open[dsp_on_port] >= 0) begin
                dsp_beat[dsp_on_port]++;
                if (dsp_beat[dsp_on_port] >= dsp_beats[dsp_open[dsp_on_port]]) begin
                    for (int i = 0; i < dsp_order.size(); i++) begin
                        if (dsp_order[i] == dsp_open[dsp_on_port]) begin
                            dsp_order.delete(i);
                            break;
                        end
                    end
                    dsp_open[dsp_on_port] = -1;
                    dsp_finished_count++;
                end
            end
        end
        if (!dsp_in_valid && !(dsp_random_gaps && $urandom_range(0, 3) == 0)) begin
            if (dsp_segment_class >= 0) begin
                dsp_present(dsp_segment_class);
            end else begin
                candidates.delete();
                for (int c = 0; c < CLASS_SLOTS; c++) begin
                    record = dsp_candidate(c);
                    if (record < 0) continue;
                    if (!dsp_mixed && (dsp_order.size() == 0 || record != dsp_order[0])) continue;
                    if (!dsp_class_may_start(c, record)) continue;
                    candidates.push_back(c);
                end
                if (candidates.size() > 0) begin
                    chosen = candidates[$urandom_range(0, candidates.size() - 1)];
                    dsp_present(chosen);
                end
            end
        end
        if (!dsp_in_valid) begin
            dsp_in_data = 64'd0;
            dsp_in_sop = 1'b0;
            dsp_in_eop = 1'b0;
            dsp_in_mod = 3'd0;
        end
    end

    function automatic bit dsp_idle();
        return dsp_order.size() == 0 && !dsp_in_valid;
    endfunction

    // Abandon every PDU on dsp_in (core reset)
    task automatic dsp_flush();
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            dsp_open[c] = -1;
            dsp_beat[c] = 0;
            dsp_pending[c].delete();
        end
        dsp_order.delete();
        dsp_segment_class = -1;
        dsp_in_valid = 1'b0;
        dsp_moved = 1'b0;
        dsp_on_port = -1;
    endtask

    // ------------------------------------------------------------------
    // DSP output monitor
    // ------------------------------------------------------------------

    // Classes in the order they were served, at dsp_out and at tx_
    int out_served [$];
    int tx_served [$];

    int out_ready_mode = 1;
    bit out_in_pdu = 1'b0;
    bit out_ready_held = 1'b0;
    logic [63:0] out_pdu [MAX_PDU_BEATS];
    int out_count = 0;
    int out_pdu_class = 0;
    int out_pdu_stream = 0;
    longint out_first_cycle = 0;
    int out_received = 0;
    int out_skipped = 0;
    int out_received_optional = 0;
    int out_fast_pdus = 0;
    logic [1:0] out_ready_history = 2'b00;

    always @(negedge core_clk) begin
        case (out_ready_mode)
            0: dsp_out_ready = 1'b0;
            1: dsp_out_ready = 1'b1;
            default: dsp_out_ready = ($urandom_range(0, 99) < 65);
        endcase
    end

    function automatic logic [63:0] byte_mask(input int bytes);
        logic [63:0] mask;
        mask = '0;
        for (int i = 0; i < 8; i++) if (i < bytes) mask[i*8 +: 8] = 8'hFF;
        return mask;
    endfunction

    task automatic out_finish_pdu(input int mod);
        int length;
        int record;
        int matched;
        string where;
        length = (out_count - 1) * 8 + (mod == 0 ? 8 : mod);
        where = $sformatf("dsp_out PDU class %0d stream %0d length %0d", out_pdu_class, out_pdu_stream, length);

        // Find the expected PDU, passing over optional ones that did not come
        record = -1;
        while (out_queue[out_pdu_class].size() > 0) begin
            record = out_queue[out_pdu_class][0];
            if (out_optional[record] && (out_stream_of[record] != out_pdu_stream || out_length[record] != length)) begin
                void'(out_queue[out_pdu_class].pop_front());
                out_skipped++;
                record = -1;
                continue;
            end
            break;
        end
        if (record < 0) begin
            report_error({where, " was not expected"});
            return;
        end
        void'(out_queue[out_pdu_class].pop_front());
        out_received++;
        out_served.push_back(out_pdu_class);
        if (out_optional[record]) out_received_optional++;
        if (out_stream_of[record] != out_pdu_stream || out_length[record] != length) begin
            report_error($sformatf("%s, expected stream %0d length %0d (PDU %0d)", where, out_stream_of[record],
                                   out_length[record], record));
            return;
        end
        matched = 1;
        for (int beat = 0; beat < out_count && matched == 1; beat++) begin
            logic [63:0] mask;
            mask = (beat == out_count - 1) ? byte_mask(length - beat * 8) : '1;
            if ((out_pdu[beat] & mask) !== (out_words[out_start[record] + beat] & mask)) begin
                report_error($sformatf("%s: beat %0d is %h, expected %h (PDU %0d)", where, beat, out_pdu[beat] & mask,
                                       out_words[out_start[record] + beat] & mask, record));
                matched = 0;
            end
        end
        if (length == 256 && out_ready_held && core_cycle - out_first_cycle == 31) out_fast_pdus++;
    endtask

    // The DSP takes every beat shown with dsp_out_valid. The block may show one in the cycle that begins at edge
    // n+1 only if dsp_out_ready was 1 at edge n, so a beat taken at edge n+2 needs ready at edge n.
    always @(posedge core_clk) begin
        bit ready_allowed;
        ready_allowed = out_ready_history[1];
        out_ready_history = {out_ready_history[0], dsp_out_ready};
        if (!checks_on || !rst_core_n || bench_done) begin
            if (out_in_pdu) $display("%t: dsp_out PDU cut by the core reset after %0d beats", $realtime, out_count);
            out_in_pdu = 1'b0;
        end else begin
            if (dsp_out_valid === 1'b1 && !ready_allowed)
                report_error("dsp_out_valid is 1 in the cycle after an edge that followed dsp_out_ready at 0");

            // A PDU with ready held goes in consecutive cycles
            if (out_in_pdu && out_ready_held && ready_allowed && dsp_out_valid !== 1'b1)
                report_error($sformatf("dsp_out PDU class %0d stream %0d paused after %0d beats with ready held",
                                       out_pdu_class, out_pdu_stream, out_count));
            if (out_in_pdu && !ready_allowed) out_ready_held = 1'b0;

            if (dsp_out_valid === 1'b1) begin
                last_output_ns = $realtime;
                if (dsp_out_sop) begin
                    if (out_in_pdu) report_error("dsp_out_sop inside a PDU");
                    out_in_pdu = 1'b1;
                    out_ready_held = 1'b1;
                    out_count = 0;
                    out_pdu_class = int'(dsp_out_class);
                    out_pdu_stream = int'(dsp_out_stream);
                    out_first_cycle = core_cycle;
                    if (latency_pending) begin
                        // The beat moves at this edge and was launched at the one before, which core_cycle counts.
                        int cycles;
                        cycles = int'(core_cycle - latency_core_mark);
                        latency_pending = 1'b0;
                        latency_samples++;
                        if (cycles > latency_worst) latency_worst = cycles;
                        $display("%t: latency sample %0d: %0d core cycles", $realtime, latency_samples, cycles);
                    end
                end else if (!out_in_pdu) begin
                    report_error("dsp_out beat without dsp_out_sop outside a PDU");
                end
                if (out_in_pdu) begin
                    if (int'(dsp_out_class) != out_pdu_class || int'(dsp_out_stream) != out_pdu_stream)
                        report_error("dsp_out_class or dsp_out_stream changed within a PDU");
                    if (!dsp_out_eop && dsp_out_mod !== 3'd0) report_error("dsp_out_mod is not 0 on a beat without eop");
                    if (out_count < MAX_PDU_BEATS) out_pdu[out_count] = dsp_out_data;
                    out_count++;
                    if (out_count > 512) begin
                        report_error("dsp_out PDU longer than 512 beats");
                        out_in_pdu = 1'b0;
                    end else if (dsp_out_eop) begin
                        out_in_pdu = 1'b0;
                        if (int'(dsp_out_class) >= cases_classes)
                            report_error($sformatf("dsp_out_class %0d is not a class", dsp_out_class));
                        else out_finish_pdu(int'(dsp_out_mod));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Link transmit monitor
    // ------------------------------------------------------------------

    int tx_ready_mode = 1;
    logic [63:0] tx_segment [MAX_SEGMENT_BEATS];
    int tx_count = 0;
    bit tx_in_segment = 1'b0;
    bit tx_ready_held = 1'b0;
    bit tx_need_sop = 1'b0;
    bit tx_core_cut = 1'b0;
    bit tx_silent = 1'b0;
    int tx_received = 0;
    int tx_skipped = 0;
    longint tx_last_eop_cycle = -1;
    int tx_steady_segments = 0;
    int tx_steady_worst = 0;
    int tx_warmup = 0;
    bit tx_pending = 1'b0;
    logic [69:0] tx_pending_beat = '0;
    logic tx_valid_seen = 1'b0;
    int tx_aborted_class = -1;

    // Bytes sent per class, for the shaping checks
    longint tx_class_bytes [CLASS_SLOTS];
    longint tx_busy_cycles = 0;

    initial begin
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            tx_class_bytes[c] = 0;
        end
    end

    always @(negedge tx_clk) begin
        case (tx_ready_mode)
            0: tx_ready = 1'b0;
            1: tx_ready = 1'b1;
            default: tx_ready = ($urandom_range(0, 99) < 75);
        endcase
    end

    // Find and check the expected segment at its last beat
    task automatic tx_finish_segment(input int mod);
        int class_index;
        int stream;
        int record;
        int payload;
        logic [63:0] mask;
        string where;
        class_index = int'(tx_segment[0][63:56]);
        stream = int'(tx_segment[0][47:32]);
        payload = (tx_count - 2) * 8 - (mod == 0 ? 0 : 8 - mod);
        where = $sformatf("tx_ segment class %0d stream %0d S %0d E %0d payload %0d", class_index, stream,
                          tx_segment[0][55], tx_segment[0][54], payload);
        if (tx_count < 2) begin
            report_error({where, ": shorter than its header"});
            return;
        end
        if (class_index >= cases_classes) begin
            report_error({where, ": cos is not a class"});
            return;
        end
        tx_class_bytes[class_index] += payload;
        record = -1;
        while (tx_queue[class_index].size() > 0) begin
            record = tx_queue[class_index][0];
            if (tx_optional[record] && (tx_words[tx_start[record]] !== tx_segment[0] || tx_payload[record] != payload)) begin
                void'(tx_queue[class_index].pop_front());
                tx_skipped++;
                record = -1;
                continue;
            end
            break;
        end
        if (record < 0) begin
            report_error({where, " was not expected"});
            return;
        end
        void'(tx_queue[class_index].pop_front());
        tx_received++;
        tx_arrived[record] = 1'b1;
        tx_served.push_back(class_index);
        if (tx_payload[record] != payload || tx_beats_of[record] != tx_count) begin
            report_error($sformatf("%s, expected payload %0d in %0d beats (segment %0d)", where, tx_payload[record],
                                   tx_beats_of[record], record));
            return;
        end
        for (int beat = 0; beat < tx_count; beat++) begin
            mask = (beat == tx_count - 1 && beat >= 2) ? byte_mask(payload - (beat - 2) * 8) : '1;
            if ((tx_segment[beat] & mask) !== (tx_words[tx_start[record] + beat] & mask)) begin
                report_error($sformatf("%s: beat %0d is %h, expected %h (segment %0d)", where, beat,
                                       tx_segment[beat] & mask, tx_words[tx_start[record] + beat] & mask, record));
                break;
            end
        end
    endtask

    // Take out the record of a segment cut on the wire by a transmit reset, which counts it as aborted
    task automatic tx_abandon_segment();
        int class_index;
        int record;
        if (!tx_in_segment) return;
        class_index = int'(tx_segment[0][63:56]);
        tx_in_segment = 1'b0;
        if (class_index >= cases_classes || tx_queue[class_index].size() == 0) begin
            report_error($sformatf("tx_ segment cut by rst_tx_n has class %0d with nothing expected", class_index));
            return;
        end
        record = tx_queue[class_index][0];
        for (int beat = 0; beat < tx_count; beat++) begin
            if (tx_segment[beat] !== tx_words[tx_start[record] + beat]) begin
                report_error($sformatf("tx_ segment cut by rst_tx_n: beat %0d is %h, expected %h", beat,
                                       tx_segment[beat], tx_words[tx_start[record] + beat]));
                break;
            end
        end
        void'(tx_queue[class_index].pop_front());
        tx_skipped++;
        tx_aborted_class = class_index;
        $display("%t: rst_tx_n cut segment %0d of class %0d after %0d beats", $realtime, record, class_index, tx_count);
    endtask

    always @(negedge rst_tx_n) begin
        if (checks_on && !bench_done) begin
            tx_abandon_segment();
            tx_need_sop = 1'b1;
            tx_pending = 1'b0;
            tx_last_eop_cycle = -1;
        end
    end

    always @(negedge rst_core_n) begin
        if (checks_on && !bench_done) begin
            tx_core_cut = tx_in_segment;
            tx_silent = 1'b1;
            tx_pending = 1'b0;
            tx_last_eop_cycle = -1;
        end
    end

    always @(posedge tx_clk) begin
        logic [69:0] beat;
        beat = {tx_sop, tx_eop, tx_mod, tx_err, tx_data};
        if (!checks_on || !rst_tx_n || bench_done) begin
            if (checks_on && !bench_done && tx_valid === 1'b1) report_error("tx_valid is 1 during rst_tx_n");
            tx_pending = 1'b0;
        end else begin
            if (tx_pending && (tx_valid !== 1'b1 || beat !== tx_pending_beat) && !core_in_reset && !tx_core_cut)
                report_error("tx_ beat changed or was withdrawn before it moved");
            tx_pending = (tx_valid === 1'b1) && !tx_ready;
            tx_pending_beat = beat;
            if (tx_valid === 1'b1 && tx_valid_seen !== 1'b1 && tx_need_sop) begin
                if (tx_sop !== 1'b1) report_error("tx_valid rose after rst_tx_n on a beat without tx_sop");
                tx_need_sop = 1'b0;
            end
            if (tx_in_segment) tx_busy_cycles++;

            // A started segment goes in consecutive cycles while tx_ready is held
            if (tx_in_segment && tx_ready_held && tx_ready && tx_valid !== 1'b1 && !tx_core_cut)
                report_error($sformatf("tx_ segment paused after %0d beats with tx_ready held", tx_count));
            if (tx_in_segment && !tx_ready) tx_ready_held = 1'b0;

            if (tx_valid === 1'b1 && tx_ready) begin
                last_output_ns = $realtime;
                if (tx_core_cut && tx_in_segment && tx_err === 1'b1) begin
                    // Closing beat of a segment cut by the core reset
                    if (tx_eop !== 1'b1 || tx_sop !== 1'b0 || tx_data !== 64'd0 || tx_mod !== 3'd0)
                        report_error($sformatf("closing beat after rst_core_n is sop %b eop %b mod %0d data %h",
                                               tx_sop, tx_eop, tx_mod, tx_data));
                    $display("%t: tx_ segment closed with tx_err after %0d beats", $realtime, tx_count);
                    tx_in_segment = 1'b0;
                    tx_core_cut = 1'b0;
                end else if (tx_core_cut && tx_in_segment) begin
                    if (tx_cycle - core_assert_tx_cycle > 4 + sync_slack)
                        report_error("tx_ sent a FIFO beat more than 4 tx_clk cycles after rst_core_n");
                    if (tx_count < MAX_SEGMENT_BEATS) tx_segment[tx_count] = tx_data;
                    tx_count++;
                    if (tx_eop) begin
                        tx_in_segment = 1'b0;
                        tx_core_cut = 1'b0;
                    end
                end else if (tx_silent) begin
                    report_error("tx_ sent a beat after rst_core_n before any new PDU came from the DSP");
                end else begin
                    if (tx_err !== 1'b0) report_error("tx_err is 1 outside a core reset");
                    if (!tx_eop && tx_mod !== 3'd0) report_error("tx_mod is not 0 on a beat without eop");
                    if (tx_sop) begin
                        if (tx_in_segment) report_error("tx_sop inside a segment");
                        tx_in_segment = 1'b1;
                        tx_ready_held = 1'b1;
                        tx_count = 0;
                    end else if (!tx_in_segment) begin
                        report_error("tx_ beat without tx_sop outside a segment");
                    end
                    if (tx_in_segment) begin
                        if (tx_count < MAX_SEGMENT_BEATS) tx_segment[tx_count] = tx_data;
                        tx_count++;
                        if (tx_count > 34) begin
                            report_error("tx_ segment longer than 34 beats");
                            tx_in_segment = 1'b0;
                        end else if (tx_eop) begin
                            tx_in_segment = 1'b0;
                            if (steady_measure && tx_count == 34) begin
                                if (tx_last_eop_cycle >= 0) begin
                                    if (tx_warmup > 0) begin
                                        tx_warmup--;
                                    end else begin
                                        tx_steady_segments++;
                                        if (int'(tx_cycle - tx_last_eop_cycle) > tx_steady_worst)
                                            tx_steady_worst = int'(tx_cycle - tx_last_eop_cycle);
                                    end
                                end
                                tx_last_eop_cycle = tx_cycle;
                            end else begin
                                tx_last_eop_cycle = -1;
                            end
                            tx_finish_segment(int'(tx_mod));
                        end
                    end
                end
            end
        end
        tx_valid_seen = rst_tx_n ? tx_valid : 1'b0;
    end

    // ------------------------------------------------------------------
    // Draining and discarding expected outputs
    // ------------------------------------------------------------------

    // Wait for the drivers, then for the outputs due, then for quiet at both outputs
    task automatic drain(input int out_due, input int tx_due, input int quiet);
        longint last_progress;
        longint last_state;
        longint state;
        bit ok;
        last_progress = core_cycle;
        last_state = -1;
        forever begin
            @(posedge core_clk);
            state = longint'(out_count + out_received + tx_count + tx_received + rx_next + dsp_finished_count) +
                    (longint'(dsp_beat_total) << 20);
            if (state != last_state) begin
                last_progress = core_cycle;
                last_state = state;
            end
            ok = (rx_next >= rx_released) && dsp_idle() && out_done_upto(out_due) && tx_done_upto(tx_due);
            if (ok && !out_in_pdu && !tx_in_segment && ($realtime - last_output_ns) > real'(quiet) * core_period &&
                ($realtime - last_input_ns) > real'(quiet) * core_period)
                break;
            if (core_cycle - last_progress > 20000) begin
                report_error($sformatf("drain stalled: rx %0d of %0d beats, DSP %0d PDUs open, dsp_out %0d+%0d of %0d, tx_ %0d+%0d of %0d",
                                       rx_next, rx_released, dsp_order.size(), out_received, out_skipped, out_due,
                                       tx_received, tx_skipped, tx_due));
                report_missing(out_due, tx_due);
                finish_bench();
            end
        end
        report_missing(out_due, tx_due);
    endtask

    function automatic bit out_done_upto(input int due);
        for (int c = 0; c < CLASS_SLOTS; c++)
            if (out_queue[c].size() > 0 && out_queue[c][0] < due && !out_optional[out_queue[c][0]]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit tx_done_upto(input int due);
        for (int c = 0; c < CLASS_SLOTS; c++)
            if (tx_queue[c].size() > 0 && tx_queue[c][0] < due && !tx_optional[tx_queue[c][0]]) return 1'b0;
        return 1'b1;
    endfunction

    // Anything due and still expected is missing, unless optional
    task automatic report_missing(input int out_due, input int tx_due);
        int record;
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            while (out_queue[c].size() > 0 && out_queue[c][0] < out_due) begin
                record = out_queue[c].pop_front();
                out_skipped++;
                if (!out_optional[record])
                    report_error($sformatf("PDU %0d (class %0d stream %0d length %0d) never left dsp_out", record, c,
                                           out_stream_of[record], out_length[record]));
            end
            while (tx_queue[c].size() > 0 && tx_queue[c][0] < tx_due) begin
                record = tx_queue[c].pop_front();
                tx_skipped++;
                if (!tx_optional[record])
                    report_error($sformatf("segment %0d (class %0d stream %0d payload %0d) never left tx_", record, c,
                                           tx_stream_of[record], tx_payload[record]));
            end
        end
    endtask

    // Drop expectations lost to a core reset
    task automatic discard_upto(input int out_due, input int tx_due);
        int record;
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            while (out_queue[c].size() > 0 && out_queue[c][0] < out_due) begin
                record = out_queue[c].pop_front();
                out_skipped++;
            end
            while (tx_queue[c].size() > 0 && tx_queue[c][0] < tx_due) begin
                record = tx_queue[c].pop_front();
                tx_skipped++;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------

    // Register access in the background, while a hook drives a reset
    bit background_done = 1'b1;

    task automatic background_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
        background_done = 1'b0;
        fork
            begin
                logic [31:0] unused;
                bit done;
                reg_access(write, addr, data, unused, done);
                background_done = 1'b1;
            end
        join_none
    endtask

    // Initial reset: assert every reset with a real edge, then release each domain at a random time
    real release_at [4];

    task automatic initial_reset();
        #1.0;
        rst_core_n = 1'b0;
        rst_rx_n = 1'b0;
        rst_tx_n = 1'b0;
        rst_reg_n = 1'b0;

        // Judge no output until every domain has seen clock edges in reset
        repeat (3) @(posedge reg_clk);
        checks_on = 1'b1;
        for (int i = 0; i < 4; i++) release_at[i] = real'($urandom_range(0, 1000)) / 10.0;
        for (real now = 0.0; now < 110.0; now += 0.1) begin
            #0.1;
            if (now >= release_at[0]) rst_reg_n = 1'b1;
            if (now >= release_at[1]) rst_rx_n = 1'b1;
            if (now >= release_at[2]) rst_tx_n = 1'b1;
            if (now >= release_at[3]) rst_core_n = 1'b1;
        end
        rx_reset_seen = 1'b0;
    endtask

    // Wait for the core to come out of initialisation, through the register port
    task automatic wait_core_ready();
        logic [31:0] status;
        reg_read_value(ADDR_STATUS, status);
        if (status[31] !== 1'b1) report_error($sformatf("STATUS.ready is 0 through the port (STATUS %h)", status));
        tx_silent = 1'b0;
    endtask

    // Receive reset in the middle of a long segment, any or the one whose sop is at a given beat (counted from 1).
    // The link then sends that segment again.
    task automatic hook_rx_reset(input int min_beat, input int max_beat, input int target);
        int first;
        longint start;
        start = core_cycle;
        while (!(rx_in_segment && rx_segment_beat >= min_beat && rx_segment_beat <= max_beat &&
                 (target == 0 || rx_segment_first == target - 1))) begin
            @(posedge rx_clk);
            if (core_cycle - start > 200000) begin
                report_error("no long segment came on rx_ for the receive reset");
                return;
            end
        end
        #(real'($urandom_range(1, 150)) / 10.0);
        first = rx_segment_first;
        $display("%t: rst_rx_n asserted at beat %0d of the segment at rx beat %0d", $realtime, rx_segment_beat, first);
        rst_rx_n = 1'b0;
        rx_hold = 1'b1;
        rx_in_segment = 1'b0;
        @(negedge rx_clk);
        rx_moved = 1'b0;
        rx_present(first);
        background_access(1'b0, ADDR_STATUS, 32'd0);
        repeat ($urandom_range(2, 6)) @(posedge rx_clk);
        #(real'($urandom_range(1, 150)) / 10.0);
        rst_rx_n = 1'b1;
        $display("%t: rst_rx_n released", $realtime);
        wait (background_done);
        rx_hold = 1'b0;
    endtask

    // Transmit reset in the middle of a 256-byte segment
    task automatic hook_tx_reset(input int min_beat, input int max_beat);
        longint start;
        start = core_cycle;
        while (!(tx_in_segment && tx_count >= min_beat && tx_count <= max_beat &&
                 tx_segment[1][63:48] == 16'd256 && tx_segment[0][54])) begin
            @(posedge tx_clk);
            if (core_cycle - start > 200000) begin
                report_error("no 256-byte segment came on tx_ for the transmit reset");
                return;
            end
        end
        #(real'($urandom_range(1, 150)) / 10.0);
        $display("%t: rst_tx_n asserted at beat %0d", $realtime, tx_count);
        tx_aborted_class = -1;
        rst_tx_n = 1'b0;
        #0.001;
        if (tx_aborted_class >= 0) begin
            expect_adjust[CLASS_BASE + CLASS_STRIDE * tx_aborted_class + OFFSET_TX_SEGMENTS] = 32'hFFFF_FFFF;
            expect_adjust[CLASS_BASE + CLASS_STRIDE * tx_aborted_class + OFFSET_TX_PDUS] = 32'hFFFF_FFFF;
            expect_adjust[CLASS_BASE + CLASS_STRIDE * tx_aborted_class + OFFSET_TX_ABORTED] = 32'd1;
        end
        background_access(1'b0, ADDR_STATUS, 32'd0);
        repeat ($urandom_range(2, 6)) @(posedge tx_clk);
        #(real'($urandom_range(1, 150)) / 10.0);
        rst_tx_n = 1'b1;
        $display("%t: rst_tx_n released", $realtime);
        wait (background_done);
    endtask

    // Register reset with a write in flight, after which the register holds the old or the new value
    task automatic hook_reg_reset_write(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] old);
        logic [31:0] seen;
        bit acked;
        background_access(1'b1, addr, value);
        wait (reg_req === 1'b1);
        #(real'($urandom_range(10, 1000)) / 10.0);
        acked = reg_saw_ack;
        rst_reg_n = 1'b0;
        reg_abort = 1'b1;
        $display("%t: rst_reg_n asserted with a write to %s in flight (acknowledged %0d)", $realtime,
                 register_name(addr), acked);
        wait (background_done);
        repeat ($urandom_range(2, 5)) @(posedge reg_clk);
        #(real'($urandom_range(1, 390)) / 10.0);
        rst_reg_n = 1'b1;
        $display("%t: rst_reg_n released", $realtime);

        // Access in the first reg_clk cycle after the release
        reg_gap_max = 0;
        reg_read_value(addr, seen);
        reg_gap_max = 2;
        if (seen !== value && (acked || seen !== old))
            report_error($sformatf("%s reads %h after rst_reg_n cut its write of %h (old value %h)",
                                   register_name(addr), seen, value, old));
        reg_write_value(addr, value);
    endtask

    // Register reset with the port idle, then an access in the first cycle after it
    task automatic hook_reg_reset_idle(input logic [15:0] addr, input logic [31:0] expected);
        @(negedge reg_clk);
        #(real'($urandom_range(1, 190)) / 10.0);
        rst_reg_n = 1'b0;
        repeat ($urandom_range(1, 4)) @(posedge reg_clk);
        #(real'($urandom_range(1, 390)) / 10.0);
        rst_reg_n = 1'b1;
        reg_gap_max = 0;
        reg_check(addr, expected, 32'hFFFF_FFFF);
        reg_gap_max = 2;
    endtask

    // Core reset in mid-traffic with a register write in flight. The bounds give the expectations that the
    // reset throws away, the receive beat where the link goes on, and the DSP PDU offered first after it.
    int bound_out = 0;
    int bound_tx = 0;
    int bound_rx = 0;
    int bound_dsp = 0;

    task automatic core_reset_pulse();
        int resume_from;
        rst_core_n = 1'b0;
        $display("%t: rst_core_n asserted", $realtime);
        bench_mtu = 256;
        expect_adjust.delete();

        // Start the DSP over, and let the link finish its segment and go on at the next case
        dsp_flush();
        if (rx_valid && rx_sop) begin
            rx_valid = 1'b0;
            rx_moved = 1'b0;
            rx_idle_left = -1;
        end
        resume_from = rx_in_segment ? rx_next_sop(rx_next + 1) : rx_next;
        if (bound_rx > resume_from) begin
            rx_jump_from = resume_from;
            rx_jump_to = bound_rx;
            if (rx_released < bound_rx) rx_released = bound_rx;
        end
        discard_upto(bound_out, bound_tx);
        repeat ($urandom_range(3, 20)) @(posedge core_clk);
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released", $realtime);
    endtask

    // The link is in a segment, with some beats of it still to come
    function automatic bit rx_cut_point(input int remaining);
        int at;
        if (!rx_in_segment || rx_segment_beat < 4) return 1'b0;
        at = rx_next;
        while (at < rx_released && !rx_words[at][69]) at++;
        return at - rx_next >= remaining;
    endfunction

    // The trigger is both links in a segment, or with out_pdu set, dsp_out in the middle of a long PDU.
    task automatic hook_core_reset(input logic [15:0] addr, input logic [31:0] value, input bit out_pdu);
        logic [31:0] seen;
        bit acked;
        longint start;
        start = core_cycle;
        // Both links in a long segment, far enough from its end for the write to start first
        while (out_pdu ? !(out_in_pdu && out_count >= 4 && out_count <= 200 && rx_cut_point(12)) :
                         !(rx_cut_point(12) && tx_in_segment && tx_count >= 2 && tx_count <= 20)) begin
            @(posedge rx_clk);
            if (core_cycle - start > 200000) begin
                report_error("no traffic in both directions for the core reset");
                return;
            end
        end
        reg_gap_max = 0;
        background_access(1'b1, addr, value);
        wait (reg_req === 1'b1);
        #(real'($urandom_range(10, 200)) / 10.0);
        acked = reg_saw_ack;
        core_reset_pulse();
        $display("%t: the write to %s was in flight at the core reset (acknowledged %0d)", $realtime,
                 register_name(addr), acked);

        // Offer the next PDU in the first cycle after the release
        dsp_released = bound_dsp;
        dsp_release(1);
        wait (background_done);
        reg_gap_max = 2;
        reg_read_value(addr, seen);
        if (!acked && seen !== value)
            report_error($sformatf("%s reads %h after a core reset cut its write of %h", register_name(addr), seen, value));
        if (addr == ADDR_MTU && !acked && mtu_value_taken(value)) bench_mtu = int'(value);
        if (tx_core_cut) report_error("the segment open at tx_ was never closed after rst_core_n");
        tx_silent = 1'b0;
    endtask

    // Core reset while the acknowledge of a write is already up
    task automatic hook_core_reset_acked(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] reset_value);
        logic [31:0] seen;
        while (reg_busy) @(negedge reg_clk);
        reg_busy = 1'b1;
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = addr;
        reg_wdata = value;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        @(negedge reg_clk);
        core_reset_pulse();
        @(negedge reg_clk);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        reg_busy = 1'b0;
        reg_read_value(addr, seen);
        if (seen !== reset_value)
            report_error($sformatf("%s reads %h after a core reset that followed its acknowledged write, expected %h",
                                   register_name(addr), seen, reset_value));
        if (tx_core_cut) report_error("the segment open at tx_ was never closed after rst_core_n");
        tx_silent = 1'b0;
    endtask

    // Receive reset with the link quiet, which restarts the count of beats taken at rx_
    task automatic hook_rx_reset_quiet();
        while (rx_next < rx_released || rx_valid) @(posedge rx_clk);
        @(negedge rx_clk);
        #(real'($urandom_range(1, 150)) / 10.0);
        rst_rx_n = 1'b0;
        $display("%t: rst_rx_n asserted with the link quiet", $realtime);
        repeat ($urandom_range(2, 6)) @(posedge rx_clk);
        #(real'($urandom_range(1, 150)) / 10.0);
        rst_rx_n = 1'b1;
        $display("%t: rst_rx_n released", $realtime);
    endtask

    // Core reset alone, with the link holding back the rest of a segment whose start beat rx_ has taken. The
    // count of beats taken since rst_rx_n fixes where that beat lies in the receive FIFO.
    task automatic hook_core_reset_alone(input int beats);
        if (rx_beats_since_reset != longint'(beats))
            report_error($sformatf("%0d beats were taken at rx_ since rst_rx_n, where the case expects %0d",
                                   rx_beats_since_reset, beats));
        core_cycles($urandom_range(0, 12));
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b0;
        $display("%t: rst_core_n asserted alone, %0d beats taken at rx_ since rst_rx_n", $realtime,
                 rx_beats_since_reset);
        bench_mtu = 256;
        expect_adjust.delete();
        repeat ($urandom_range(3, 20)) @(posedge core_clk);
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released", $realtime);

        // Allow tx_ beats again once the DSP may send
        fork
            begin
                wait (dsp_in_ready === 1'b1);
                tx_silent = 1'b0;
            end
        join_none
    endtask

    // Allow tx_ beats again once the DSP may send
    task automatic release_tx_silence();
        fork
            begin
                wait (dsp_in_ready === 1'b1);
                tx_silent = 1'b0;
            end
        join_none
    endtask

    // Register write made in a core reset (when 0), at its release (1) or in the initialisation after it (2). It
    // waits for STATUS.ready and then takes effect against the reset values.
    task automatic hook_core_reset_write(input logic [15:0] addr, input logic [31:0] value, input int when);
        logic [31:0] seen;
        string moment;
        moment = when == 0 ? "in the reset" : (when == 1 ? "at the release" : "in the initialisation");
        while (reg_busy) @(negedge reg_clk);
        core_cycles($urandom_range(0, 12));
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b0;
        bench_mtu = 256;
        expect_adjust.delete();
        $display("%t: rst_core_n asserted, a write to %s follows %s", $realtime, register_name(addr), moment);
        if (when == 0) begin
            core_cycles($urandom_range(0, 4));
            background_access(1'b1, addr, value);
            wait (reg_req === 1'b1);
        end
        repeat ($urandom_range(8, 20)) @(posedge core_clk);
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released", $realtime);
        if (when == 2) core_cycles($urandom_range(50, 400));
        if (when != 0) background_access(1'b1, addr, value);
        wait (background_done);
        reg_read_value(addr, seen);
        if (seen !== value)
            report_error($sformatf("%s reads %h after its write of %h made around a core reset", register_name(addr),
                                   seen, value));
        release_tx_silence();
    endtask

    // Core reset a set time after a write's request rose, before or after the core has done the write. A write
    // whose reg_ack rises more than four reg_clk cycles after the assertion waited for the core and survives the
    // reset. One acknowledged before, or within those cycles, may also have been done before the reset, which then
    // returned the register to its reset value.
    task automatic hook_core_reset_replay(input logic [15:0] addr, input logic [31:0] value, input int delay_ns,
                                          input logic [31:0] reset_value);
        logic [31:0] seen;
        bit acked;
        while (reg_busy) @(negedge reg_clk);
        reg_gap_max = 0;
        background_access(1'b1, addr, value);
        wait (reg_req === 1'b1);
        #(real'(delay_ns));
        acked = reg_saw_ack || reg_ack === 1'b1;
        rst_core_n = 1'b0;
        bench_mtu = 256;
        expect_adjust.delete();
        $display("%t: rst_core_n asserted %0d ns after the request of a write to %s (acknowledged %0d)", $realtime,
                 delay_ns, register_name(addr), acked);
        repeat ($urandom_range(3, 20)) @(posedge core_clk);
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released", $realtime);
        wait (background_done);
        if (!acked && reg_ack_rise_cycle - core_assert_reg_cycle <= 4 + sync_slack) acked = 1'b1;
        reg_gap_max = 2;
        reg_read_value(addr, seen);
        if (!acked && seen !== value)
            report_error($sformatf("%s reads %h after a core reset %0d ns into its write of %h, which waited for the core",
                                   register_name(addr), seen, delay_ns, value));
        if (acked && seen !== reset_value && seen !== value)
            report_error($sformatf("%s reads %h after a core reset near the acknowledge of its write of %h",
                                   register_name(addr), seen, value));
        release_tx_silence();
    endtask

    // Core reset while the link holds back a one-segment PDU, whose start beat it then offers a set number of rx_clk
    // edges into the reset. Beats that rx_ takes in the reset are dropped and the parser drops the rest of that
    // segment, so the PDU must not come out. A start beat first taken after STATUS.ready goes through whole.
    task automatic hook_core_reset_start(input int target, input int count, input int edges);
        int taken_before;
        int taken;
        int class_index;
        int stream;
        int record;
        while (rx_next < rx_released || rx_valid) @(posedge rx_clk);
        rx_hold = 1'b1;
        rx_released = target + count;
        @(negedge rx_clk);
        #(real'($urandom_range(1, 150)) / 10.0);
        taken_before = rx_core_reset_beats;
        rst_core_n = 1'b0;
        bench_mtu = 256;
        expect_adjust.delete();
        $display("%t: rst_core_n asserted, the start beat follows after %0d rx_clk edges", $realtime, edges);
        repeat (edges) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_present(target);
        rx_hold = 1'b0;
        repeat ($urandom_range(2, 6)) @(posedge rx_clk);
        #(real'($urandom_range(1, 120)) / 10.0);
        rst_core_n = 1'b1;
        taken = rx_core_reset_beats - taken_before;
        $display("%t: rst_core_n released, rx_ took %0d beats in the reset", $realtime, taken);

        // Forbid the PDU if its start beat was taken in the reset, else require it
        class_index = int'(rx_words[target][63:56]);
        stream = int'(rx_words[target][47:32]);
        record = -1;
        foreach (out_queue[class_index][i]) begin
            if (record < 0 && out_optional[out_queue[class_index][i]] &&
                out_stream_of[out_queue[class_index][i]] == stream) record = i;
        end
        if (record < 0) begin
            report_error($sformatf("no record of the PDU of stream %0d for the core reset", stream));
        end else if (taken > 0) begin
            out_queue[class_index].delete(record);
            out_skipped++;
        end else begin
            out_optional[out_queue[class_index][record]] = 1'b0;
            expect_adjust[CLASS_BASE + CLASS_STRIDE * class_index + OFFSET_RX_PDUS] = 32'd1;
        end
        release_tx_silence();
    endtask

    // Waits of dsp_in_ready since a mark, for runs where no start may wait
    int stall_mark = 0;

    task automatic hook_stalls(input int check);
        if (check == 0) begin
            stall_mark = dsp_in_stalls;
        end else if (dsp_in_stalls != stall_mark || dsp_in_stalled) begin
            report_error($sformatf("dsp_in_ready fell %0d times where no start may wait", dsp_in_stalls - stall_mark +
                                   int'(dsp_in_stalled)));
        end
    endtask

    // The class bits with no traffic, read for a number of cycles
    task automatic hook_class_ready(input logic [15:0] expected, input int cycles);
        repeat (cycles) begin
            @(posedge core_clk);
            if (dsp_in_class_ready !== expected) begin
                report_error($sformatf("dsp_in_class_ready is %h with no traffic, expected %h", dsp_in_class_ready,
                                       expected));
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Measurement hooks
    // ------------------------------------------------------------------

    real idle_start_ns = 0.0;
    real load_start_ns = 0.0;
    bit idle_window = 1'b0;

    // In the idle window the link passes idle frames, the DSP sends nothing and keeps dsp_out_ready as in load,
    // and the register port is quiet, so the block must stay drained and show no transfer
    always @(posedge core_clk) begin
        if (idle_window && !bench_done) begin
            if (dsp_out_valid !== 1'b0) report_error("dsp_out_valid is not 0 in the idle window");
            if (dsp_in_ready !== 1'b1) report_error("dsp_in_ready is not 1 in the idle window");
            if (dsp_in_class_ready !== class_mask)
                report_error($sformatf("dsp_in_class_ready is %h in the idle window", dsp_in_class_ready));
            if (rx_valid || dsp_in_valid || reg_req) report_error("the testbench drove a transfer in the idle window");
        end
    end

    always @(posedge rx_clk) begin
        if (idle_window && !bench_done && rx_ready !== 1'b1) report_error("rx_ready is not 1 in the idle window");
    end

    always @(posedge tx_clk) begin
        if (idle_window && !bench_done && tx_valid !== 1'b0) report_error("tx_valid is not 0 in the idle window");
    end

    always @(posedge reg_clk) begin
        if (idle_window && !bench_done && reg_ack !== 1'b0) report_error("reg_ack is not 0 in the idle window");
    end

    // The window opens only with both links, the DSP and the register port done
    task automatic hook_idle_start();
        if (rx_next < rx_released || !dsp_idle() || out_in_pdu || tx_in_segment || reg_busy)
            report_error("the idle window opened with traffic still in flight");
        rx_idle_noise = 1'b0;
        idle_window = 1'b1;
        idle_start_ns = $realtime;
        $display("%t: idle window opens %0.1f ns after the last transfer at a port", $realtime,
                 $realtime - (last_input_ns > last_output_ns ? last_input_ns : last_output_ns));
        $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    endtask

    task automatic hook_idle_end();
        idle_window = 1'b0;
        rx_idle_noise = 1'b1;
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        $display("idle window: %0.1f us, %0.1f ns after the full-load window ended", ($realtime - idle_start_ns) / 1000.0,
                 idle_start_ns - load_end_ns);
    endtask

    real load_end_ns = 0.0;

    task automatic hook_load_end();
        int worst;
        real now;
        now = $realtime;
        load_end_ns = now;
        steady_measure = 1'b0;
        $display("FIGURE load_start_ns %0.1f", load_start_ns);
        $display("FIGURE load_end_ns %0.1f", now);
        $display("rx_: %0d steady segments, worst %0d rx_clk cycles", rx_steady_segments, rx_steady_worst);
        $display("tx_: %0d steady segments, worst %0d tx_clk cycles", tx_steady_segments, tx_steady_worst);
        $display("256-byte PDUs in 32 cycles: %0d at dsp_in (%0d slower), %0d at dsp_out", dsp_fast_pdus,
                 dsp_slow_pdus, out_fast_pdus);
        worst = rx_steady_worst > tx_steady_worst ? rx_steady_worst : tx_steady_worst;
        $display("FIGURE segment_cycles %0d", worst);
        if (rx_steady_segments < 20 || tx_steady_segments < 20)
            report_error("too few steady-state 256-byte segments were measured");
        if (worst > 34) report_error($sformatf("a 256-byte segment took %0d port-clock cycles, more than 34", worst));
        if (dsp_fast_pdus < 20 || dsp_slow_pdus != 0)
            report_error("256-byte PDUs did not cross dsp_in in 32 consecutive cycles");
        if (out_fast_pdus < 20) report_error("too few 256-byte PDUs crossed dsp_out in 32 consecutive cycles");
    endtask

    task automatic hook_latency_end(input int samples);
        $display("FIGURE pdu_latency_cycles %0d", latency_worst);
        latency_armed = 1'b0;
        if (latency_samples != samples)
            report_error($sformatf("%0d latency samples taken, %0d expected", latency_samples, samples));
        if (latency_worst > 13) report_error($sformatf("PDU latency of %0d core cycles exceeds 13", latency_worst));
    endtask

    // Scanner race trial: each racing PDU is either delivered or lost to the timeout with its end segment counted
    // bad. Losses that do not race are given as fixed.
    int race_base_received = 0;

    task automatic hook_race_check(input int trial_pdus, input int class_index, input int fixed_lost);
        logic [31:0] delivered;
        logic [31:0] lost;
        logic [31:0] timeouts;
        logic [31:0] bad;
        logic [31:0] status;
        int came;
        came = out_received_optional - race_base_received;
        race_base_received = out_received_optional;
        reg_read_value(16'(CLASS_BASE + CLASS_STRIDE * class_index + OFFSET_RX_PDUS), delivered);
        reg_read_value(16'(CLASS_BASE + CLASS_STRIDE * class_index + OFFSET_RX_LOST), lost);
        reg_read_value(ADDR_RX_TIMEOUTS, timeouts);
        reg_read_value(ADDR_RX_BAD, bad);
        reg_read_value(ADDR_STATUS, status);
        $display("%t: race trial: %0d of %0d PDUs delivered, %0d freed by the scanner", $realtime, came, trial_pdus,
                 timeouts);
        if (int'(delivered) != came || int'(lost) != trial_pdus - came + fixed_lost ||
            int'(timeouts) != trial_pdus - came || int'(bad) != trial_pdus - came)
            report_error($sformatf("race trial of %0d PDUs: %0d delivered, RX_PDUS %0d, RX_LOST %0d, RX_TIMEOUTS %0d, RX_BAD_SEGMENTS %0d",
                                   trial_pdus, came, delivered, lost, timeouts, bad));
        if (status[6:0] !== 7'd96 || status[25:16] !== 10'd0)
            report_error($sformatf("after the race trial STATUS is %h: %0d free cells, %0d open contexts", status,
                                   status[6:0], status[25:16]));
        reg_write_value(16'(CLASS_BASE + CLASS_STRIDE * class_index + OFFSET_RX_PDUS), 32'd0);
        reg_write_value(16'(CLASS_BASE + CLASS_STRIDE * class_index + OFFSET_RX_LOST), 32'd0);
        reg_write_value(ADDR_RX_TIMEOUTS, 32'd0);
        reg_write_value(ADDR_RX_BAD, 32'd0);
    endtask

    // Shaping: segment starts of a shaped class follow its rate after the first burst
    longint shape_start_cycle = 0;
    longint shape_tx_start = 0;
    longint shape_bytes_start [CLASS_SLOTS];

    task automatic hook_shape_start();
        shape_start_cycle = core_cycle;
        shape_tx_start = tx_cycle;
        tx_busy_cycles = 0;
        for (int c = 0; c < CLASS_SLOTS; c++) begin
            shape_starts[c].delete();
            shape_bytes_start[c] = tx_class_bytes[c];
        end
    endtask

    task automatic hook_shape_rate(input int class_index, input int rate, input int burst_segments);
        int starts;
        longint first;
        longint last;
        real measured;
        real expected;
        starts = shape_starts[class_index].size();
        for (int i = 0; i < starts; i++)
            $display("shaped class %0d: segment %0d started %0d core cycles into the window", class_index, i,
                     shape_starts[class_index][i] - shape_start_cycle);
        if (starts < burst_segments + 4) begin
            report_error($sformatf("shaped class %0d started only %0d segments in %0d core cycles", class_index, starts,
                                   core_cycle - shape_start_cycle));
            return;
        end

        // Mean spacing of segment starts past the first burst
        first = shape_starts[class_index][burst_segments];
        last = shape_starts[class_index][starts - 1];
        measured = real'(last - first) / real'(starts - 1 - burst_segments);
        expected = 256.0 * real'(bench_mtu) / real'(rate);
        $display("shaped class %0d: %0d segment starts, %0.1f core cycles apart, %0.1f expected", class_index, starts,
                 measured, expected);
        if (measured < 0.9 * expected || measured > 1.1 * expected + 16.0)
            report_error($sformatf("shaped class %0d starts a segment every %0.1f core cycles, expected %0.1f",
                                   class_index, measured, expected));
    endtask

    // Shaping: the link stays busy with other classes, which share it by their quanta
    task automatic hook_shape_share(input int first_class, input int second_class, input int ratio_percent);
        longint first_bytes;
        longint second_bytes;
        real busy;
        real ratio;
        first_bytes = tx_class_bytes[first_class] - shape_bytes_start[first_class];
        second_bytes = tx_class_bytes[second_class] - shape_bytes_start[second_class];
        busy = real'(tx_busy_cycles) / real'(tx_cycle - shape_tx_start);
        ratio = second_bytes > 0 ? real'(first_bytes) / real'(second_bytes) : 0.0;
        $display("link busy %0.1f%%, class %0d sent %0d bytes, class %0d sent %0d bytes, ratio %0.2f", 100.0 * busy,
                 first_class, first_bytes, second_class, second_bytes, ratio);
        if (busy < 0.85) report_error($sformatf("the link was busy only %0.1f%% beside the shaped class", 100.0 * busy));
        if (ratio_percent > 0 &&
            (ratio < 0.8 * real'(ratio_percent) / 100.0 || ratio > 1.25 * real'(ratio_percent) / 100.0))
            report_error($sformatf("classes %0d and %0d shared the link %0.2f to 1, expected %0.2f", first_class,
                                   second_class, ratio, real'(ratio_percent) / 100.0));
    endtask

    // With every queue loaded before the window and nothing arriving in it, each PDU or segment comes from the
    // next class upwards, wrapping, that still has one to send.
    task automatic hook_rotation_end(input int port);
        int served [$];
        int expected;
        bit waiting [CLASS_SLOTS];
        string name;
        served = port == 0 ? out_served : tx_served;
        name = port == 0 ? "dsp_out" : "tx_";
        $display("%s served %0d in rotation check: %p", name, served.size(), served);
        for (int i = 1; i < served.size(); i++) begin
            for (int c = 0; c < CLASS_SLOTS; c++) waiting[c] = 1'b0;
            for (int j = i; j < served.size(); j++) waiting[served[j]] = 1'b1;
            expected = -1;
            for (int step = 1; step <= cases_classes && expected < 0; step++)
                if (waiting[(served[i - 1] + step) % cases_classes]) expected = (served[i - 1] + step) % cases_classes;
            if (served[i] != expected) begin
                report_error($sformatf("%s served class %0d after class %0d, expected class %0d (item %0d of the rotation check)",
                                       name, served[i], served[i - 1], expected, i));
                break;
            end
        end
    endtask

    // Register accesses with no pause between them
    task automatic hook_back_to_back(input logic [15:0] addr, input int count);
        logic [31:0] seen;
        reg_gap_max = 0;
        for (int i = 0; i < count; i++) begin
            logic [31:0] value;
            value = $urandom;
            reg_write_value(addr, value);
            reg_read_value(addr, seen);
            if (seen !== (value & 32'h0000_FFFF))
                report_error($sformatf("%s reads %h right after a write of %h", register_name(addr), seen, value));
        end
        reg_gap_max = 2;
    endtask

    task automatic run_hook(input int id, input logic [31:0] b, input logic [31:0] c, input logic [31:0] d);
        case (id)
            HOOK_IDLE_START: hook_idle_start();
            HOOK_IDLE_END: hook_idle_end();
            HOOK_LOAD_START: begin
                load_start_ns = $realtime;
                steady_measure = 1'b1;
                rx_warmup = int'(b);
                tx_warmup = int'(b);
                rx_last_eop_cycle = -1;
                tx_last_eop_cycle = -1;
            end
            HOOK_LOAD_END: hook_load_end();
            HOOK_LATENCY_START: begin
                latency_armed = 1'b1;
                latency_worst = 0;
                latency_samples = 0;
            end
            HOOK_PHASE_SHIFT: begin
                rx_stretch = real'($urandom_range(1, 1599)) / 100.0;
                core_cycles(int'(b));
            end
            HOOK_LATENCY_END: hook_latency_end(int'(b));
            HOOK_RX_RESET: hook_rx_reset(int'(b), int'(c), int'(d));
            HOOK_TX_RESET: hook_tx_reset(int'(b), int'(c));
            HOOK_REG_RESET_WRITE: hook_reg_reset_write(b[15:0], c, d);
            HOOK_REG_RESET_IDLE: hook_reg_reset_idle(b[15:0], c);
            HOOK_CORE_RESET: hook_core_reset(b[15:0], c, d[0]);
            HOOK_CORE_RESET_ACKED: hook_core_reset_acked(b[15:0], c, d);
            HOOK_RX_RESET_QUIET: hook_rx_reset_quiet();
            HOOK_CORE_RESET_ALONE: hook_core_reset_alone(int'(b));
            HOOK_CORE_RESET_WRITE: hook_core_reset_write(b[15:0], c, int'(d));
            HOOK_CORE_RESET_REPLAY: hook_core_reset_replay(b[15:0], c, int'(d[15:0]), {16'd0, d[31:16]});
            HOOK_CORE_RESET_START: hook_core_reset_start(int'(b), int'(c), int'(d));
            HOOK_CLASS_READY: hook_class_ready(b[15:0], int'(c));
            HOOK_STALLS: hook_stalls(int'(b));
            HOOK_RACE_CHECK: hook_race_check(int'(b), int'(c), int'(d));
            HOOK_SHAPE_START: hook_shape_start();
            HOOK_SHAPE_RATE: hook_shape_rate(int'(b), int'(c), int'(d));
            HOOK_SHAPE_SHARE: hook_shape_share(int'(b), int'(c), int'(d));
            HOOK_BACK_TO_BACK: hook_back_to_back(b[15:0], int'(c));
            HOOK_ROTATION_START: begin
                out_served.delete();
                tx_served.delete();
            end
            HOOK_ROTATION_END: hook_rotation_end(int'(b));
            default: report_error($sformatf("unknown hook %0d in the script", id));
        endcase
    endtask

    // ------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------

    task automatic run_script();
        logic [127:0] word;
        int op;
        logic [23:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        for (int pc = 1; pc < SCRIPT_DEPTH; pc++) begin
            word = script_words[pc];
            op = int'(word[127:120]);
            a = word[119:96];
            b = word[95:64];
            c = word[63:32];
            d = word[31:0];
            case (op)
                OP_END: return;
                OP_WRITE: reg_write_value(a[15:0], b);
                OP_READ: reg_check(a[15:0], b, c);
                OP_RX: rx_released += int'(a);
                OP_DSPIN: dsp_release(int'(a));
                OP_DRAIN: drain(int'(b), int'(c), int'(d));
                OP_WAIT: core_cycles(int'(b));
                OP_OUT_READY: out_ready_mode = int'(a);
                OP_TX_READY: tx_ready_mode = int'(a);
                OP_RX_PACE: rx_random_gaps = a[0];
                OP_DSP_PACE: begin
                    dsp_mixed = a[0];
                    dsp_random_gaps = a[1];
                end
                OP_HOOK: run_hook(int'(a), b, c, d);
                OP_PHASE: begin
                    phase_count = int'(a);
                    $display("%t: phase %0d", $realtime, a);
                end
                OP_WAIT_RX: while (rx_next < rx_released) @(posedge core_clk);
                OP_WAIT_DSP: while (!dsp_idle()) @(posedge core_clk);
                OP_BOUNDS: begin
                    bound_dsp = int'(a);
                    bound_out = int'(b);
                    bound_tx = int'(c);
                    bound_rx = int'(d);
                end
                default: begin
                    report_error($sformatf("unknown script operation %h at word %0d", op, pc));
                    return;
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------
    // Flush phases after the script
    // ------------------------------------------------------------------

    // The resets and registers runs go on after their script with phases that build their own beats and
    // expectations from the segment format, the reset rules and the counter rules of the documents
    int own_rx_end = 0;
    int own_serial = 0;
    int own_stream_count = 0;
    logic [15:0] own_local_id = 16'd0;
    localparam logic [31:0] STATUS_IDLE = 32'h8000_0860;

    // Random delay in tenths of a nanosecond after a clock edge. The link and register half periods are whole
    // tenths, so the extra 0.03 ns keeps a reset from landing on the next edge, where the monitors would race it.
    function automatic real edge_clear(input int tenths);
        return real'($urandom_range(1, tenths)) / 10.0 + 0.03;
    endfunction

    task automatic own_phase(input string text, input int budget_us);
        phase_count++;
        watchdog_end_ns = $realtime + real'(budget_us) * 1000.0;
        $display("%t: phase %0d: %s", $realtime, phase_count, text);
    endtask

    // Payload beats that differ in every PDU and every beat, so a stale, lost or repeated beat shows
    function automatic logic [63:0] own_word(input int serial, input int beat);
        return {8'hB5, 24'(serial), 8'(beat), 8'(serial * 7 + beat), 16'(~serial)};
    endfunction

    // Streams from 300 upwards, which the cases leave unused
    function automatic int own_next_stream();
        own_stream_count++;
        return 300 + own_stream_count % 200;
    endfunction

    function automatic logic [15:0] class_register(input int class_index, input int offset);
        return 16'(CLASS_BASE + CLASS_STRIDE * class_index + offset);
    endfunction

    task automatic own_rx_beat(input bit sop, input bit eop, input int mod, input logic [63:0] data);
        rx_words[own_rx_end] = {8'd0, 1'b0, sop, eop, 2'b00, 3'(mod), data};
        own_rx_end++;
    endtask

    // Append a one-segment PDU to the link's beats
    task automatic own_rx_pdu(input int class_index, input int length, output int first, output int stream,
                              output int serial);
        int beats;
        own_serial++;
        serial = own_serial;
        stream = own_next_stream();
        beats = (length + 7) / 8;
        first = own_rx_end;
        own_rx_beat(1'b1, 1'b0, 0, {8'(class_index), 1'b1, 1'b1, 6'd0, 16'(stream), 16'(16'h5A00 + stream), 16'd0});
        own_rx_beat(1'b0, 1'b0, 0, {16'(length), 48'd0});
        for (int beat = 0; beat < beats; beat++)
            own_rx_beat(1'b0, beat == beats - 1, beat == beats - 1 ? length % 8 : 0, own_word(serial, beat));
    endtask

    // Expect a PDU at dsp_out
    task automatic own_out_expect(input int class_index, input int stream, input int serial, input int length,
                                  input bit optional);
        int beats;
        beats = (length + 7) / 8;
        out_start[out_records] = own_out_end + 1;
        out_optional[out_records] = optional;
        out_class_of[out_records] = class_index;
        out_stream_of[out_records] = stream;
        out_length[out_records] = length;
        out_beats[out_records] = beats;
        for (int beat = 0; beat < beats; beat++) out_words[own_out_end + 1 + beat] = own_word(serial, beat);
        own_out_end += 1 + beats;
        out_queue[class_index].push_back(out_records);
        out_records++;
    endtask

    // Link PDU that is to be delivered
    task automatic own_rx_delivered(input int class_index, input int length);
        int first;
        int stream;
        int serial;
        own_rx_pdu(class_index, length, first, stream, serial);
        own_out_expect(class_index, stream, serial, length, 1'b0);
    endtask

    // Expect a one-segment PDU at tx_, with the LOCAL_ID in force
    task automatic own_tx_expect(input int class_index, input int stream, input int serial, input int length,
                                 input bit optional);
        int beats;
        beats = (length + 7) / 8;
        tx_start[tx_records] = own_tx_end + 1;
        tx_optional[tx_records] = optional;
        tx_class_of[tx_records] = class_index;
        tx_stream_of[tx_records] = stream;
        tx_payload[tx_records] = length;
        tx_beats_of[tx_records] = beats + 2;
        tx_arrived[tx_records] = 1'b0;
        tx_words[own_tx_end + 1] = {8'(class_index), 1'b1, 1'b1, 6'd0, 16'(stream), own_local_id, 16'd0};
        tx_words[own_tx_end + 2] = {16'(length), 48'd0};
        for (int beat = 0; beat < beats; beat++) tx_words[own_tx_end + 3 + beat] = own_word(serial, beat);
        own_tx_end += 3 + beats;
        tx_queue[class_index].push_back(tx_records);
        tx_records++;
    endtask

    // Append a PDU for dsp_in, expected at tx_ as one segment unless told otherwise
    task automatic own_dsp_pdu(input int class_index, input int length, input int expect_mode, output int record);
        int beats;
        int serial;
        int stream;
        own_serial++;
        serial = own_serial;
        stream = own_next_stream();
        beats = (length + 7) / 8;
        record = dsp_records;
        dsp_start[record] = own_dsp_end + 1;
        dsp_flags[record] = 0;
        dsp_class_of[record] = class_index;
        dsp_stream_of[record] = stream;
        dsp_length[record] = length;
        dsp_beats[record] = beats;
        for (int beat = 0; beat < beats; beat++) dsp_words[own_dsp_end + 1 + beat] = own_word(serial, beat);
        own_dsp_end += 1 + beats;
        dsp_records++;
        if (expect_mode > 0) own_tx_expect(class_index, stream, serial, length, expect_mode == 2);
    endtask

    // Offer DSP PDUs from a record on
    task automatic own_dsp_send(input int first, input int count);
        dsp_released = first;
        dsp_release(count);
    endtask

    task automatic own_check(input logic [15:0] addr, input logic [31:0] expected);
        reg_check(addr, expected, 32'hFFFF_FFFF);
    endtask

    task automatic own_check_transmit(input int class_index, input int segments, input int aborted);
        own_check(class_register(class_index, OFFSET_TX_SEGMENTS), segments);
        own_check(class_register(class_index, OFFSET_TX_PDUS), segments);
        own_check(class_register(class_index, OFFSET_TX_ABORTED), aborted);
    endtask

    task automatic own_clear_transmit(input int class_index);
        reg_write_value(class_register(class_index, OFFSET_TX_SEGMENTS), 32'd0);
        reg_write_value(class_register(class_index, OFFSET_TX_PDUS), 32'd0);
        reg_write_value(class_register(class_index, OFFSET_TX_ABORTED), 32'd0);
    endtask

    // Link and DSP quiet, outputs drained
    task automatic own_settle();
        drain(out_records, tx_records, 64);
        if (tx_core_cut) report_error("the segment open at tx_ was never closed after rst_core_n");
        tx_core_cut = 1'b0;
    endtask

    // Full rate after a flush: rx_ready stays 1 while the link sends back to back, and staged 256-byte segments
    // leave tx_ no more than 34 tx_clk cycles apart
    bit rx_rate_armed = 1'b0;
    bit rx_rate_started = 1'b0;
    int rx_rate_end = 0;
    bit tx_rate_armed = 1'b0;
    int tx_rate_left = 0;
    longint tx_rate_last_eop = -1;
    int tx_rate_worst = 0;

    always @(posedge rx_clk) begin
        if (rx_rate_armed && !bench_done && rst_rx_n && rx_valid && rx_next < rx_rate_end) begin
            if (rx_ready === 1'b1) begin
                rx_rate_started = 1'b1;
            end else if (rx_rate_started) begin
                report_error($sformatf("rx_ready was 0 at link beat %0d, sent back to back after the flush", rx_next));
                rx_rate_started = 1'b0;
            end
        end
    end

    always @(posedge tx_clk) begin
        if (tx_rate_armed && !bench_done && rst_tx_n && tx_valid === 1'b1 && tx_ready && tx_eop) begin
            if (tx_rate_last_eop >= 0) begin
                if (int'(tx_cycle - tx_rate_last_eop) > tx_rate_worst) tx_rate_worst = int'(tx_cycle - tx_rate_last_eop);
                if (tx_cycle - tx_rate_last_eop > 34)
                    report_error($sformatf("staged segments left tx_ %0d tx_clk cycles apart after the flush",
                                           tx_cycle - tx_rate_last_eop));
            end
            tx_rate_last_eop = tx_cycle;
            tx_rate_left--;
            if (tx_rate_left == 0) tx_rate_armed = 1'b0;
        end
    end

    // The receive FIFO's eight entries cover the pointer round trip at the synchronizers' nominal latency only
    task automatic arm_rx_rate();
        rx_rate_end = own_rx_end;
        rx_rate_started = 1'b0;
        rx_rate_armed = !sync_jitter;
    endtask

    task automatic arm_tx_rate(input int segments);
        tx_rate_last_eop = -1;
        tx_rate_left = segments;
        tx_rate_armed = segments > 0;
    endtask

    // Core reset bookkeeping: the DSP starts over, the reset values return, and nothing from before is expected
    task automatic own_core_reset_assert(input bit keep_dsp);
        rst_core_n = 1'b0;
        bench_mtu = 256;
        expect_adjust.delete();
        own_local_id = 16'd0;
        if (!keep_dsp) dsp_flush();
        $display("%t: rst_core_n asserted", $realtime);
    endtask

    // STATUS.ready rises at the 515th core_clk edge after the release, or the 516th, and dsp_in_ready one edge
    // later. A beat that the link holds is then taken 2 to 5 rx_clk cycles after STATUS.ready.
    task automatic check_release_timing();
        fork
            begin
                int edges;
                real ready_ns;
                real edge_ns;
                edges = 0;
                ready_ns = $realtime;
                edge_ns = $realtime;
                while (edges < 600) begin
                    @(posedge core_clk);
                    ready_ns = edge_ns;
                    edge_ns = $realtime;
                    edges++;
                    @(negedge core_clk);
                    if (dsp_in_ready === 1'b1) break;
                end
                if (edges != 516 && edges != 517)
                    report_error($sformatf("dsp_in_ready rose at core_clk edge %0d after rst_core_n rose, not 516 or 517",
                                           edges));
                if (rx_valid && rst_rx_n) begin
                    while ($realtime - ready_ns < 6.0 * LINK_PERIOD) begin
                        @(posedge rx_clk);
                        #0.01;
                        if (rx_moved) break;
                    end
                    if (!rx_moved || $realtime - ready_ns < 2.0 * LINK_PERIOD || $realtime - ready_ns > 5.0 * LINK_PERIOD + 0.1)
                        report_error($sformatf("the link's held beat was taken %0.1f ns after STATUS.ready rose",
                                               $realtime - ready_ns));
                end
            end
        join_none
    endtask

    task automatic own_core_reset_release();
        repeat ($urandom_range(3, 20)) @(posedge core_clk);
        #(edge_clear(120));
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released", $realtime);
        check_release_timing();

        // The DSP may send as soon as dsp_in_ready rises, before the STATUS read returns
        release_tx_silence();
        wait_core_ready();
    endtask

    // Receive reset, after which the link sends the segment at a beat again from its start
    task automatic own_rx_reset_resend(input int first);
        rst_rx_n = 1'b0;
        rx_hold = 1'b1;
        rx_in_segment = 1'b0;
        $display("%t: rst_rx_n asserted, the link then sends the segment at beat %0d again", $realtime, first);
        @(negedge rx_clk);
        rx_moved = 1'b0;
        rx_present(first);
        repeat ($urandom_range(2, 6)) @(posedge rx_clk);
        #(edge_clear(150));
        rst_rx_n = 1'b1;
        rx_hold = 1'b0;
        $display("%t: rst_rx_n released", $realtime);
    endtask

    // Wait until the link shows a beat that moves at the next rx_clk edge, then for that edge
    task automatic wait_rx_take(input int index);
        longint start;
        start = core_cycle;
        forever begin
            @(negedge rx_clk);
            #0.01;
            if (rx_valid && !rx_hold && rx_ready === 1'b1 && rst_rx_n && rx_next == index) break;
            if (core_cycle - start > 20000) begin
                report_error($sformatf("link beat %0d never moved for the reset", index));
                return;
            end
        end
        @(posedge rx_clk);
    endtask

    // Trial of the core reset: right after the receive FIFO took a beat (side 0) or the transmit FIFO gave one up
    // to tx_ (side 1), so that the pointer change is still crossing when the flush begins. The links must then
    // carry fresh traffic at full rate, with no beat from before the reset and none lost.
    task automatic own_core_flush_trial(input int trial);
        int side;
        int class_index;
        int first;
        int stream;
        int serial;
        int record;
        int first_record;
        int beat;
        real offset;
        longint start;
        side = trial % 2;
        class_index = trial % cases_classes;
        offset = 0.8 + real'(trial / 2) * 4.3;
        beat = (trial / 2) % 3 == 0 ? 0 : ((trial / 2) % 3 == 1 ? 1 : 6);

        // A PDU on one link, cut by the reset
        if (side == 0) begin
            own_rx_pdu(class_index, 256, first, stream, serial);
            rx_released = own_rx_end;
            wait_rx_take(first + beat);
            @(posedge rx_clk);
            #(offset);
            $display("%t: core reset %0.1f ns after the receive FIFO wrote link beat %0d of a segment", $realtime,
                     offset, beat);
        end else begin
            first_record = dsp_records;
            for (int i = 0; i < 2; i++) own_dsp_pdu(class_index, 256, 2, record);
            own_dsp_send(first_record, 2);
            start = core_cycle;
            forever begin
                @(negedge tx_clk);
                #0.01;
                if (tx_in_segment && tx_count >= 3 && tx_count <= 20 && tx_valid === 1'b1 && tx_ready) break;
                if (core_cycle - start > 20000) begin
                    report_error("no segment came on tx_ for the core reset");
                    return;
                end
            end
            @(posedge tx_clk);
            #(offset);
            $display("%t: core reset %0.1f ns after tx_ took beat %0d of a segment", $realtime, offset, tx_count);
        end
        own_core_reset_assert(1'b0);
        discard_upto(out_records, tx_records);

        // Fresh traffic, once rx_ can no longer take a beat that the reset drops
        repeat (3 + sync_slack) @(posedge rx_clk);
        for (int i = 0; i < 3; i++) own_rx_delivered((class_index + i) % cases_classes, 256);
        rx_released = own_rx_end;
        first_record = dsp_records;
        for (int c = 0; c < cases_classes; c++) own_dsp_pdu(c, 256, 1, record);
        own_dsp_send(first_record, cases_classes);
        own_core_reset_release();
        arm_rx_rate();
        arm_tx_rate(cases_classes);
        own_settle();
        rx_rate_armed = 1'b0;

        // Counters start from their reset values
        own_check(ADDR_RX_BAD, 32'd0);
        own_check(ADDR_TX_BAD, 32'd0);
        for (int c = 0; c < cases_classes; c++) begin
            own_check(class_register(c, OFFSET_RX_PDUS), c == class_index || c == (class_index + 1) % cases_classes ||
                                                         c == (class_index + 2) % cases_classes);
            own_check(class_register(c, OFFSET_RX_LOST), 32'd0);
            own_check_transmit(c, 1, 0);
        end
        own_check(ADDR_STATUS, STATUS_IDLE);
    endtask

    // Trial of the receive reset right after the core read a beat, and for odd trials a second one right after
    // the first beats that cross the restarted FIFO. The link sends the cut segment again, and every PDU comes
    // out once, with no count.
    task automatic own_rx_flush_trial(input int trial);
        int class_index;
        int first [4];
        int stream;
        int serial;
        real offset;
        class_index = trial % cases_classes;
        reg_write_value(class_register(class_index, OFFSET_RX_PDUS), 32'd0);
        reg_write_value(class_register(class_index, OFFSET_RX_LOST), 32'd0);
        reg_write_value(ADDR_RX_BAD, 32'd0);
        for (int i = 0; i < 4; i++) begin
            own_rx_pdu(class_index, 256, first[i], stream, serial);
            own_out_expect(class_index, stream, serial, 256, 1'b0);
        end
        rx_released = own_rx_end;

        // The core reads a beat a few core cycles after the link's edge, so the offsets cover a core cycle
        wait_rx_take(first[1] + 9 + 2 * (trial % 4));
        offset = 0.7 + real'(trial) * 1.4;
        #(offset);
        own_rx_reset_resend(first[1]);
        if (trial % 2 == 1) begin
            wait_rx_take(first[1] + (trial / 2) % 3);
            offset = 4.7 + real'(trial / 2) * 12.0;
            #(offset);
            $display("%t: second receive reset %0.1f ns after beat %0d of the segment sent again", $realtime, offset,
                     (trial / 2) % 3);
            own_rx_reset_resend(first[1]);
        end
        arm_rx_rate();
        own_settle();
        rx_rate_armed = 1'b0;
        own_check(class_register(class_index, OFFSET_RX_PDUS), 32'd4);
        own_check(class_register(class_index, OFFSET_RX_LOST), 32'd0);
        own_check(ADDR_RX_BAD, 32'd0);
        own_check(ADDR_STATUS, STATUS_IDLE);
    endtask

    // Trial of the transmit reset with two segments of every class staged and held by a quantum of 0. The
    // quanta return during the reset, so the scheduler writes the FIFO as soon as the core side leaves its
    // flush. Odd trials reset the transmit side again a little after the release, right after those first
    // writes. Every segment leaves whole and in order, apart from one being read at the second reset, which is
    // counted in TX_ABORTED.
    task automatic own_tx_flush_trial(input int trial);
        int first_record;
        int first_tx;
        int record;
        int missing [CLASS_SLOTS];
        int missing_total;
        int edges;
        longint start;
        for (int c = 0; c < cases_classes; c++) reg_write_value(class_register(c, OFFSET_QUANTUM), 32'd0);
        for (int c = 0; c < cases_classes; c++) own_clear_transmit(c);
        first_record = dsp_records;
        first_tx = tx_records;
        for (int i = 0; i < 2 * cases_classes; i++) own_dsp_pdu(i % cases_classes, 256, trial % 2 == 1 ? 2 : 1, record);
        own_dsp_send(first_record, 2 * cases_classes);
        start = core_cycle;
        while (!dsp_idle() && core_cycle - start < 20000) @(posedge core_clk);
        core_cycles(40);
        if (tx_valid !== 1'b0) report_error("tx_valid is 1 with every quantum at 0");

        // Reset the read side and give the quanta back during the reset
        @(negedge tx_clk);
        #(edge_clear(150));
        rst_tx_n = 1'b0;
        $display("%t: rst_tx_n asserted with %0d segments staged", $realtime, 2 * cases_classes);
        for (int c = 0; c < cases_classes; c++) reg_write_value(class_register(c, OFFSET_QUANTUM), 32'd256);
        repeat ($urandom_range(0, 3)) @(posedge tx_clk);
        #(edge_clear(150));
        rst_tx_n = 1'b1;
        $display("%t: rst_tx_n released", $realtime);
        if (trial % 2 == 0) begin
            arm_tx_rate(2 * cases_classes);
        end else begin
            edges = 4 + 6 * (trial / 2);
            repeat (edges) @(posedge tx_clk);
            #(edge_clear(150));
            rst_tx_n = 1'b0;
            $display("%t: rst_tx_n asserted again %0d tx_clk edges after the release", $realtime, edges);
            repeat ($urandom_range(2, 6)) @(posedge tx_clk);
            #(edge_clear(150));
            rst_tx_n = 1'b1;
            $display("%t: rst_tx_n released", $realtime);

            // Optional records do not hold up the drain, so wait for all but one to come out
            start = core_cycle;
            forever begin
                missing_total = 0;
                for (int r = first_tx; r < tx_records; r++) missing_total += int'(!tx_arrived[r]);
                if (missing_total <= 1 || core_cycle - start > 5000) break;
                @(posedge core_clk);
            end
        end
        own_settle();
        tx_rate_armed = 1'b0;

        // A segment that did not come out was abandoned at the second reset
        missing_total = 0;
        for (int c = 0; c < cases_classes; c++) missing[c] = 0;
        for (int r = first_tx; r < tx_records; r++) begin
            if (!tx_arrived[r]) begin
                missing[tx_class_of[r]]++;
                missing_total++;
            end
        end
        if (missing_total > (trial % 2))
            report_error($sformatf("%0d staged segments never left tx_ after the transmit resets", missing_total));
        for (int c = 0; c < cases_classes; c++) own_check_transmit(c, 2 - missing[c], missing[c]);
        own_check(ADDR_TX_BAD, 32'd0);
        own_check(ADDR_STATUS, STATUS_IDLE);
        if (trial % 2 == 0) $display("staged segments after the flush: worst %0d tx_clk cycles apart", tx_rate_worst);
    endtask

    // Trial of core, receive and transmit resets asserted within a core cycle of each other in mid-traffic, so
    // that both sides of both FIFOs start their flush together
    task automatic own_all_flush_trial(input int trial);
        int class_index;
        int first [4];
        int stream [4];
        int serial [4];
        int cut;
        int record;
        int first_record;
        int delivered [CLASS_SLOTS];
        real at [3];
        real now;
        bit done [3];
        longint start;
        class_index = trial % cases_classes;
        for (int c = 0; c < cases_classes; c++) delivered[c] = 0;

        // Link PDUs, of which those that end before the resets may come out
        for (int i = 0; i < 4; i++) begin
            own_rx_pdu((class_index + i) % cases_classes, 256, first[i], stream[i], serial[i]);
            own_out_expect((class_index + i) % cases_classes, stream[i], serial[i], 256, 1'b1);
        end
        rx_released = own_rx_end;
        first_record = dsp_records;
        for (int i = 0; i < 2; i++) own_dsp_pdu((class_index + i) % cases_classes, 256, 2, record);
        own_dsp_send(first_record, 2);
        start = core_cycle;
        forever begin
            @(negedge tx_clk);
            if (rx_in_segment && rx_segment_beat >= 4 && rx_segment_beat <= 24 && tx_in_segment && tx_count >= 2 &&
                tx_count <= 24) break;
            if (core_cycle - start > 20000) begin
                report_error("no traffic in both directions for the resets");
                return;
            end
        end
        cut = -1;
        for (int i = 0; i < 4; i++) if (first[i] == rx_segment_first) cut = i;
        if (cut < 0) begin
            report_error("the link was not in one of the trial's PDUs at the resets");
            return;
        end

        // The core, receive and transmit resets, in an order and with gaps drawn for each trial
        at[0] = 0.0;
        at[1] = real'($urandom_range(0, 260)) / 10.0 - 13.0;
        at[2] = real'($urandom_range(0, 260)) / 10.0 - 13.0;
        $display("%t: receive reset %0.1f ns and transmit reset %0.1f ns from the core reset", $realtime, at[1], at[2]);
        for (int i = 0; i < 3; i++) at[i] = at[i] + 14.03;
        for (int i = 0; i < 3; i++) done[i] = 1'b0;
        now = 0.0;
        for (int step = 0; step < 3; step++) begin
            int next;
            next = -1;
            for (int i = 0; i < 3; i++) if (!done[i] && (next < 0 || at[i] < at[next])) next = i;
            #(at[next] - now);
            now = at[next];
            done[next] = 1'b1;
            case (next)
                0: own_core_reset_assert(1'b0);
                1: begin
                    rst_rx_n = 1'b0;
                    rx_hold = 1'b1;
                    rx_in_segment = 1'b0;
                    $display("%t: rst_rx_n asserted", $realtime);
                end
                default: begin
                    rst_tx_n = 1'b0;
                    $display("%t: rst_tx_n asserted", $realtime);
                end
            endcase
        end

        // Let the monitors take the cut segments before the rest is discarded
        #0.1;
        tx_core_cut = 1'b0;
        discard_upto(out_records, tx_records);

        // The link sends its cut segment again, whole, and the PDUs behind it
        @(negedge rx_clk);
        rx_moved = 1'b0;
        rx_present(first[cut]);
        for (int i = cut; i < 4; i++) begin
            own_out_expect((class_index + i) % cases_classes, stream[i], serial[i], 256, 1'b0);
            delivered[(class_index + i) % cases_classes]++;
        end
        own_rx_delivered((class_index + 1) % cases_classes, 200);
        delivered[(class_index + 1) % cases_classes]++;
        rx_released = own_rx_end;
        first_record = dsp_records;
        for (int c = 0; c < cases_classes; c++) own_dsp_pdu(c, 256, 1, record);
        own_dsp_send(first_record, cases_classes);

        // Release in a random order
        fork
            begin
                repeat ($urandom_range(2, 8)) @(posedge rx_clk);
                #(edge_clear(150));
                rst_rx_n = 1'b1;
                rx_hold = 1'b0;

                // rx_ready waits for the core here, so the limit after rst_rx_n alone does not apply
                rx_reset_seen = 1'b0;
                $display("%t: rst_rx_n released", $realtime);
            end
            begin
                repeat ($urandom_range(2, 8)) @(posedge tx_clk);
                #(edge_clear(150));
                rst_tx_n = 1'b1;
                $display("%t: rst_tx_n released", $realtime);
            end
        join_none
        own_core_reset_release();
        arm_rx_rate();
        wait (rst_rx_n && rst_tx_n);
        arm_tx_rate(cases_classes);
        own_settle();
        rx_rate_armed = 1'b0;
        own_check(ADDR_RX_BAD, 32'd0);
        own_check(ADDR_TX_BAD, 32'd0);
        for (int c = 0; c < cases_classes; c++) begin
            own_check(class_register(c, OFFSET_RX_PDUS), delivered[c]);
            own_check(class_register(c, OFFSET_RX_LOST), 32'd0);
            own_check_transmit(c, 1, 0);
        end
        own_check(ADDR_STATUS, STATUS_IDLE);
    endtask

    // Trial of the core reset while the DSP shows a beat of a 64-byte PDU and holds it through the reset, so that
    // the beat is taken once the core is ready. With sop the PDU is taken whole. Without sop the beat is dropped
    // with no count, the eop beat (7) as well. The DSP then starts again with a new PDU, or, with restart at 0,
    // sends the rest of the cut PDU, whose eop counts 1 in TX_BAD.
    task automatic own_held_beat_trial(input int class_index, input int beat, input bit restart);
        int first_record;
        int record;
        int held;
        int serial;
        int bad;
        string after;
        longint start;
        first_record = dsp_records;
        own_dsp_pdu(class_index, 64, 0, held);
        serial = own_serial;
        own_dsp_send(first_record, 1);
        start = core_cycle;
        forever begin
            @(negedge core_clk);
            #0.5;
            if (dsp_in_valid && dsp_on_port == class_index && dsp_open[class_index] == held &&
                dsp_beat[class_index] == beat) break;
            if (core_cycle - start > 20000) begin
                report_error("the DSP never showed the beat for the core reset");
                return;
            end
        end
        own_core_reset_assert(1'b1);
        if (beat == 0) after = "";
        else if (restart) after = ", then starts again";
        else after = ", then sends the rest of the PDU";
        $display("%t: the DSP holds beat %0d of a PDU of class %0d through the core reset (sop %b, eop %b)%s",
                 $realtime, beat, class_index, dsp_in_sop, dsp_in_eop, after);
        bad = 0;
        if (beat == 0) begin
            own_tx_expect(class_index, dsp_stream_of[held], serial, 64, 1'b0);
        end else if (restart) begin
            // Keep the beat shown, and start again with sop once it has moved
            dsp_open[class_index] = -1;
            dsp_beat[class_index] = 0;
            dsp_order.delete();
            dsp_segment_class = -1;
            dsp_on_port = -1;
            first_record = dsp_records;
            own_dsp_pdu(class_index, 40, 1, record);
            own_dsp_send(first_record, 1);
        end else begin
            bad = beat < 7;
        end
        own_core_reset_release();
        own_settle();
        own_check_transmit(class_index, beat == 0 || restart, 0);
        own_check(ADDR_TX_BAD, bad);
        own_check(ADDR_STATUS, STATUS_IDLE);
    endtask

    // Trial of the transmit reset with the link stalled and whole three-beat segments in the transmit FIFO. The
    // FIFO and tx_port's output register hold 17 beats, so five segments are counted in TX_SEGMENTS and TX_PDUS
    // and dropped with the FIFO. A sixth has started to be read and is abandoned and counted in TX_ABORTED. A
    // seventh is either started too, and abandoned, or only picked, and sent. Every later one leaves afterwards,
    // and each segment is counted once.
    task automatic own_whole_segments_trial(input int class_index, input int count);
        int first_record;
        int first_tx;
        int record;
        int handed;
        int aborted;
        handed = count < 5 ? count : 5;
        own_clear_transmit(class_index);
        reg_write_value(ADDR_TX_BAD, 32'd0);
        tx_ready_mode = 0;
        first_record = dsp_records;
        first_tx = tx_records;
        for (int i = 0; i < count; i++) own_dsp_pdu(class_index, 1 + (3 * i + class_index) % 8, 1, record);
        own_dsp_send(first_record, count);
        core_cycles(300);

        // Drop the records of the segments in the FIFO and of the one being read
        for (int i = 0; i < handed + (count > 5); i++) begin
            void'(tx_queue[class_index].pop_front());
            tx_skipped++;
        end
        if (count > 6) tx_optional[first_tx + 6] = 1'b1;
        @(negedge tx_clk);
        #(edge_clear(150));
        rst_tx_n = 1'b0;
        $display("%t: rst_tx_n asserted with %0d three-beat segments of class %0d given to the DSP port", $realtime,
                 count, class_index);
        repeat ($urandom_range(2, 6)) @(posedge tx_clk);
        #(edge_clear(150));
        rst_tx_n = 1'b1;
        $display("%t: rst_tx_n released", $realtime);
        tx_ready_mode = 1;
        own_settle();
        aborted = (count > 5) + (count > 6 && !tx_arrived[first_tx + 6]);
        if (count > 6)
            $display("the segment after the one being read was %s", aborted == 2 ? "abandoned" : "sent");
        own_check_transmit(class_index, count - aborted, aborted);
        own_check(ADDR_TX_BAD, 32'd0);
        own_check(ADDR_STATUS, STATUS_IDLE);
    endtask

    // ------------------------------------------------------------------
    // Receive and transmit faults found at the ports, after the timeout and errors scripts
    // ------------------------------------------------------------------

    function automatic logic [31:0] own_status(input int open_contexts, input int free_cells);
        return {1'b1, 5'd0, 10'(open_contexts), 4'd0, 4'd8, 1'b0, 7'(free_cells)};
    endfunction

    task automatic own_rx_header(input int class_index, input bit s, input bit e, input int stream,
                                 input logic [15:0] source, input int length, input bit end_here);
        own_rx_beat(1'b1, 1'b0, 0, {8'(class_index), s, e, 6'd0, 16'(stream), source, 16'd0});
        own_rx_beat(1'b0, end_here, 0, {16'(length), 48'd0});
    endtask

    // Release the link's beats and wait until the last has moved
    task automatic own_rx_send();
        longint start;
        rx_released = own_rx_end;
        start = core_cycle;
        while (rx_next < rx_released || rx_valid) begin
            @(posedge core_clk);
            if (core_cycle - start > 20000) begin
                report_error("the link's beats never moved");
                return;
            end
        end
    endtask

    task automatic own_wait_until(input longint cycle);
        while (core_cycle < cycle) @(posedge core_clk);
    endtask

    task automatic own_clear_receive_counts();
        for (int c = 0; c < cases_classes; c++) reg_write_value(class_register(c, OFFSET_RX_LOST), 32'd0);
        reg_write_value(ADDR_RX_TIMEOUTS, 32'd0);
        reg_write_value(ADDR_RX_BAD, 32'd0);
    endtask

    task automatic own_check_lost(input int expected [4]);
        for (int c = 0; c < 4; c++) own_check(class_register(c, OFFSET_RX_LOST), 32'(expected[c]));
    endtask

    // Receive reset with the link quiet, held for a number of rx_clk cycles
    task automatic own_rx_reset_pulse(input int wait_cycles, input int cycles);
        repeat (wait_cycles) @(posedge rx_clk);
        #(edge_clear(150));
        rst_rx_n = 1'b0;
        rx_in_segment = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        #(edge_clear(150));
        rst_rx_n = 1'b1;
    endtask

    // Four start segments on classes 0 to 3 left open; every one is freed and counted within the plan's bound,
    // (TIMEOUT + 1)(TICK + 1) + 1,040 + TICK core cycles, and none before TIMEOUT ticks have passed. With
    // enable_after set, TIMEOUT stays 0 for that many core cycles and is then written, and the contexts, older
    // than it by then, are freed within 1,040 + TICK cycles of the write.
    task automatic own_timeout_trial(input int tick, input int timeout, input int enable_after);
        int first;
        int stream;
        int serial;
        int lost [4] = '{1, 1, 1, 1};
        longint sent;
        longint bound;
        reg_write_value(ADDR_TICK, 32'(tick));
        reg_write_value(ADDR_TIMEOUT, enable_after > 0 ? 32'd0 : 32'(timeout));
        own_clear_receive_counts();
        for (int c = 0; c < 4; c++) begin
            own_serial++;
            stream = own_next_stream();
            own_rx_header(c, 1'b1, 1'b0, stream, 16'(16'h6100 + c), 0, 1'b0);
            for (int beat = 0; beat < 32; beat++) own_rx_beat(1'b0, beat == 31, 0, own_word(own_serial, beat));
        end
        own_rx_send();
        sent = core_cycle;
        core_cycles(40);
        own_check(ADDR_STATUS, own_status(4, 88));
        if (enable_after > 0) begin
            own_wait_until(sent + longint'(enable_after));
            own_check(ADDR_STATUS, own_status(4, 88));
            reg_write_value(ADDR_TIMEOUT, 32'(timeout));
            bound = core_cycle + 1040 + tick + 40;
            $display("%t: TIMEOUT %0d written %0d core cycles after the last beat, TICK %0d", $realtime, timeout,
                     core_cycle - sent, tick);
        end else begin
            own_wait_until(sent + longint'(timeout) * longint'(tick + 1) * 9 / 10);
            own_check(ADDR_STATUS, own_status(4, 88));
            bound = sent + longint'(timeout + 1) * longint'(tick + 1) + 1040 + tick + 40;
        end
        own_wait_until(bound);
        $display("%t: TICK %0d, TIMEOUT %0d: contexts read %0d core cycles after the last beat", $realtime, tick,
                 timeout, core_cycle - sent);
        own_check(ADDR_STATUS, STATUS_IDLE);
        own_check(ADDR_RX_TIMEOUTS, 32'd4);
        own_check_lost(lost);
    endtask

    // A two-beat segment whose header beat 1 carries eop, on an IDLE stream (case a), or after an open start of
    // the same stream from another source (case b). The context is freed within the bound.
    task automatic own_beat1_end_trial(input bit after_start);
        int stream;
        int lost [4] = '{0, 0, 0, 0};
        longint sent;
        reg_write_value(ADDR_TICK, 32'd0);
        reg_write_value(ADDR_TIMEOUT, 32'd3);
        own_clear_receive_counts();
        stream = own_next_stream();
        if (after_start) begin
            own_serial++;
            own_rx_header(2, 1'b1, 1'b0, stream, 16'h6201, 0, 1'b0);
            for (int beat = 0; beat < 32; beat++) own_rx_beat(1'b0, beat == 31, 0, own_word(own_serial, beat));
            own_rx_header(2, 1'b0, 1'b0, stream, 16'h6202, 0, 1'b1);
            lost[2] = 1;
        end else begin
            own_rx_header(0, 1'b1, 1'b0, stream, 16'd7, 0, 1'b1);
            lost[0] = 1;
        end
        own_rx_send();
        sent = core_cycle;
        own_wait_until(sent + 4 + 1040 + 40);
        own_check(ADDR_STATUS, STATUS_IDLE);
        own_check(ADDR_RX_TIMEOUTS, after_start ? 32'd1 : 32'd0);
        own_check(ADDR_RX_BAD, after_start ? 32'd1 : 32'd0);
        own_check_lost(lost);
    endtask

    // The segment of case a, or a one-segment PDU that ends on header beat 1 and fails its length, then a
    // receive reset with the link quiet: nothing changes, and no cell is returned twice
    task automatic own_beat1_reset_trial(input int trial, inout int open_contexts);
        int stream;
        int length;
        bit pdu_end;
        pdu_end = trial % 2 == 1;
        length = 40 + (trial * 23) % 100;
        stream = own_next_stream();
        own_rx_header(trial % 4, 1'b1, pdu_end, stream, 16'(16'h6300 + trial), pdu_end ? length : 0, 1'b1);
        own_rx_send();
        core_cycles(60);
        if (!pdu_end) open_contexts++;
        own_check(ADDR_STATUS, own_status(open_contexts, 96));
        own_rx_reset_pulse(trial % 4, 1 + (trial * 7) % 20);
        $display("%t: rst_rx_n released after a segment that ended on header beat 1 (E = %0d)", $realtime, pdu_end);
        core_cycles(100);
        own_check(ADDR_STATUS, own_status(open_contexts, 96));
    endtask

    // A start segment on stream 10 cut after some payload beats by a receive reset. With no other context open
    // and no pass running, the header starts a pass with TIMEOUT 2, which reaches context 10 about 14 cycles
    // later, so the sweep puts the reset's restore next to a scan of the context. The cells are returned once,
    // with no count, and the context is IDLE as before. The wait after the reset lets the pass end.
    task automatic own_cut_segment_trial(input int beats, input int wait_cycles);
        int stream;
        int lost [4] = '{0, 0, 0, 0};
        own_serial++;
        stream = 10;
        own_rx_header(1, 1'b1, 1'b0, stream, 16'(16'h6400 + beats), 0, 1'b0);
        for (int beat = 0; beat < beats; beat++) own_rx_beat(1'b0, 1'b0, 0, own_word(own_serial, beat));
        own_rx_send();
        own_rx_reset_pulse(wait_cycles, 1);
        core_cycles(600);
        own_check(ADDR_STATUS, STATUS_IDLE);
        own_check(ADDR_RX_TIMEOUTS, 32'd0);
        own_check_lost(lost);
    endtask

    // A start segment that fails its last beat after a long wait: DISCARD ages from that beat, and a
    // continuation in that time is dropped without a count
    task automatic own_discard_time_trial();
        int stream;
        int lost [4] = '{1, 0, 0, 0};
        longint sent;
        reg_write_value(ADDR_TICK, 32'd0);
        reg_write_value(ADDR_TIMEOUT, 32'd1000);
        own_clear_receive_counts();
        own_serial++;
        stream = own_next_stream();
        own_rx_header(0, 1'b1, 1'b0, stream, 16'h6500, 0, 1'b0);
        own_rx_send();
        core_cycles(1500);
        for (int beat = 0; beat < 31; beat++) own_rx_beat(1'b0, beat == 30, 0, own_word(own_serial, beat));
        own_rx_send();
        sent = core_cycle;
        own_wait_until(sent + 600);
        own_check(ADDR_STATUS, own_status(1, 96));
        own_serial++;
        own_rx_header(0, 1'b0, 1'b0, stream, 16'h6500, 0, 1'b0);
        for (int beat = 0; beat < 32; beat++) own_rx_beat(1'b0, beat == 31, 0, own_word(own_serial, beat));
        own_rx_send();
        core_cycles(40);
        own_check(ADDR_RX_BAD, 32'd0);
        own_check(ADDR_STATUS, own_status(1, 96));
        own_wait_until(core_cycle + 1001 + 1040 + 40);
        own_check(ADDR_STATUS, STATUS_IDLE);
        own_check(ADDR_RX_TIMEOUTS, 32'd0);
        own_check_lost(lost);
    endtask

    task automatic run_receive_fault_phases();
        int open_contexts;
        int lost [4] = '{0, 0, 0, 0};
        expect_adjust.delete();
        rx_random_gaps = 1'b0;
        out_ready_mode = 1;
        own_rx_end = rx_released;
        own_settle();
        reg_write_value(ADDR_MTU, 32'd256);
        reg_write_value(ADDR_TICK, 32'd0);
        reg_write_value(ADDR_TIMEOUT, 32'd3);
        core_cycles(1100);
        own_check(ADDR_STATUS, STATUS_IDLE);

        own_phase("open contexts with TIMEOUT near its maximum, and after the timeout was off", 1500);
        own_timeout_trial(0, 4094, 0);
        own_timeout_trial(0, 4095, 0);
        own_timeout_trial(1, 4094, 0);
        own_timeout_trial(9, 4094, 0);
        own_timeout_trial(0, 2000, 8500);

        own_phase("a segment that ends on header beat 1", 200);
        own_beat1_end_trial(1'b0);
        own_beat1_end_trial(1'b1);
        reg_write_value(ADDR_TIMEOUT, 32'd0);
        own_clear_receive_counts();
        open_contexts = 0;
        for (int trial = 0; trial < 8; trial++) own_beat1_reset_trial(trial, open_contexts);
        reg_write_value(ADDR_TIMEOUT, 32'd3);
        core_cycles(1100);
        own_check(ADDR_STATUS, STATUS_IDLE);
        own_check(ADDR_RX_TIMEOUTS, 32'd0);

        own_phase("a receive reset that meets a pass on the cut segment's context", 1500);
        reg_write_value(ADDR_TICK, 32'd0);
        reg_write_value(ADDR_TIMEOUT, 32'd2);
        own_clear_receive_counts();
        for (int beats = 6; beats <= 22; beats++)
            for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) own_cut_segment_trial(beats, wait_cycles);
        for (int c = 0; c < cases_classes; c++) own_rx_delivered(c, 256);
        rx_released = own_rx_end;
        own_settle();
        own_check_lost(lost);
        own_check(ADDR_STATUS, STATUS_IDLE);

        own_phase("a segment that fails its last beat after a long wait", 150);
        own_discard_time_trial();
    endtask

    // The first beat after a core reset, with sop, on a class at or above NUM_CLASSES, counts in TX_BAD
    task automatic run_first_beat_phase();
        int record;
        expect_adjust.delete();
        own_settle();
        own_phase("the first beat after a core reset is a one-beat PDU of a class that is not there", 100);
        for (int trial = 0; trial < 2; trial++) begin
            own_core_reset_assert(1'b0);
            own_core_reset_release();
            own_dsp_pdu(cases_classes + trial, 1 + 7 * trial, 0, record);
            own_dsp_send(record, 1);
            while (!dsp_idle()) @(posedge core_clk);
            core_cycles(20);
            own_check(ADDR_TX_BAD, 32'd1);
            own_dsp_pdu(15, 8, 0, record);
            own_dsp_send(record, 1);
            while (!dsp_idle()) @(posedge core_clk);
            core_cycles(20);
            own_check(ADDR_TX_BAD, 32'd2);
        end
    endtask

    task automatic run_flush_phases();
        int held_beats [6] = '{3, 1, 5, 7, 0, 4};
        int segment_counts [10] = '{1, 2, 3, 4, 5, 6, 6, 6, 6, 9};
        expect_adjust.delete();
        rx_random_gaps = 1'b0;
        dsp_mixed = 1'b1;
        dsp_random_gaps = 1'b0;
        out_ready_mode = 1;
        tx_ready_mode = 1;
        own_rx_end = rx_released;
        own_local_id = 16'h0C1D;
        reg_write_value(ADDR_LOCAL_ID, 32'(own_local_id));
        for (int c = 0; c < cases_classes; c++) reg_write_value(class_register(c, OFFSET_QUANTUM), 32'd256);

        own_phase("core reset right after a receive FIFO write or a transmit FIFO read", 400);
        for (int trial = 0; trial < 12; trial++) own_core_flush_trial(trial);

        own_phase("receive reset right after a read, and again right after the restart", 200);
        for (int trial = 0; trial < 10; trial++) own_rx_flush_trial(trial);

        own_phase("transmit reset with segments staged, and again right after the first writes", 300);
        own_local_id = 16'h0C1E;
        reg_write_value(ADDR_LOCAL_ID, 32'(own_local_id));
        for (int trial = 0; trial < 8; trial++) own_tx_flush_trial(trial);

        own_phase("core, receive and transmit resets together in mid-traffic", 200);
        for (int trial = 0; trial < 4; trial++) own_all_flush_trial(trial);

        own_phase("core reset while the DSP holds a beat", 200);
        foreach (held_beats[i]) own_held_beat_trial(i % cases_classes, held_beats[i], i != 5);

        own_phase("transmit reset with whole segments in the transmit FIFO", 200);
        own_local_id = 16'h0C1F;
        reg_write_value(ADDR_LOCAL_ID, 32'(own_local_id));
        foreach (segment_counts[i]) own_whole_segments_trial(i % cases_classes, segment_counts[i]);
    endtask

    // ------------------------------------------------------------------
    // Register port resets after the script
    // ------------------------------------------------------------------

    // Register reset a set time after the request of a write, which is followed at once by a read, so the reset
    // meets every point of both handshakes, the acknowledge toggle crossing back among them. The first access
    // after the release reads a register that no access of the trial touched and must return its value, which
    // a stale acknowledge would not give. The write takes effect whole or not at all.
    task automatic own_register_reset_trial(input int trial, input int delay_ns);
        logic [15:0] written;
        logic [15:0] other;
        logic [31:0] old;
        logic [31:0] value;
        logic [31:0] seen;
        logic [31:0] kept;
        logic [31:0] read_back;
        bit wrote;
        bit read;
        int acks;
        written = class_register(trial % cases_classes, OFFSET_QUANTUM);
        other = class_register((trial + 1) % cases_classes, OFFSET_BURST);
        old = 32'(13'h0100 + trial);
        value = 32'(13'h1A00 + trial);
        kept = 32'(16'h8000 + 16'(trial * 3));
        reg_gap_max = 0;
        reg_write_value(written, old);
        reg_write_value(other, kept);

        // The write and a read behind it, then the reset
        acks = reg_ack_count;
        read = 1'b0;
        fork
            begin
                logic [31:0] unused;
                reg_access(1'b1, written, value, unused, wrote);
                if (!reg_abort) reg_access(1'b0, written, 32'd0, read_back, read);
            end
            begin
                wait (reg_req === 1'b1);
                #(real'(delay_ns));
                rst_reg_n = 1'b0;
                reg_abort = 1'b1;
            end
        join
        $display("%t: rst_reg_n asserted %0d ns after the request of a write, after %0d acknowledges", $realtime,
                 delay_ns, reg_ack_count - acks);
        repeat ($urandom_range(1, 4)) @(posedge reg_clk);
        #(edge_clear(390));
        rst_reg_n = 1'b1;
        $display("%t: rst_reg_n released", $realtime);

        // First access in the first reg_clk cycle after the release
        acks = reg_ack_count;
        reg_read_value(other, seen);
        if (seen !== kept)
            report_error($sformatf("the first access after rst_reg_n read %h from %s, which holds %h", seen,
                                   register_name(other), kept));
        if (reg_ack_count - acks != 1)
            report_error($sformatf("the first access after rst_reg_n saw %0d acknowledges", reg_ack_count - acks));
        if (read && read_back !== value)
            report_error($sformatf("%s read %h after its acknowledged write of %h", register_name(written), read_back,
                                   value));
        reg_read_value(written, seen);
        if (wrote ? seen !== value : (seen !== old && seen !== value))
            report_error($sformatf("%s reads %h after rst_reg_n met its write of %h (old value %h, acknowledged %0d)",
                                   register_name(written), seen, value, old, wrote));
        reg_write_value(written, old);
        own_check(written, old);
        own_check(other, kept);
        reg_gap_max = 2;
    endtask

    task automatic run_register_flush_phases();
        expect_adjust.delete();
        own_phase("register reset at each point of a write and the read behind it", 300);
        for (int trial = 0; trial < 40; trial++) own_register_reset_trial(trial, 10 + 17 * trial);
        for (int c = 0; c < cases_classes; c++) begin
            reg_write_value(class_register(c, OFFSET_QUANTUM), 32'd256);
            reg_write_value(class_register(c, OFFSET_BURST), 32'd4096);
        end
    endtask

    // ------------------------------------------------------------------
    // Main sequence and watchdog
    // ------------------------------------------------------------------

    initial begin : main
        logic [31:0] id;
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("ERROR: no +test= given");
            error_count++;
            finish_bench();
        end
        load_cases();
        start_clocks();
        start_sync_jitter();
        fork
            begin : watchdog
                watchdog_end_ns = real'(watchdog_us) * 1000.0;
                while ($realtime < watchdog_end_ns) #(watchdog_end_ns - $realtime);
                report_error($sformatf("watchdog: test %s ran past %0.1f us", test_name, watchdog_end_ns / 1000.0));
                finish_bench();
            end
        join_none

        $display("%t: test %s, core_clk %0.3f ns", $realtime, test_name, core_period);
        initial_reset();
        wait_core_ready();
        reg_read_value(ADDR_ID, id);
        if (id[31:16] !== 16'h4853 || int'(id[7:0]) != cases_classes) begin
            report_error($sformatf("ID reads %h; the cases were generated for %0d classes", id, cases_classes));
            finish_bench();
        end
        run_script();
        if (test_name == "resets") run_flush_phases();
        if (test_name == "registers") run_register_flush_phases();
        if (test_name == "timeout") run_receive_fault_phases();
        if (test_name == "errors") run_first_beat_phase();
        $display("%t: test %s done, %0d PDUs at dsp_out, %0d segments at tx_, %0d starts waited for room at dsp_in",
                 $realtime, test_name, out_received, tx_received, dsp_in_stalls);
        report_sync_jitter();
        finish_bench();
    end

endmodule
