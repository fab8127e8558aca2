// Power-up bench for the flush handshakes

`timescale 1ns/1ps

// Give a flop without a reset its power-up value
`define POWER_UP(target) \
    begin \
        target = power_up_value(); \
        flops += $bits(target); \
    end

`define POWER_UP_SYNC(sync) \
    begin \
        `POWER_UP(sync.stage_first) \
        `POWER_UP(sync.stage_second) \
    end

`define POWER_UP_POINTER_SYNC(fifo, index) \
    begin \
        `POWER_UP_SYNC(fifo.g_pointer_sync[index].u_write_gray_sync) \
        `POWER_UP_SYNC(fifo.g_pointer_sync[index].u_read_gray_sync) \
    end

`define POWER_UP_FIFO(fifo) \
    begin \
        `POWER_UP(fifo.write_pointer) \
        `POWER_UP(fifo.write_gray) \
        `POWER_UP(fifo.write_request) \
        `POWER_UP(fifo.write_acknowledge) \
        `POWER_UP(fifo.read_pointer) \
        `POWER_UP(fifo.read_gray) \
        `POWER_UP(fifo.read_request) \
        `POWER_UP(fifo.read_acknowledge) \
        `POWER_UP_SYNC(fifo.u_write_request_sync) \
        `POWER_UP_SYNC(fifo.u_write_acknowledge_sync) \
        `POWER_UP_SYNC(fifo.u_read_request_sync) \
        `POWER_UP_SYNC(fifo.u_read_acknowledge_sync) \
        `POWER_UP_SYNC(fifo.u_read_reset_sync) \
        `POWER_UP_SYNC(fifo.u_write_reset_sync) \
        `POWER_UP_POINTER_SYNC(fifo, 0) \
        `POWER_UP_POINTER_SYNC(fifo, 1) \
        `POWER_UP_POINTER_SYNC(fifo, 2) \
        `POWER_UP_POINTER_SYNC(fifo, 3) \
    end

// Put one pointer bit into both of its synchronizers
`define STUCK_POINTER_SYNC(fifo, index, gray) \
    begin \
        fifo.g_pointer_sync[index].u_write_gray_sync.stage_first = gray[index]; \
        fifo.g_pointer_sync[index].u_write_gray_sync.stage_second = gray[index]; \
        fifo.g_pointer_sync[index].u_read_gray_sync.stage_first = gray[index]; \
        fifo.g_pointer_sync[index].u_read_gray_sync.stage_second = gray[index]; \
    end

// Load the state in which both acknowledges wait for each other
`define STUCK_FIFO(fifo, pointer, gray) \
    begin \
        fifo.write_request = 1'b0; \
        fifo.read_request = 1'b0; \
        fifo.write_acknowledge = 1'b1; \
        fifo.read_acknowledge = 1'b1; \
        fifo.u_write_request_sync.stage_first = 1'b0; \
        fifo.u_write_request_sync.stage_second = 1'b0; \
        fifo.u_read_request_sync.stage_first = 1'b0; \
        fifo.u_read_request_sync.stage_second = 1'b0; \
        fifo.u_write_acknowledge_sync.stage_first = 1'b1; \
        fifo.u_write_acknowledge_sync.stage_second = 1'b1; \
        fifo.u_read_acknowledge_sync.stage_first = 1'b1; \
        fifo.u_read_acknowledge_sync.stage_second = 1'b1; \
        fifo.write_pointer = pointer; \
        fifo.write_gray = gray; \
        fifo.read_pointer = pointer; \
        fifo.read_gray = gray; \
        `STUCK_POINTER_SYNC(fifo, 0, gray) \
        `STUCK_POINTER_SYNC(fifo, 1, gray) \
        `STUCK_POINTER_SYNC(fifo, 2, gray) \
        `STUCK_POINTER_SYNC(fifo, 3, gray) \
    end

// Start the read toggles of a macro model equal
`define SETTLE_MACRO(macro) \
    begin \
        macro.u_macro.rise0 = 1'b0; \
        macro.u_macro.fall0 = 1'b0; \
        macro.u_macro.rise1 = 1'b0; \
        macro.u_macro.fall1 = 1'b0; \
    end

