// Configuration, counters and status

module reg_file #(
    parameter int NUM_CLASSES = 4
) (
    input  logic                               core_clk_free,
    input  logic                               clk_reg,
    input  logic                               clk_count,
    input  logic                               core_rst_n,
    input  logic                               core_rst_aligned_n,
    input  logic                               port_rst_n,
    input  logic                               scan_mode,

    input  logic                               request_toggle,
    input  logic                               hold_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]                        hold_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]                        hold_data,
    output logic                               acknowledge_toggle,
    output logic [31:0]                        core_rdata,

    input  logic                               port_flush_request,
    output logic                               core_flush_acknowledge,

    output logic                               cg_reg_enable,
    output logic                               cg_count_enable,

    output logic [8:0]                         cfg_mtu,
    output logic [15:0]                        cfg_local_id,
    output logic [11:0]                        cfg_timeout,
    output logic [15:0]                        cfg_tick,
    output logic [NUM_CLASSES-1:0][12:0]       cfg_quantum,
    output logic [NUM_CLASSES-1:0][15:0]       cfg_rate,
    output logic [NUM_CLASSES-1:0][15:0]       cfg_burst,

    input  logic [NUM_CLASSES-1:0]             inc_rx_pdus,
    input  logic [NUM_CLASSES-1:0]             inc_rx_lost,
    input  logic                               inc_rx_bad_segment,
    input  logic                               inc_rx_timeout,
    input  logic [NUM_CLASSES-1:0]             inc_tx_segments,
    input  logic [NUM_CLASSES-1:0]             inc_tx_pdus,
    input  logic [NUM_CLASSES-1:0]             inc_tx_aborted,
    input  logic                               inc_tx_bad,

    input  logic [6:0]                         sts_free_cells,
    input  logic [9:0]                         sts_open_contexts,
    input  logic                               core_ready,
    input  logic [3:0]                         sts_free_slots
);

    localparam int CLASS_COUNTERS = 5;
    localparam int GLOBAL_COUNTERS = 3;

    logic                   request_synced;
    logic                   port_request_synced;
    logic                   port_reset_synced_n;
    logic                   both_reset;
    logic                   flush;
    logic                   busy;
    logic                   access;
    logic                   served;
    logic                   acknowledge_due;
    logic                   config_write;
    logic                   global_select;
    logic [5:0]             global_word;
    logic [NUM_CLASSES-1:0] class_select;
    logic [2:0]             class_field;
    logic                   mtu_allowed;
    logic [31:0]            read_value;
    logic [31:0]            class_read [NUM_CLASSES];

    logic [NUM_CLASSES-1:0][CLASS_COUNTERS-1:0][31:0] class_count;
    logic [NUM_CLASSES-1:0][CLASS_COUNTERS-1:0]       class_increment;
    logic [GLOBAL_COUNTERS-1:0][31:0]                 global_count;
    logic [GLOBAL_COUNTERS-1:0]                       global_increment;

    sync_bit u_request_sync (
        .clk       (core_clk_free),
        .scan_mode (scan_mode),
        .d         (request_toggle),
        .q         (request_synced)
    );

    sync_bit u_port_request_sync (
        .clk       (core_clk_free),
        .scan_mode (scan_mode),
        .d         (port_flush_request),
        .q         (port_request_synced)
    );

    sync_bit u_port_reset_sync (
        .clk       (core_clk_free),
        .scan_mode (scan_mode),
        .d         (port_rst_n),
        .q         (port_reset_synced_n)
    );

    // Acknowledge a port-side flush
    // While it acknowledges, the core side copies the request toggle and serves nothing. The acknowledge
    // has no reset, so that a core reset cannot end a flush that the port side still holds. The port side
    // clears its toggle before it drops the request, but the two cross on separate synchronizers, so the
    // acknowledge lasts until the copied toggle reads zero. It is held at 0 while the port and the core are both
    // in reset, because at power-up it can start at 1 with the request toggle at 1 and then never fall.
    assign both_reset = ~core_rst_n & ~port_reset_synced_n;

    always_ff @(posedge core_clk_free) begin
        if (both_reset) begin
            core_flush_acknowledge <= 1'b0;
        end else begin
            core_flush_acknowledge <= port_request_synced |
                                      (core_flush_acknowledge & (request_synced | acknowledge_toggle));
        end
    end

    assign flush = port_request_synced | core_flush_acknowledge;

    // Take a request once the core is ready, and serve it at the next edge
    // The request waits here through a core reset and the initial sweep.
    always_ff @(posedge core_clk_free or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ~busy & ~served & ~acknowledge_due & (request_synced ^ acknowledge_toggle) & core_ready & ~flush;
        end
    end

    assign access = busy & ~flush;
    assign config_write = access & hold_write;

    // Open the register clocks
    // The configuration clock opens for an access, the counter clock for a clear or an increment. Every
    // counter strobe comes from a flip-flop on the free-running clock, so the enable settles early.
    assign cg_reg_enable = busy;
    assign cg_count_enable = (busy & hold_write) | (|class_increment) | (|global_increment);

    // Acknowledge two edges after the access
    // A core reset asserted while the read data is captured can tear it, because the sources of the read value and
    // the access itself are cleared asynchronously. The core reset then holds served at 0, so a torn word is never
    // acknowledged, and the request waits through the reset and is served again. The toggle steps from a copy of
    // served on the aligned reset, because served itself can fall inside the toggle's capture window, and a toggle
    // that goes metastable there can show the port a step that it never makes.
    always_ff @(posedge core_clk_free or negedge core_rst_n) begin
        if (!core_rst_n) begin
            served <= 1'b0;
        end else begin
            served <= access;
        end
    end

    always_ff @(posedge core_clk_free or negedge core_rst_aligned_n) begin
        if (!core_rst_aligned_n) begin
            acknowledge_due <= 1'b0;
        end else begin
            acknowledge_due <= served;
        end
    end

    // Acknowledge toggle
    // It has no reset, so that a request made before a core reset is still served after it.
    always_ff @(posedge core_clk_free) begin
        if (flush || acknowledge_due) begin
            acknowledge_toggle <= request_synced;
        end
    end

    // Decode the held address
    // The two low address bits select a byte within a register and are ignored.
    assign global_select = hold_address[15:8] == 8'd0;
    assign global_word = hold_address[7:2];
    assign class_field = hold_address[4:2];

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_select
        assign class_select[c] = hold_address[15:5] == 11'(8 + c);
    end

    assign mtu_allowed = (hold_data[2:0] == 3'd0) & (hold_data >= 32'd32) & (hold_data <= 32'd256);

    // Write the configuration
    always_ff @(posedge clk_reg or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_mtu <= 9'd256;
            cfg_timeout <= 12'd0;
            cfg_tick <= 16'd74;
        end else if (config_write && global_select) begin
            if (global_word == 6'd1 && mtu_allowed) begin
                cfg_mtu <= hold_data[8:0];
            end
            if (global_word == 6'd3) begin
                cfg_timeout <= hold_data[11:0];
            end
            if (global_word == 6'd4) begin
                cfg_tick <= hold_data[15:0];
            end
        end
    end

    // Keep the local ID on the aligned reset
    // The transmit scheduler puts it into header beats, so it changes only after an edge, as the output count does.
    always_ff @(posedge clk_reg or negedge core_rst_aligned_n) begin
        if (!core_rst_aligned_n) begin
            cfg_local_id <= 16'd0;
        end else if (config_write && global_select && global_word == 6'd2) begin
            cfg_local_id <= hold_data[15:0];
        end
    end

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_config
        always_ff @(posedge clk_reg or negedge core_rst_n) begin
            if (!core_rst_n) begin
                cfg_quantum[c] <= 13'd256;
                cfg_rate[c] <= 16'd0;
                cfg_burst[c] <= 16'd4096;
            end else if (config_write && class_select[c]) begin
                if (class_field == 3'd0) begin
                    cfg_quantum[c] <= hold_data[12:0];
                end
                if (class_field == 3'd1) begin
                    cfg_rate[c] <= hold_data[15:0];
                end
                if (class_field == 3'd2) begin
                    cfg_burst[c] <= hold_data[15:0];
                end
            end
        end
    end

    // Count events
    // A clearing write and an increment in one cycle leave 1. Counters stop at all ones.
    assign global_increment = {inc_tx_bad, inc_rx_timeout, inc_rx_bad_segment};

    for (genvar g = 0; g < GLOBAL_COUNTERS; g++) begin : g_global_count
        logic clear;

        assign clear = config_write & global_select & (global_word == 6'(8 + g));

        always_ff @(posedge clk_count or negedge core_rst_n) begin
            if (!core_rst_n) begin
                global_count[g] <= 32'd0;
            end else if (clear) begin
                global_count[g] <= {31'd0, global_increment[g]};
            end else if (global_increment[g] && global_count[g] != 32'hFFFF_FFFF) begin
                global_count[g] <= global_count[g] + 32'd1;
            end
        end
    end

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_count
        assign class_increment[c] = {inc_tx_aborted[c], inc_tx_pdus[c], inc_tx_segments[c], inc_rx_lost[c], inc_rx_pdus[c]};

        for (genvar k = 0; k < CLASS_COUNTERS; k++) begin : g_counter
            logic clear;

            assign clear = config_write & class_select[c] & (class_field == 3'(3 + k));

            always_ff @(posedge clk_count or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    class_count[c][k] <= 32'd0;
                end else if (clear) begin
                    class_count[c][k] <= {31'd0, class_increment[c][k]};
                end else if (class_increment[c][k] && class_count[c][k] != 32'hFFFF_FFFF) begin
                    class_count[c][k] <= class_count[c][k] + 32'd1;
                end
            end
        end
    end

    // Select the read value
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_read
        always_comb begin
            case (class_field)
                3'd0: class_read[c] = {19'd0, cfg_quantum[c]};
                3'd1: class_read[c] = {16'd0, cfg_rate[c]};
                3'd2: class_read[c] = {16'd0, cfg_burst[c]};
                3'd3: class_read[c] = class_count[c][0];
                3'd4: class_read[c] = class_count[c][1];
                3'd5: class_read[c] = class_count[c][2];
                3'd6: class_read[c] = class_count[c][3];
                default: class_read[c] = class_count[c][4];
            endcase
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (global_select) begin
            case (global_word)
                6'd0: read_value = {16'h4853, 8'd0, 8'(NUM_CLASSES)};
                6'd1: read_value = {23'd0, cfg_mtu};
                6'd2: read_value = {16'd0, cfg_local_id};
                6'd3: read_value = {20'd0, cfg_timeout};
                6'd4: read_value = {16'd0, cfg_tick};
                6'd5: read_value = {core_ready, 5'd0, sts_open_contexts, 4'd0, sts_free_slots, 1'b0, sts_free_cells};
                6'd8: read_value = global_count[0];
                6'd9: read_value = global_count[1];
                6'd10: read_value = global_count[2];
                default: read_value = 32'd0;
            endcase
        end
        for (int c = 0; c < NUM_CLASSES; c++) begin
            if (class_select[c]) begin
                read_value = class_read[c];
            end
        end
    end

    // Hold read data for the port side, zero for a write
    always_ff @(posedge clk_reg) begin
        if (access) begin
            core_rdata <= hold_write ? 32'd0 : read_value;
        end
    end

endmodule
