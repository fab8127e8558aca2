// Herat-SAR top level

module herat_sar #(
    parameter int NUM_CLASSES = 4
) (
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        tx_clk,
    input  logic        reg_clk,
    input  logic        scan_clk,
    input  logic        rst_core_n,
    input  logic        rst_rx_n,
    input  logic        rst_tx_n,
    input  logic        rst_reg_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [63:0] rx_data,
    input  logic        rx_sop,
    input  logic        rx_eop,
    input  logic [2:0]  rx_mod,
    input  logic        rx_err,

    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [63:0] tx_data,
    output logic        tx_sop,
    output logic        tx_eop,
    output logic [2:0]  tx_mod,
    output logic        tx_err,

    output logic        dsp_out_valid,
    input  logic        dsp_out_ready,
    output logic [63:0] dsp_out_data,
    output logic        dsp_out_sop,
    output logic        dsp_out_eop,
    output logic [2:0]  dsp_out_mod,
    output logic [15:0] dsp_out_stream,
    output logic [3:0]  dsp_out_class,

    input  logic        dsp_in_valid,
    output logic        dsp_in_ready,
    input  logic [63:0] dsp_in_data,
    input  logic        dsp_in_sop,
    input  logic        dsp_in_eop,
    input  logic [2:0]  dsp_in_mod,
    input  logic [15:0] dsp_in_stream,
    input  logic [3:0]  dsp_in_class,
    output logic [15:0] dsp_in_class_ready,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata
);

    // Clock roots, resets and root gates
    logic core_clk_free;
    logic rx_clk_free;
    logic tx_clk_free;
    logic reg_clk_free;
    logic core_rst_n;
    logic rx_rst_n;
    logic tx_rst_n;
    logic reg_rst_n;
    logic core_rst_aligned_n;
    logic rx_rst_aligned_n;
    logic clk_rx;
    logic clk_buf;
    logic clk_out;
    logic clk_seg;
    logic clk_sched;
    logic clk_reg;
    logic clk_count;
    logic clk_tx_fifo;
    logic clk_rx_fifo;
    logic cg_rx_enable;
    logic cg_buf_enable;
    logic cg_out_enable;
    logic cg_seg_enable;
    logic cg_sched_enable;
    logic cg_reg_enable;
    logic cg_count_enable;
    logic tx_fifo_write;
    logic rx_fifo_write;
    logic rx_beat_load;

    // Configuration, counter strobes and status
    logic [8:0]                   cfg_mtu;
    logic [15:0]                  cfg_local_id;
    logic [11:0]                  cfg_timeout;
    logic [15:0]                  cfg_tick;
    logic [NUM_CLASSES-1:0][12:0] cfg_quantum;
    logic [NUM_CLASSES-1:0][15:0] cfg_rate;
    logic [NUM_CLASSES-1:0][15:0] cfg_burst;
    logic [NUM_CLASSES-1:0]       inc_rx_pdus;
    logic [NUM_CLASSES-1:0]       inc_rx_lost;
    logic                         inc_rx_bad_segment;
    logic                         inc_rx_timeout;
    logic [NUM_CLASSES-1:0]       inc_tx_segments;
    logic [NUM_CLASSES-1:0]       inc_tx_pdus;
    logic [NUM_CLASSES-1:0]       inc_tx_aborted;
    logic                         inc_tx_bad;
    logic [6:0]                   sts_free_cells;
    logic [9:0]                   sts_open_contexts;
    logic                         core_ready;
    logic [3:0]                   sts_free_slots;

    // Receive FIFO
    logic        rx_write_valid;
    logic [69:0] rx_write_data;
    logic [3:0]  rx_write_free;
    logic        rx_write_flush;
    logic        rxf_valid;
    logic        rxf_ready;
    logic [63:0] rxf_data;
    logic        rxf_sop;
    logic        rxf_eop;
    logic [2:0]  rxf_mod;
    logic        rxf_err;
    logic        rxf_flush;

    // Transmit FIFO
    logic        txf_valid;
    logic        txf_ready;
    logic [63:0] txf_data;
    logic        txf_sop;
    logic        txf_eop;
    logic [2:0]  txf_mod;
    logic        txf_flush;
    logic        tx_read_valid;
    logic        tx_read_ready;
    logic [68:0] tx_read_data;
    logic        tx_read_flush;

    // Segmenter to scheduler
    logic                   seg_alloc;
    logic                   seg_enqueue;
    logic [3:0]             seg_class;
    logic [2:0]             seg_slot;
    logic [8:0]             seg_mtu;
    logic [15:0]            seg_stream;
    logic                   seg_start;
    logic                   seg_end;
    logic [8:0]             seg_length;
    logic [12:0]            seg_pdu_length;
    logic                   seg_refund;
    logic [3:0]             seg_refund_class;
    logic [8:0]             seg_refund_bytes;
    logic                   seg_drop;
    logic [2:0]             seg_drop_slot;
    logic [2:0]             slot_free_head;
    logic [NUM_CLASSES-1:0] class_room;
    logic                   stg_read_enable;
    logic [7:0]             stg_read_address;
    logic [63:0]            stg_read_data;

    // Register handshake
    logic        request_toggle;
    logic        hold_write;
    logic [15:0] hold_address;
    logic [31:0] hold_data;
    logic        acknowledge_toggle;
    logic [31:0] core_rdata;
    logic        port_flush_request;
    logic        core_flush_acknowledge;

    // Select scan_clk at every domain root in scan mode
    clock_mux u_core_clock_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clk_free)
    );

    clock_mux u_rx_clock_mux (
        .clk_func  (rx_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rx_clk_free)
    );

    clock_mux u_tx_clock_mux (
        .clk_func  (tx_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (tx_clk_free)
    );

    clock_mux u_reg_clock_mux (
        .clk_func  (reg_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (reg_clk_free)
    );

    // Release each domain reset on its own clock
    reset_sync u_core_reset_sync (
        .clk           (core_clk_free),
        .rst_in_n      (rst_core_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (core_rst_n),
        .rst_aligned_n (core_rst_aligned_n)
    );

    reset_sync u_rx_reset_sync (
        .clk           (rx_clk_free),
        .rst_in_n      (rst_rx_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (rx_rst_n),
        .rst_aligned_n (rx_rst_aligned_n)
    );

    reset_sync u_tx_reset_sync (
        .clk           (tx_clk_free),
        .rst_in_n      (rst_tx_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (tx_rst_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_aligned_n ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    reset_sync u_reg_reset_sync (
        .clk           (reg_clk_free),
        .rst_in_n      (rst_reg_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (reg_rst_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_aligned_n ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Gate the core subtrees at the root
    // Every gate is open during reset, so that registers behind a closed gate still take their reset.
    clock_gate cg_rx (
        .clk_in      (core_clk_free),
        .enable      (cg_rx_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_rx)
    );

    clock_gate cg_buf (
        .clk_in      (core_clk_free),
        .enable      (cg_buf_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_buf)
    );

    clock_gate cg_out (
        .clk_in      (core_clk_free),
        .enable      (cg_out_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_out)
    );

    clock_gate cg_seg (
        .clk_in      (core_clk_free),
        .enable      (cg_seg_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_seg)
    );

    clock_gate cg_sched (
        .clk_in      (core_clk_free),
        .enable      (cg_sched_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_sched)
    );

    clock_gate cg_reg (
        .clk_in      (core_clk_free),
        .enable      (cg_reg_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_reg)
    );

    clock_gate cg_count (
        .clk_in      (core_clk_free),
        .enable      (cg_count_enable | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_count)
    );

    clock_gate cg_tx_fifo (
        .clk_in      (core_clk_free),
        .enable      (tx_fifo_write | ~core_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_tx_fifo)
    );

    // Gate the receive FIFO storage and the link beat register at the rx_clk root
    clock_gate cg_rx_fifo (
        .clk_in      (rx_clk_free),
        .enable      (rx_beat_load | rx_fifo_write | ~rx_rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_rx_fifo)
    );

    // Link receive
    rx_port u_rx_port (
        .clk           (rx_clk_free),
        .rst_n         (rx_rst_n),
        .rst_aligned_n (rx_rst_aligned_n),
        .beat_clk      (clk_rx_fifo),
        .beat_load     (rx_beat_load),
        .scan_mode     (scan_mode),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_data       (rx_data),
        .rx_sop        (rx_sop),
        .rx_eop        (rx_eop),
        .rx_mod        (rx_mod),
        .rx_err        (rx_err),
        .core_ready    (core_ready),
        .write_valid   (rx_write_valid),
        .write_data    (rx_write_data),
        .write_free    (rx_write_free),
        .write_flush   (rx_write_flush)
    );

    rx_fifo u_rx_fifo (
        .scan_mode           (scan_mode),
        .write_clk           (rx_clk_free),
        .write_rst_n         (rx_rst_n),
        .write_rst_aligned_n (rx_rst_aligned_n),
        .memory_clk          (clk_rx_fifo),
        .memory_write        (rx_fifo_write),
        .write_valid         (rx_write_valid),
        .write_data          (rx_write_data),
        .write_free          (rx_write_free),
        .write_flush         (rx_write_flush),
        .read_clk            (core_clk_free),
        .read_rst_n          (core_rst_n),
        .rxf_valid           (rxf_valid),
        .rxf_ready           (rxf_ready),
        .rxf_data            (rxf_data),
        .rxf_sop             (rxf_sop),
        .rxf_eop             (rxf_eop),
        .rxf_mod             (rxf_mod),
        .rxf_err             (rxf_err),
        .rxf_flush           (rxf_flush)
    );

    // Link transmit
    tx_fifo u_tx_fifo (
        .scan_mode           (scan_mode),
        .write_clk           (core_clk_free),
        .write_rst_n         (core_rst_n),
        .write_rst_aligned_n (core_rst_aligned_n),
        .memory_clk          (clk_tx_fifo),
        .memory_write        (tx_fifo_write),
        .txf_valid           (txf_valid),
        .txf_ready           (txf_ready),
        .txf_data            (txf_data),
        .txf_sop             (txf_sop),
        .txf_eop             (txf_eop),
        .txf_mod             (txf_mod),
        .txf_flush           (txf_flush),
        .read_clk            (tx_clk_free),
        .read_rst_n          (tx_rst_n),
        .read_valid          (tx_read_valid),
        .read_ready          (tx_read_ready),
        .read_data           (tx_read_data),
        .read_flush          (tx_read_flush)
    );

    tx_port u_tx_port (
        .clk        (tx_clk_free),
        .rst_n      (tx_rst_n),
        .tx_valid   (tx_valid),
        .tx_ready   (tx_ready),
        .tx_data    (tx_data),
        .tx_sop     (tx_sop),
        .tx_eop     (tx_eop),
        .tx_mod     (tx_mod),
        .tx_err     (tx_err),
        .read_valid (tx_read_valid),
        .read_ready (tx_read_ready),
        .read_data  (tx_read_data),
        .read_flush (tx_read_flush)
    );

    // Registers
    reg_port u_reg_port (
        .clk                    (reg_clk_free),
        .rst_n                  (reg_rst_n),
        .scan_mode              (scan_mode),
        .reg_req                (reg_req),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata),
        .request_toggle         (request_toggle),
        .hold_write             (hold_write),
        .hold_address           (hold_address),
        .hold_data              (hold_data),
        .acknowledge_toggle     (acknowledge_toggle),
        .core_rdata             (core_rdata),
        .port_flush_request     (port_flush_request),
        .core_flush_acknowledge (core_flush_acknowledge)
    );

    reg_file #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_reg_file (
        .core_clk_free          (core_clk_free),
        .clk_reg                (clk_reg),
        .clk_count              (clk_count),
        .core_rst_n             (core_rst_n),
        .core_rst_aligned_n     (core_rst_aligned_n),
        .port_rst_n             (reg_rst_n),
        .scan_mode              (scan_mode),
        .request_toggle         (request_toggle),
        .hold_write             (hold_write),
        .hold_address           (hold_address),
        .hold_data              (hold_data),
        .acknowledge_toggle     (acknowledge_toggle),
        .core_rdata             (core_rdata),
        .port_flush_request     (port_flush_request),
        .core_flush_acknowledge (core_flush_acknowledge),
        .cg_reg_enable          (cg_reg_enable),
        .cg_count_enable        (cg_count_enable),
        .cfg_mtu                (cfg_mtu),
        .cfg_local_id           (cfg_local_id),
        .cfg_timeout            (cfg_timeout),
        .cfg_tick               (cfg_tick),
        .cfg_quantum            (cfg_quantum),
        .cfg_rate               (cfg_rate),
        .cfg_burst              (cfg_burst),
        .inc_rx_pdus            (inc_rx_pdus),
        .inc_rx_lost            (inc_rx_lost),
        .inc_rx_bad_segment     (inc_rx_bad_segment),
        .inc_rx_timeout         (inc_rx_timeout),
        .inc_tx_segments        (inc_tx_segments),
        .inc_tx_pdus            (inc_tx_pdus),
        .inc_tx_aborted         (inc_tx_aborted),
        .inc_tx_bad             (inc_tx_bad),
        .sts_free_cells         (sts_free_cells),
        .sts_open_contexts      (sts_open_contexts),
        .core_ready             (core_ready),
        .sts_free_slots         (sts_free_slots)
    );

    // Receive core
    rx_core #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_rx_core (
        .core_clk_free      (core_clk_free),
        .clk_rx             (clk_rx),
        .clk_buf            (clk_buf),
        .clk_out            (clk_out),
        .core_rst_n         (core_rst_n),
        .cg_rx_enable       (cg_rx_enable),
        .cg_buf_enable      (cg_buf_enable),
        .cg_out_enable      (cg_out_enable),
        .cfg_mtu            (cfg_mtu),
        .cfg_timeout        (cfg_timeout),
        .cfg_tick           (cfg_tick),
        .inc_rx_pdus        (inc_rx_pdus),
        .inc_rx_lost        (inc_rx_lost),
        .inc_rx_bad_segment (inc_rx_bad_segment),
        .inc_rx_timeout     (inc_rx_timeout),
        .sts_free_cells     (sts_free_cells),
        .sts_open_contexts  (sts_open_contexts),
        .core_ready         (core_ready),
        .rxf_valid          (rxf_valid),
        .rxf_ready          (rxf_ready),
        .rxf_data           (rxf_data),
        .rxf_sop            (rxf_sop),
        .rxf_eop            (rxf_eop),
        .rxf_mod            (rxf_mod),
        .rxf_err            (rxf_err),
        .rxf_flush          (rxf_flush),
        .dsp_out_valid      (dsp_out_valid),
        .dsp_out_ready      (dsp_out_ready),
        .dsp_out_data       (dsp_out_data),
        .dsp_out_sop        (dsp_out_sop),
        .dsp_out_eop        (dsp_out_eop),
        .dsp_out_mod        (dsp_out_mod),
        .dsp_out_stream     (dsp_out_stream),
        .dsp_out_class      (dsp_out_class)
    );

    // Transmit core
    segmenter #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_segmenter (
        .core_clk_free      (core_clk_free),
        .clk_seg            (clk_seg),
        .clk_sched          (clk_sched),
        .core_rst_n         (core_rst_n),
        .core_ready         (core_ready),
        .cfg_mtu            (cfg_mtu),
        .dsp_in_valid       (dsp_in_valid),
        .dsp_in_ready       (dsp_in_ready),
        .dsp_in_data        (dsp_in_data),
        .dsp_in_sop         (dsp_in_sop),
        .dsp_in_eop         (dsp_in_eop),
        .dsp_in_mod         (dsp_in_mod),
        .dsp_in_stream      (dsp_in_stream),
        .dsp_in_class       (dsp_in_class),
        .dsp_in_class_ready (dsp_in_class_ready),
        .sts_free_slots     (sts_free_slots),
        .slot_free_head     (slot_free_head),
        .class_room         (class_room),
        .seg_alloc          (seg_alloc),
        .seg_enqueue        (seg_enqueue),
        .seg_class          (seg_class),
        .seg_slot           (seg_slot),
        .seg_mtu            (seg_mtu),
        .seg_stream         (seg_stream),
        .seg_start          (seg_start),
        .seg_end            (seg_end),
        .seg_length         (seg_length),
        .seg_pdu_length     (seg_pdu_length),
        .seg_refund         (seg_refund),
        .seg_refund_class   (seg_refund_class),
        .seg_refund_bytes   (seg_refund_bytes),
        .seg_drop           (seg_drop),
        .seg_drop_slot      (seg_drop_slot),
        .stg_read_enable    (stg_read_enable),
        .stg_read_address   (stg_read_address),
        .stg_read_data      (stg_read_data),
        .inc_tx_bad         (inc_tx_bad),
        .cg_seg_enable      (cg_seg_enable)
    );

    tx_sched #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_tx_sched (
        .core_clk_free      (core_clk_free),
        .clk_sched          (clk_sched),
        .core_rst_n         (core_rst_n),
        .core_rst_aligned_n (core_rst_aligned_n),
        .cfg_mtu            (cfg_mtu),
        .cfg_local_id       (cfg_local_id),
        .cfg_quantum        (cfg_quantum),
        .cfg_rate           (cfg_rate),
        .cfg_burst          (cfg_burst),
        .seg_alloc          (seg_alloc),
        .seg_enqueue        (seg_enqueue),
        .seg_class          (seg_class),
        .seg_slot           (seg_slot),
        .seg_mtu            (seg_mtu),
        .seg_stream         (seg_stream),
        .seg_start          (seg_start),
        .seg_end            (seg_end),
        .seg_length         (seg_length),
        .seg_pdu_length     (seg_pdu_length),
        .seg_refund         (seg_refund),
        .seg_refund_class   (seg_refund_class),
        .seg_refund_bytes   (seg_refund_bytes),
        .seg_drop           (seg_drop),
        .seg_drop_slot      (seg_drop_slot),
        .sts_free_slots     (sts_free_slots),
        .slot_free_head     (slot_free_head),
        .class_room         (class_room),
        .stg_read_enable    (stg_read_enable),
        .stg_read_address   (stg_read_address),
        .stg_read_data      (stg_read_data),
        .txf_valid          (txf_valid),
        .txf_ready          (txf_ready),
        .txf_data           (txf_data),
        .txf_sop            (txf_sop),
        .txf_eop            (txf_eop),
        .txf_mod            (txf_mod),
        .txf_flush          (txf_flush),
        .inc_tx_segments    (inc_tx_segments),
        .inc_tx_pdus        (inc_tx_pdus),
        .inc_tx_aborted     (inc_tx_aborted),
        .cg_sched_enable    (cg_sched_enable)
    );

    // Leave the scan chains to the flow
    assign scan_out = 8'd0;

endmodule