module powerup_tb;

    localparam int NUM_CLASSES = 4;

    // Clock half periods, rounded to the picosecond
    localparam realtime CORE_HALF = 6.667;
    localparam realtime LINK_HALF = 8.0;
    localparam realtime REG_HALF = 20.0;
    localparam realtime CORE_PERIOD = 2.0 * CORE_HALF;
    localparam realtime LINK_PERIOD = 2.0 * LINK_HALF;
    localparam realtime REG_PERIOD = 2.0 * REG_HALF;

    // Core edges after the rise of rst_core_n
    // STATUS.ready rises at the 515th edge, or the 516th when the reset synchronizer resolves late, and
    // dsp_in_ready one edge later.
    localparam int READY_EDGE = 516;
    localparam int DSP_IN_READY_EDGE = READY_EDGE + 1;

    // Bounds on what follows STATUS.ready
    // The first rx_ beat is taken 2 to 5 rx_clk cycles after STATUS.ready. An access waiting for the core is
    // taken at the edge after STATUS.ready, carried out at the next, and acknowledged 2 to 5 reg_clk cycles
    // later. A later access toggles its request at the port's second edge, the core takes it within 5 of its
    // cycles and carries it out at the next edge, and the acknowledge returns as before.
    localparam int RX_AFTER_READY = 5;
    localparam int ACCESS_CORE_EDGES = 2;
    localparam int ACK_REG_CYCLES = 5;
    localparam int CROSS_CORE_CYCLES = 5;
    localparam int LATENCY_CORE_CYCLES = 13;

    // Bound from the last dsp_in beat to header beat 0 at tx_
    // No transmit latency is specified. The bound takes 32 core cycles for the segmenter, the scheduler and the
    // FIFO writes, the FIFO crossing's slowest 80 ns, and two tx_clk cycles for the port register. A stuck flush
    // never sends at all, so the figure only has to exceed a working path.
    localparam int TX_CORE_CYCLES = 32;
    localparam realtime TX_CROSSING = 80.0;
    localparam int TX_LINK_CYCLES = 2;

    // Quiet time after the last expected beat, in which no further beat may appear
    localparam int QUIET_CORE_CYCLES = 100;

    // Handshakes that the self-test holds stuck
    localparam int STICK_REGISTER = 1;
    localparam int STICK_RECEIVE = 2;
    localparam int STICK_TRANSMIT = 4;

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
    logic rx_valid = 1'b0;
    logic [63:0] rx_data = 64'd0;
    logic rx_sop = 1'b0;
    logic rx_eop = 1'b0;
    logic [2:0] rx_mod = 3'd0;
    logic rx_err = 1'b0;
    logic tx_ready = 1'b1;
    logic dsp_out_ready = 1'b1;
    logic dsp_in_valid = 1'b0;
    logic [63:0] dsp_in_data = 64'd0;
    logic dsp_in_sop = 1'b0;
    logic dsp_in_eop = 1'b0;
    logic [2:0] dsp_in_mod = 3'd0;
    logic [15:0] dsp_in_stream = 16'd0;
    logic [3:0] dsp_in_class = 4'd0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [15:0] reg_addr = 16'd0;
    logic [31:0] reg_wdata = 32'd0;

    logic [7:0] scan_out;
    logic rx_ready;
    logic tx_valid;
    logic [63:0] tx_data;
    logic tx_sop;
    logic tx_eop;
    logic [2:0] tx_mod;
    logic tx_err;
    logic dsp_out_valid;
    logic [63:0] dsp_out_data;
    logic dsp_out_sop;
    logic dsp_out_eop;
    logic [2:0] dsp_out_mod;
    logic [15:0] dsp_out_stream;
    logic [3:0] dsp_out_class;
    logic dsp_in_ready;
    logic [15:0] dsp_in_class_ready;
    logic reg_ack;
    logic [31:0] reg_rdata;

    herat_sar #(
        .NUM_CLASSES(NUM_CLASSES)
    ) dut (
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

    // Draw state
    int seed = 1;
    bit zero_power_up = 1'b0;
    int stick = 0;
    int flops = 0;
    int misses = 0;
    bit drawn = 1'b0;

    function automatic logic [31:0] power_up_value();
        if (zero_power_up) begin
            return 32'd0;
        end
        return $random(seed);
    endfunction

    function automatic int unsigned draw_below(input int unsigned limit);
        return $unsigned($random(seed)) % limit;
    endfunction

    function automatic realtime draw_time(input realtime span);
        return span * real'(draw_below(1000000)) / 1000000.0;
    endfunction

    // Report a miss, printing the first twenty
    task automatic report_miss(input string check, input string text);
        misses++;
        if (misses <= 20) begin
            $display("MISS %s: %s (at %0.3f ns)", check, text, $realtime);
        end
    endtask

    // Clocks, each at a phase of its own
    realtime core_phase;
    realtime rx_phase;
    realtime tx_phase;
    realtime reg_phase;

    initial begin
        wait (drawn);
        #(core_phase);
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        wait (drawn);
        #(rx_phase);
        forever #(LINK_HALF) rx_clk = ~rx_clk;
    end

    initial begin
        wait (drawn);
        #(tx_phase);
        forever #(LINK_HALF) tx_clk = ~tx_clk;
    end

    initial begin
        wait (drawn);
        #(reg_phase);
        forever #(REG_HALF) reg_clk = ~reg_clk;
    end

    always #(REG_HALF) scan_clk = ~scan_clk;

    // Core edges after the release of rst_core_n
    bit core_released = 1'b0;
    int core_edges = 0;
    realtime core_release_time;
    realtime ready_time;
    realtime access_time;

    always @(posedge core_clk) begin
        if (core_released) begin
            core_edges++;
            if (core_edges == READY_EDGE) begin
                ready_time = $realtime;
            end
            if (core_edges == READY_EDGE + ACCESS_CORE_EDGES) begin
                access_time = $realtime;
            end
        end
    end

    // Traffic drawn for this power-up
    int rx_length;
    int rx_beats;
    logic [8:0] rx_stream;
    logic [3:0] rx_class;
    logic [15:0] rx_source;
    logic [7:0] rx_payload [64];
    int tx_length;
    int tx_beats;
    logic [15:0] tx_stream;
    logic [3:0] tx_class;
    logic [7:0] tx_payload [64];

    function automatic logic [63:0] payload_beat(input bit transmit, input int beat);
        logic [63:0] word;
        int length;
        length = transmit ? tx_length : rx_length;
        word = 64'd0;
        for (int lane = 0; lane < 8; lane++) begin
            if (beat * 8 + lane < length) begin
                word[lane*8 +: 8] = transmit ? tx_payload[beat * 8 + lane] : rx_payload[beat * 8 + lane];
            end
        end
        return word;
    endfunction

    function automatic logic [63:0] mask_bytes(input logic [63:0] word, input int beat, input int length);
        for (int lane = 0; lane < 8; lane++) begin
            if (beat * 8 + lane >= length) begin
                word[lane*8 +: 8] = 8'd0;
            end
        end
        return word;
    endfunction

    // Send one start-and-end segment at rx_
    bit rx_done = 1'b0;
    bit rx_failed = 1'b0;
    realtime rx_first_time;
    realtime rx_last_time;
    logic [63:0] rx_beat_data [12];

    task automatic drive_rx_beat(input int beat, input int count);
        rx_valid <= 1'b1;
        rx_data <= rx_beat_data[beat];
        rx_sop <= (beat == 0);
        rx_eop <= (beat == count - 1);
        rx_mod <= (beat == count - 1) ? 3'(rx_length % 8) : 3'd0;
        rx_err <= 1'b0;
    endtask

    task automatic send_segment();
        int count;
        int beat;
        realtime deadline;

        rx_beat_data[0] = {4'd0, rx_class, 1'b1, 1'b1, 6'd0, 7'd0, rx_stream, rx_source, 16'd0};
        rx_beat_data[1] = {16'(rx_length), 48'd0};
        for (int index = 0; index < rx_beats; index++) begin
            rx_beat_data[index + 2] = payload_beat(1'b0, index);
        end
        count = rx_beats + 2;

        // Offer the header from the first cycle after release and hold it until it is taken
        beat = 0;
        drive_rx_beat(beat, count);
        while (beat < count && !rx_failed) begin
            @(negedge rx_clk);
            if (rx_ready === 1'b1) begin
                @(posedge rx_clk);
                if (beat == 0) begin
                    rx_first_time = $realtime;
                    if (core_edges < READY_EDGE - 1) begin
                        report_miss("rx_ready", $sformatf("beat taken %0d core edges after release, before ready",
                                                          core_edges));
                    end
                end
                rx_last_time = $realtime;
                beat++;
                if (beat < count) begin
                    drive_rx_beat(beat, count);
                end
            end else if (beat == 0 && core_edges >= READY_EDGE) begin
                deadline = ready_time + RX_AFTER_READY * LINK_PERIOD;
                if ($realtime + LINK_HALF > deadline) begin
                    report_miss("rx_ready", $sformatf("first beat can no longer be taken by %0.3f ns", deadline));
                    rx_failed = 1'b1;
                end
            end
        end
        rx_valid <= 1'b0;
        rx_sop <= 1'b0;
        rx_eop <= 1'b0;
        rx_mod <= 3'd0;
        if (!rx_failed) begin
            rx_done = 1'b1;
            $display("powerup_tb: segment of %0d bytes taken at rx_ from %0.3f to %0.3f ns", rx_length,
                     rx_first_time, rx_last_time);
            $display("powerup_tb: first rx_ beat %0.1f rx_clk cycles after the latest STATUS.ready",
                     (rx_first_time - ready_time) / LINK_PERIOD);
        end
    endtask

    // Send one PDU at dsp_in
    bit dsp_in_done = 1'b0;
    bit dsp_in_failed = 1'b0;
    int dsp_in_first_edge;
    realtime dsp_in_last_time;

    task automatic drive_dsp_in_beat(input int beat);
        dsp_in_valid <= 1'b1;
        dsp_in_data <= payload_beat(1'b1, beat);
        dsp_in_sop <= (beat == 0);
        dsp_in_eop <= (beat == tx_beats - 1);
        dsp_in_mod <= (beat == tx_beats - 1) ? 3'(tx_length % 8) : 3'd0;
        dsp_in_stream <= tx_stream;
        dsp_in_class <= tx_class;
    endtask

    task automatic send_pdu();
        int beat;

        beat = 0;
        drive_dsp_in_beat(beat);
        while (beat < tx_beats && !dsp_in_failed) begin
            @(negedge core_clk);
            if (dsp_in_ready === 1'b1) begin
                if (beat == 0 && dsp_in_class_ready[tx_class] !== 1'b1) begin
                    report_miss("dsp_in_ready", $sformatf("dsp_in_ready is 1 with dsp_in_class_ready %h",
                                                          dsp_in_class_ready));
                end
                @(posedge core_clk);
                if (beat == 0) begin
                    dsp_in_first_edge = core_edges;
                end
                dsp_in_last_time = $realtime;
                beat++;
                if (beat < tx_beats) begin
                    drive_dsp_in_beat(beat);
                end
            end else if (beat == 0 && core_edges >= DSP_IN_READY_EDGE + 1) begin
                report_miss("dsp_in_ready", $sformatf("first beat not taken by core edge %0d after release",
                                                      DSP_IN_READY_EDGE + 1));
                dsp_in_failed = 1'b1;
            end
        end
        dsp_in_valid <= 1'b0;
        dsp_in_sop <= 1'b0;
        dsp_in_eop <= 1'b0;
        dsp_in_mod <= 3'd0;
        if (!dsp_in_failed) begin
            dsp_in_done = 1'b1;
            $display("powerup_tb: PDU of %0d bytes taken at dsp_in from core edge %0d after release", tx_length,
                     dsp_in_first_edge);
        end
    endtask

    // Read one register over the four-phase handshake
    // A read made before the core is ready gets its bound once the core has carried it out.
    task automatic read_register(input logic [15:0] address, input bit before_ready, input realtime bound,
                                 output logic [31:0] value, output bit answered);
        realtime deadline;
        bit late;

        answered = 1'b0;
        late = 1'b0;
        value = 32'd0;
        deadline = bound;
        @(negedge reg_clk);
        reg_addr <= address;
        reg_write <= 1'b0;
        reg_req <= 1'b1;
        while (!answered && !late) begin
            @(negedge reg_clk);
            if (before_ready && core_edges >= READY_EDGE + ACCESS_CORE_EDGES) begin
                deadline = access_time + ACK_REG_CYCLES * REG_PERIOD + REG_HALF;
            end
            if (reg_ack === 1'b1) begin
                answered = 1'b1;
                value = reg_rdata;
            end else if ((!before_ready || core_edges >= READY_EDGE + ACCESS_CORE_EDGES) && $realtime >= deadline) begin
                report_miss("register", $sformatf("no reg_ack for address %h by %0.3f ns", address, deadline));
                late = 1'b1;
            end
        end
        reg_req <= 1'b0;

        // Wait for reg_ack to fall
        if (answered) begin
            for (int cycle = 0; cycle < 2 * ACK_REG_CYCLES && reg_ack !== 1'b0; cycle++) begin
                @(negedge reg_clk);
            end
            if (reg_ack !== 1'b0) begin
                report_miss("register", $sformatf("reg_ack still %b after reg_req fell", reg_ack));
            end
        end
    endtask

    // Read STATUS from the first cycle after release, then ID
    bit register_done = 1'b0;

    task automatic check_registers();
        logic [31:0] value;
        bit answered;
        realtime bound;

        read_register(16'h0014, 1'b1, 0.0, value, answered);
        if (answered) begin
            $display("powerup_tb: STATUS reads %h at %0.3f ns", value, $realtime);
            if (value[31] !== 1'b1) begin
                report_miss("register", $sformatf("STATUS.ready is %b (STATUS %h)", value[31], value));
            end

            // Request raised at the next falling edge, taken and toggled at the two rising edges after it
            bound = $realtime + REG_PERIOD + 1.5 * REG_PERIOD + (CROSS_CORE_CYCLES + 1) * CORE_PERIOD +
                    ACK_REG_CYCLES * REG_PERIOD + REG_HALF;
            read_register(16'h0000, 1'b0, bound, value, answered);
            if (answered && value !== {16'h4853, 8'd0, 8'(NUM_CLASSES)}) begin
                report_miss("register", $sformatf("ID reads %h", value));
            end
            register_done = answered;
        end
    endtask

    // Watch dsp_out for the received PDU and nothing else
    bit dsp_out_done = 1'b0;
    int dsp_out_beat = 0;
    realtime dsp_out_first_time;

    always @(negedge core_clk) begin
        if (drawn && dsp_out_valid !== 1'b0) begin
            if (dsp_out_valid !== 1'b1) begin
                report_miss("dsp_out", $sformatf("dsp_out_valid is %b", dsp_out_valid));
            end else if (!rx_done || dsp_out_done) begin
                report_miss("dsp_out", $sformatf("unexpected beat %h sop %b eop %b", dsp_out_data, dsp_out_sop,
                                                 dsp_out_eop));
            end else begin
                if (dsp_out_beat == 0) begin
                    dsp_out_first_time = $realtime - CORE_HALF;
                    if (dsp_out_first_time - rx_last_time > LATENCY_CORE_CYCLES * CORE_PERIOD) begin
                        report_miss("dsp_out", $sformatf("first beat %0.1f core cycles after the last rx_ beat",
                                                         (dsp_out_first_time - rx_last_time) / CORE_PERIOD));
                    end
                end
                if (dsp_out_sop !== (dsp_out_beat == 0) || dsp_out_eop !== (dsp_out_beat == rx_beats - 1) ||
                        dsp_out_stream !== 16'(rx_stream) || dsp_out_class !== rx_class ||
                        mask_bytes(dsp_out_data, dsp_out_beat, rx_length) !== payload_beat(1'b0, dsp_out_beat) ||
                        (dsp_out_eop === 1'b1 && dsp_out_mod !== 3'(rx_length % 8))) begin
                    report_miss("dsp_out", $sformatf("beat %0d wrong: data %h sop %b eop %b mod %0d, %s",
                                                     dsp_out_beat, dsp_out_data, dsp_out_sop, dsp_out_eop, dsp_out_mod,
                                                     $sformatf("stream %h class %0d", dsp_out_stream, dsp_out_class)));
                end
                dsp_out_beat++;
                if (dsp_out_beat == rx_beats) begin
                    dsp_out_done = 1'b1;
                    $display("powerup_tb: PDU left dsp_out %0.1f core cycles after the last rx_ beat",
                             (dsp_out_first_time - rx_last_time) / CORE_PERIOD);
                end
            end
        end else if (drawn && dsp_out_beat > 0 && !dsp_out_done) begin
            report_miss("dsp_out", $sformatf("PDU paused after %0d of %0d beats", dsp_out_beat, rx_beats));
            dsp_out_done = 1'b1;
        end
    end

    // Watch tx_ for the sent segment and nothing else
    bit tx_done = 1'b0;
    int tx_beat = 0;
    realtime tx_first_time;

    function automatic logic [68:0] expected_tx_beat(input int beat);
        logic [63:0] word;
        logic last;
        last = (beat == tx_beats + 1);
        if (beat == 0) begin
            word = {4'd0, tx_class, 1'b1, 1'b1, 6'd0, tx_stream, 16'd0, 16'd0};
        end else if (beat == 1) begin
            word = {16'(tx_length), 48'd0};
        end else begin
            word = payload_beat(1'b1, beat - 2);
        end
        return {(last ? 3'(tx_length % 8) : 3'd0), last, beat == 0, word};
    endfunction

    always @(negedge tx_clk) begin
        if (drawn && tx_valid !== 1'b0) begin
            if (tx_valid !== 1'b1) begin
                report_miss("tx", $sformatf("tx_valid is %b", tx_valid));
            end else if (!dsp_in_done || tx_done) begin
                report_miss("tx", $sformatf("unexpected beat %h sop %b eop %b err %b", tx_data, tx_sop, tx_eop,
                                            tx_err));
            end else begin
                if (tx_beat == 0) begin
                    tx_first_time = $realtime - LINK_HALF;
                end
                if ({tx_mod, tx_eop, tx_sop, (tx_beat >= 2) ? mask_bytes(tx_data, tx_beat - 2, tx_length) : tx_data}
                        !== expected_tx_beat(tx_beat) || tx_err !== 1'b0) begin
                    report_miss("tx", $sformatf("beat %0d wrong: data %h sop %b eop %b mod %0d err %b",
                                                tx_beat, tx_data, tx_sop, tx_eop, tx_mod, tx_err));
                end
                tx_beat++;
                if (tx_beat == tx_beats + 2) begin
                    tx_done = 1'b1;
                    $display("powerup_tb: segment left tx_ %0.1f core cycles after the last dsp_in beat",
                             (tx_first_time - dsp_in_last_time) / CORE_PERIOD);
                end
            end
        end else if (drawn && tx_beat > 0 && !tx_done) begin
            report_miss("tx", $sformatf("segment paused after %0d of %0d beats", tx_beat, tx_beats + 2));
            tx_done = 1'b1;
        end
    end

    task automatic wait_for_tx();
        realtime deadline;
        wait (dsp_in_done || dsp_in_failed);
        if (dsp_in_done) begin
            deadline = dsp_in_last_time + TX_CORE_CYCLES * CORE_PERIOD + TX_CROSSING + TX_LINK_CYCLES * LINK_PERIOD;
            while (tx_beat == 0 && $realtime <= deadline) begin
                @(negedge tx_clk);
            end
            if (tx_beat == 0) begin
                report_miss("tx", $sformatf("no segment at tx_ by %0.3f ns", deadline));
            end else begin
                wait (tx_done);
            end
        end
    endtask

    task automatic wait_for_dsp_out();
        realtime deadline;
        wait (rx_done || rx_failed);
        if (rx_done) begin
            deadline = rx_last_time + (LATENCY_CORE_CYCLES + 1) * CORE_PERIOD;
            while (dsp_out_beat == 0 && $realtime <= deadline) begin
                @(negedge core_clk);
            end
            if (dsp_out_beat == 0) begin
                report_miss("dsp_out", $sformatf("no PDU at dsp_out by %0.3f ns", deadline));
            end else begin
                wait (dsp_out_done);
            end
        end
    endtask

    // Hold the ports shut until the core is ready
    always @(negedge core_clk) begin
        if (drawn && core_edges < READY_EDGE) begin
            if (dsp_in_ready !== 1'b0 || dsp_in_class_ready !== 16'd0) begin
                report_miss("dsp_in_ready", $sformatf("dsp_in_ready %b, dsp_in_class_ready %h before STATUS.ready",
                                                      dsp_in_ready, dsp_in_class_ready));
            end
        end
    end

    // Record when each handshake last left its flush
    logic register_flush;
    logic receive_flush;
    logic transmit_flush;
    realtime register_flush_end = -1.0;
    realtime receive_flush_end = -1.0;
    realtime transmit_flush_end = -1.0;

    assign register_flush = dut.u_reg_port.flush | dut.u_reg_file.flush;
    assign receive_flush = dut.u_rx_fifo.u_fifo.write_flush | dut.u_rx_fifo.u_fifo.read_flush;
    assign transmit_flush = dut.u_tx_fifo.u_fifo.write_flush | dut.u_tx_fifo.u_fifo.read_flush;

    always @(negedge register_flush) begin
        register_flush_end = $realtime;
    end

    always @(negedge receive_flush) begin
        receive_flush_end = $realtime;
    end

    always @(negedge transmit_flush) begin
        transmit_flush_end = $realtime;
    end

    task automatic report_handshakes(input realtime release_time);
        if (register_flush !== 1'b0) begin
            $display("STUCK register: %s, %s",
                     $sformatf("port pending %b request %b toggle %b acknowledge seen %b", dut.u_reg_port.flush_pending,
                               dut.u_reg_port.port_flush_request, dut.u_reg_port.request_toggle,
                               dut.u_reg_port.core_acknowledge_synced),
                     $sformatf("core acknowledge %b toggle %b request seen %b", dut.u_reg_file.core_flush_acknowledge,
                               dut.u_reg_file.acknowledge_toggle, dut.u_reg_file.port_request_synced));
        end else begin
            $display("FLUSH register %0.3f ns after the last release", register_flush_end - release_time);
        end
        if (receive_flush !== 1'b0) begin
            $display("STUCK receive_fifo: %s, %s",
                     $sformatf("write pending %b request %b acknowledge %b gray %h", dut.u_rx_fifo.u_fifo.write_pending,
                               dut.u_rx_fifo.u_fifo.write_request, dut.u_rx_fifo.u_fifo.write_acknowledge,
                               dut.u_rx_fifo.u_fifo.write_gray),
                     $sformatf("read pending %b request %b acknowledge %b gray %h", dut.u_rx_fifo.u_fifo.read_pending,
                               dut.u_rx_fifo.u_fifo.read_request, dut.u_rx_fifo.u_fifo.read_acknowledge,
                               dut.u_rx_fifo.u_fifo.read_gray));
        end else begin
            $display("FLUSH receive_fifo %0.3f ns after the last release", receive_flush_end - release_time);
        end
        if (transmit_flush !== 1'b0) begin
            $display("STUCK transmit_fifo: %s, %s",
                     $sformatf("write pending %b request %b acknowledge %b gray %h", dut.u_tx_fifo.u_fifo.write_pending,
                               dut.u_tx_fifo.u_fifo.write_request, dut.u_tx_fifo.u_fifo.write_acknowledge,
                               dut.u_tx_fifo.u_fifo.write_gray),
                     $sformatf("read pending %b request %b acknowledge %b gray %h", dut.u_tx_fifo.u_fifo.read_pending,
                               dut.u_tx_fifo.u_fifo.read_request, dut.u_tx_fifo.u_fifo.read_acknowledge,
                               dut.u_tx_fifo.u_fifo.read_gray));
        end else begin
            $display("FLUSH transmit_fifo %0.3f ns after the last release", transmit_flush_end - release_time);
        end
    endtask

    realtime release_time;

    // Give every handshake flop without a reset its power-up value
    task automatic draw_handshakes();
        flops = 0;
        `POWER_UP_FIFO(dut.u_rx_fifo.u_fifo)
        `POWER_UP_FIFO(dut.u_tx_fifo.u_fifo)
        `POWER_UP_POINTER_SYNC(dut.u_tx_fifo.u_fifo, 4)
        `POWER_UP(dut.u_reg_port.port_flush_request)
        `POWER_UP(dut.u_reg_port.request_toggle)
        `POWER_UP_SYNC(dut.u_reg_port.u_acknowledge_sync)
        `POWER_UP_SYNC(dut.u_reg_port.u_core_acknowledge_sync)
        `POWER_UP(dut.u_reg_file.core_flush_acknowledge)
        `POWER_UP(dut.u_reg_file.acknowledge_toggle)
        `POWER_UP_SYNC(dut.u_reg_file.u_request_sync)
        `POWER_UP_SYNC(dut.u_reg_file.u_port_request_sync)
        `POWER_UP_SYNC(dut.u_reg_file.u_port_reset_sync)
        `POWER_UP_SYNC(dut.u_rx_port.u_core_ready_sync)
    endtask

    // Reset overlap and release order
    // The overlap counts from the start of the last clock to the first release. Without either plusarg the
    // resets are held for eight reg_clk cycles from the start of the draw and released in a random order.
    realtime overlap = -1.0;
    string order = "";

    task automatic release_in_order();
        realtime clocks_running;
        realtime core_offset;
        realtime rx_offset;
        realtime tx_offset;
        realtime reg_offset;
        realtime earliest;

        if (overlap < 0.0) begin
            overlap = 8.0 * REG_PERIOD;
        end
        if (order == "") begin
            order = "random";
        end

        // Draw the releases apart within one reg_clk cycle, the first at offset 0
        core_offset = draw_time(REG_PERIOD);
        rx_offset = draw_time(REG_PERIOD);
        tx_offset = draw_time(REG_PERIOD);
        reg_offset = draw_time(REG_PERIOD);
        if (order == "core_first") begin
            rx_offset += 0.01;
            tx_offset += 0.01;
            reg_offset += 0.01;
            core_offset = 0.0;
        end else begin
            earliest = rx_offset;
            if (tx_offset < earliest) begin
                earliest = tx_offset;
            end
            if (reg_offset < earliest) begin
                earliest = reg_offset;
            end
            if (order == "random" && core_offset < earliest) begin
                earliest = core_offset;
            end
            rx_offset -= earliest;
            tx_offset -= earliest;
            reg_offset -= earliest;
            core_offset -= earliest;
            if (order == "far_first") begin
                core_offset = rx_offset;
                if (tx_offset > core_offset) begin
                    core_offset = tx_offset;
                end
                if (reg_offset > core_offset) begin
                    core_offset = reg_offset;
                end
                core_offset += 0.01 + draw_time(REG_PERIOD);
            end
        end

        // Wait until every clock runs, then hold the resets together for the overlap
        clocks_running = core_phase;
        if (rx_phase > clocks_running) begin
            clocks_running = rx_phase;
        end
        if (tx_phase > clocks_running) begin
            clocks_running = tx_phase;
        end
        if (reg_phase > clocks_running) begin
            clocks_running = reg_phase;
        end

        // Draw the handshake flops again just after the last clock starts. The overlap then begins from an
        // arbitrary state, as after scan, and not from one that the earlier edges have already cleared.
        #(clocks_running + 0.001 - $realtime);
        draw_handshakes();
        #(overlap);
        $display("powerup_tb: resets held together for %0.3f ns of running clocks, released %s", overlap, order);
        $display("powerup_tb: rst_core_n %0.3f, rst_rx_n %0.3f, rst_tx_n %0.3f, rst_reg_n %0.3f ns after the first",
                 core_offset, rx_offset, tx_offset, reg_offset);

        fork
            #(rx_offset) rst_rx_n = 1'b1;
            #(tx_offset) rst_tx_n = 1'b1;
            #(reg_offset) rst_reg_n = 1'b1;
            begin
                #(core_offset);
                rst_core_n = 1'b1;
                core_released = 1'b1;
                core_release_time = $realtime;
            end
        join
    endtask

    // FIFO loaded stuck, and the delay from its link release to the assertion of rst_core_n
    string stuck = "";
    realtime stuck_delay = 0.0;
    localparam int STUCK_SETTLE_EDGES = 16;

    // Count the edges at which each side's power-up clear holds in that FIFO
    // The terms are taken from the clear's inputs, so the count does not depend on the clear itself.
    bit stuck_watch = 1'b0;
    int core_clear_edges = 0;
    int link_clear_edges = 0;

    always @(posedge dut.u_rx_fifo.u_fifo.read_clk) begin
        if (stuck_watch && stuck == "rx" && dut.u_rx_fifo.u_fifo.read_rst_n === 1'b0 &&
                dut.u_rx_fifo.u_fifo.write_reset_synced_n === 1'b0) begin
            core_clear_edges++;
        end
    end

    always @(posedge dut.u_rx_fifo.u_fifo.write_clk) begin
        if (stuck_watch && stuck == "rx" && dut.u_rx_fifo.u_fifo.write_rst_n === 1'b0 &&
                dut.u_rx_fifo.u_fifo.read_reset_synced_n === 1'b0) begin
            link_clear_edges++;
        end
    end

    always @(posedge dut.u_tx_fifo.u_fifo.write_clk) begin
        if (stuck_watch && stuck == "tx" && dut.u_tx_fifo.u_fifo.write_rst_n === 1'b0 &&
                dut.u_tx_fifo.u_fifo.read_reset_synced_n === 1'b0) begin
            core_clear_edges++;
        end
    end

    always @(posedge dut.u_tx_fifo.u_fifo.read_clk) begin
        if (stuck_watch && stuck == "tx" && dut.u_tx_fifo.u_fifo.read_rst_n === 1'b0 &&
                dut.u_tx_fifo.u_fifo.write_reset_synced_n === 1'b0) begin
            link_clear_edges++;
        end
    end

    task automatic report_clears();
        if (stuck != "") begin
            $display("CLEAR %s core %0d link %0d", stuck, core_clear_edges, link_clear_edges);
        end
    endtask

    task automatic release_link();
        if (stuck == "rx") begin
            rst_rx_n = 1'b1;
        end else begin
            rst_tx_n = 1'b1;
        end
    endtask

    // Power up, then load a FIFO stuck and reset the core just after its link side leaves reset
    // The link side of the FIFO stays in reset while the core runs, and the stuck state is loaded then. With
    // rst_core_n asserted 0 to 28 ns after the link release, the core side still sees the link reset through its
    // synchronizer, whereas the link side has left reset, so only the core side's clear can end the wait.
    task automatic stuck_sequence();
        logic [4:0] pointer;
        logic [4:0] gray;
        realtime link_release_time;
        realtime core_assert_time;
        realtime hold;

        // Release every reset but the link reset of that FIFO
        #(8.0 * REG_PERIOD);
        fork
            #(draw_time(REG_PERIOD)) rst_reg_n = 1'b1;
            #(draw_time(REG_PERIOD)) rst_core_n = 1'b1;
            begin
                #(draw_time(REG_PERIOD));
                if (stuck == "rx") begin
                    rst_tx_n = 1'b1;
                end else begin
                    rst_rx_n = 1'b1;
                end
            end
        join

        // Load the stuck state between core edges
        repeat (STUCK_SETTLE_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        if (stuck == "rx") begin
            pointer = 5'(1 + draw_below(15));
            gray = pointer ^ (pointer >> 1);
            `STUCK_FIFO(dut.u_rx_fifo.u_fifo, pointer, gray)
            dut.u_rx_fifo.u_fifo.read_pending = 1'b0;
        end else begin
            pointer = 5'(1 + draw_below(31));
            gray = pointer ^ (pointer >> 1);
            `STUCK_FIFO(dut.u_tx_fifo.u_fifo, pointer, gray)
            `STUCK_POINTER_SYNC(dut.u_tx_fifo.u_fifo, 4, gray)
            dut.u_tx_fifo.u_fifo.write_pending = 1'b0;
        end
        stuck_watch = 1'b1;
        $display("powerup_tb: %s FIFO loaded stuck at %0.3f ns, both acknowledges 1, both pointers %0d",
                 stuck, $realtime, pointer);

        // Release the link reset off the clock edges, then assert rst_core_n after the delay
        #(2.0 * LINK_PERIOD + draw_time(LINK_PERIOD));
        if (stuck_delay >= 0.0) begin
            release_link();
            link_release_time = $realtime;
            #(stuck_delay);
            rst_core_n = 1'b0;
            core_assert_time = $realtime;
        end else begin
            rst_core_n = 1'b0;
            core_assert_time = $realtime;
            #(-stuck_delay);
            release_link();
            link_release_time = $realtime;
        end

        // Hold rst_core_n for the 80 ns rule and part of a core cycle
        hold = 80.0 + draw_time(CORE_PERIOD);
        #(hold);
        rst_core_n = 1'b1;
        core_released = 1'b1;
        core_release_time = $realtime;
        $display("powerup_tb: %s link reset released at %0.3f ns, rst_core_n asserted %0.3f ns later for %0.3f ns",
                 stuck, link_release_time, core_assert_time - link_release_time, hold);
    endtask

    initial begin
        // Draw the power-up state, the clock phases and the traffic
        void'($value$plusargs("seed=%d", seed));
        zero_power_up = $test$plusargs("zero");
        void'($value$plusargs("stick=%d", stick));
        void'($value$plusargs("overlap_ns=%f", overlap));
        void'($value$plusargs("order=%s", order));
        void'($value$plusargs("stuck=%s", stuck));
        void'($value$plusargs("stuck_delay_ns=%f", stuck_delay));
        if (stuck != "" && stuck != "rx" && stuck != "tx") begin
            $display("powerup_tb: unknown stuck FIFO %s", stuck);
            $finish;
        end
        if (order != "" && order != "core_first" && order != "far_first" && order != "random") begin
            $display("powerup_tb: unknown release order %s", order);
            $finish;
        end
        $display("powerup_tb: seed %0d", seed);

        draw_handshakes();
        if (zero_power_up) begin
            $display("powerup_tb: %0d handshake flops start at 0", flops);
        end else begin
            $display("powerup_tb: %0d handshake flops start at random values", flops);
        end

        // Settle the SRAM models
        // Each model shows read data only while two toggles of its own agree. A four-state simulator starts them
        // unknown, so every read would return X. The macro itself has no such state.
        `SETTLE_MACRO(dut.u_rx_core.u_ctx_engine.ctx_lo)
        `SETTLE_MACRO(dut.u_rx_core.u_ctx_engine.ctx_hi)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b0_lo)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b0_hi)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b1_lo)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b1_hi)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b2_lo)
        `SETTLE_MACRO(dut.u_rx_core.u_buf_mgr.rbuf_b2_hi)
        `SETTLE_MACRO(dut.u_segmenter.stg_lo)
        `SETTLE_MACRO(dut.u_segmenter.stg_hi)

        // Hold a handshake in flush for the self-test
        if (stick & STICK_REGISTER) begin
            force dut.u_reg_port.port_flush_request = 1'b1;
        end
        if (stick & STICK_RECEIVE) begin
            force dut.u_rx_fifo.u_fifo.write_request = 1'b1;
        end
        if (stick & STICK_TRANSMIT) begin
            force dut.u_tx_fifo.u_fifo.read_request = 1'b1;
        end
        if (stick != 0) begin
            $display("powerup_tb: holding flush requests stuck, mask %0d", stick);
        end

        core_phase = 0.01 + draw_time(CORE_PERIOD - 0.02);
        rx_phase = 0.01 + draw_time(LINK_PERIOD - 0.02);
        tx_phase = 0.01 + draw_time(LINK_PERIOD - 0.02);
        reg_phase = 0.01 + draw_time(REG_PERIOD - 0.02);

        rx_length = 1 + draw_below(64);
        rx_beats = (rx_length + 7) / 8;
        rx_stream = 9'(draw_below(512));
        rx_class = 4'(draw_below(NUM_CLASSES));
        rx_source = 16'(draw_below(65536));
        tx_length = 1 + draw_below(64);
        tx_beats = (tx_length + 7) / 8;
        tx_stream = 16'(draw_below(65536));
        tx_class = 4'(draw_below(NUM_CLASSES));
        for (int index = 0; index < 64; index++) begin
            rx_payload[index] = 8'(draw_below(256));
            tx_payload[index] = 8'(draw_below(256));
        end
        drawn = 1'b1;

        // Assert all four resets before the first clock edge
        #0.001;
        rst_core_n = 1'b0;
        rst_rx_n = 1'b0;
        rst_tx_n = 1'b0;
        rst_reg_n = 1'b0;

        // Release them apart after eight reg_clk cycles, off the clock edges
        if (stuck != "") begin
            stuck_sequence();
        end else if (overlap < 0.0 && order == "") begin
            #(8.0 * REG_PERIOD);
            fork
                #(draw_time(REG_PERIOD)) rst_reg_n = 1'b1;
                #(draw_time(REG_PERIOD)) rst_rx_n = 1'b1;
                #(draw_time(REG_PERIOD)) rst_tx_n = 1'b1;
                begin
                    #(draw_time(REG_PERIOD));
                    rst_core_n = 1'b1;
                    core_released = 1'b1;
                    core_release_time = $realtime;
                end
            join
        end else begin
            release_in_order();
        end
        release_time = $realtime;
        $display("powerup_tb: resets released by %0.3f ns, rst_core_n at %0.3f ns", release_time, core_release_time);

        // Check the ports and wait for the traffic
        fork
            check_registers();
            send_segment();
            wait_for_dsp_out();
            send_pdu();
            wait_for_tx();
        join
        repeat (QUIET_CORE_CYCLES) @(posedge core_clk);

        report_clears();
        report_handshakes(release_time);
        $display("powerup_tb: %0d misses, %0.1f ns simulated", misses, $realtime);
        if (misses == 0 && register_done && rx_done && dsp_out_done && dsp_in_done && tx_done) begin
            $display("POWERUP PASS");
        end else begin
            $display("POWERUP FAIL");
        end
        $finish;
    end

    // Stop a draw that hangs
    initial begin
        #50000.0;
        report_miss("watchdog", "the draw did not finish");
        report_clears();
        report_handshakes(release_time);
        $display("POWERUP FAIL");
        $finish;
    end

endmodule

`undef POWER_UP
`undef POWER_UP_SYNC
`undef POWER_UP_POINTER_SYNC
`undef POWER_UP_FIFO
`undef SETTLE_MACRO
`undef STUCK_POINTER_SYNC
`undef STUCK_FIFO
