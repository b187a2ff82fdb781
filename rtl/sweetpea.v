// Sweetpea-SCE stencil convolution engine, block top.
module sweetpea #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] tile_data,
    input  wire         tile_valid,
    input  wire         tile_last,
    input  wire         tile_coef,
    output wire         tile_ready,

    output wire [127:0] result_data,
    output wire         result_valid,
    output wire         result_last,
    input  wire         result_ready,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_node_id,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         mbist_en,
    output wire         mbist_done,
    output wire         mbist_fail
);

    // Core reset and free-running clock
    wire rst;
    wire clk_free;

    sweetpea_reset_sync u_reset_sync (
        .clk        (clk_free),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (rst)
    );

    // Open in every mode. The enable is a real net rather than a constant, so
    // the timer propagates the clock through the gate. test_mode keeps it
    // high in shift too, where the timer would otherwise see an enable held
    // low and pass no edge.
    sweetpea_clock_gate u_gate_free (
        .clk         (clk),
        .enable      (~scan_en | test_mode),
        .test_enable (scan_en),
        .gated_clk   (clk_free)
    );

    // Configuration
    wire [1:0]   cfg_map_op;
    wire [1:0]   cfg_reduce_op;
    wire [1:0]   cfg_segment;
    wire [1:0]   cfg_kind;
    wire         cfg_best;
    wire [3:0]   cfg_shift;
    wire [4:0]   cfg_span;
    wire [15:0]  cfg_clamp_lo;
    wire [15:0]  cfg_clamp_hi;
    wire [9:0]   cfg_up_column;
    wire [2:0]   cfg_up_count;
    wire [159:0] cfg_slots;

    // Ring crossing
    wire         req;
    wire         req_write;
    wire [7:0]   req_address;
    wire [31:0]  req_wdata;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         core_reset_flag;

    // Coefficients
    wire         coef_beat_valid;
    wire [63:0]  coef_beat_data;
    wire         coef_shadow_full;
    wire         coef_ring_write;
    wire [3:0]   coef_ring_index;
    wire [31:0]  coef_ring_data;
    wire         coef_ring_commit;
    wire         coef_ring_ignored;
    wire [511:0] coef_active;

    // Column stream
    wire         col_valid;
    wire [95:0]  col_data;
    wire         col_first;
    wire         col_last;
    wire         col_new_coef;
    wire         col_take;
    wire [2:0]   up_steps;

    // Engine results
    wire         dp_hold;
    wire         banks_idle;
    wire         res_valid;
    wire [127:0] res_data;
    wire [3:0]   res_count;
    wire         res_tile_last;
    wire         res_bypass;
    wire         res_record_valid;
    wire [23:0]  res_record_cost;
    wire [9:0]   res_record_pos;
    wire         tile_done;

    wire         record_valid;
    wire [23:0]  record_cost;
    wire [9:0]   record_pos;

    // Status
    wire         sequencer_busy;
    wire         input_busy;
    wire         bank_busy;
    wire         result_busy;
    wire         engine_busy;
    wire         tile_ready_q;
    wire         result_valid_q;

    // Self-test broadcast
    wire         mbist_active;
    wire         bist_active;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire [9:0]   bist_fail;

    // Line-bank writes
    wire         bank_write;
    wire [7:0]   bank_write_address;
    wire [511:0] bank_write_data;
    wire [8:0]   written_words;
    wire         write_pending;
    wire         word_free;
    wire         tile_free;

    // Ring node
    sweetpea_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .ring_node_id    (ring_node_id),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .req             (req),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_wdata       (req_wdata),
        .ack             (ack),
        .ack_rdata       (ack_rdata),
        .core_reset_flag (core_reset_flag)
    );

    // Registers
    sweetpea_regs u_regs (
        .clk               (clk_free),
        .rst               (rst),
        .req               (req),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_wdata         (req_wdata),
        .ack               (ack),
        .ack_rdata         (ack_rdata),
        .core_reset_flag   (core_reset_flag),
        .cfg_map_op        (cfg_map_op),
        .cfg_reduce_op     (cfg_reduce_op),
        .cfg_segment       (cfg_segment),
        .cfg_kind          (cfg_kind),
        .cfg_best          (cfg_best),
        .cfg_shift         (cfg_shift),
        .cfg_span          (cfg_span),
        .cfg_clamp_lo      (cfg_clamp_lo),
        .cfg_clamp_hi      (cfg_clamp_hi),
        .cfg_up_column     (cfg_up_column),
        .cfg_up_count      (cfg_up_count),
        .cfg_slots         (cfg_slots),
        .coef_ring_write   (coef_ring_write),
        .coef_ring_index   (coef_ring_index),
        .coef_ring_data    (coef_ring_data),
        .coef_ring_commit  (coef_ring_commit),
        .coef_shadow_full  (coef_shadow_full),
        .coef_ring_ignored (coef_ring_ignored),
        .engine_busy       (engine_busy),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail),
        .mbist_fail_bits   (bist_fail),
        .record_valid      (record_valid),
        .record_cost       (record_cost),
        .record_pos        (record_pos),
        .tile_done         (tile_done)
    );

    // Memory self-test
    sweetpea_mbist u_mbist (
        .clk          (clk_free),
        .rst          (rst),
        .mbist_en     (mbist_en),
        .bist_active  (bist_active),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_fail    (bist_fail),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .mbist_active (mbist_active)
    );

    // Tile input
    sweetpea_tile_in u_tile_in (
        .clk                   (clk),
        .rst                   (rst),
        .clk_free              (clk_free),
        .scan_en               (scan_en),
        .tile_data             (tile_data),
        .tile_valid            (tile_valid),
        .tile_last             (tile_last),
        .tile_coef             (tile_coef),
        .tile_ready_q          (tile_ready_q),
        .coef_beat_valid       (coef_beat_valid),
        .coef_beat_data        (coef_beat_data),
        .coef_shadow_full      (coef_shadow_full),
        .bank_write            (bank_write),
        .bank_write_address    (bank_write_address),
        .bank_write_data       (bank_write_data),
        .written_words         (written_words),
        .write_pending         (write_pending),
        .word_free             (word_free),
        .tile_free             (tile_free),
        .input_busy            (input_busy)
    );

    // Line banks
    sweetpea_line_banks u_line_banks (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .mbist_active          (mbist_active),
        .bank_write            (bank_write),
        .bank_write_address    (bank_write_address),
        .bank_write_data       (bank_write_data),
        .written_words         (written_words),
        .write_pending         (write_pending),
        .word_free             (word_free),
        .tile_free             (tile_free),
        .col_valid             (col_valid),
        .col_data              (col_data),
        .col_first             (col_first),
        .col_last              (col_last),
        .col_new_coef          (col_new_coef),
        .col_take              (col_take),
        .up_steps              (up_steps),
        .bank_busy             (bank_busy),
        .bist_active           (bist_active),
        .bist_ce               (bist_ce),
        .bist_we               (bist_we),
        .bist_addr             (bist_addr),
        .bist_data             (bist_data),
        .bist_check            (bist_check),
        .bist_expect           (bist_expect),
        .bist_fail             (bist_fail[7:0])
    );

    // Coefficient copies
    sweetpea_coef u_coef (
        .clk               (clk),
        .rst               (rst),
        .clk_free          (clk_free),
        .scan_en           (scan_en),
        .coef_beat_valid   (coef_beat_valid),
        .coef_beat_data    (coef_beat_data),
        .coef_ring_write   (coef_ring_write),
        .coef_ring_index   (coef_ring_index),
        .coef_ring_data    (coef_ring_data),
        .coef_ring_commit  (coef_ring_commit),
        .col_take          (col_take),
        .col_first         (col_first),
        .col_new_coef      (col_new_coef),
        .coef_active       (coef_active),
        .coef_shadow_full  (coef_shadow_full),
        .coef_ring_ignored (coef_ring_ignored)
    );

    // Engine
    sweetpea_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk              (clk),
        .rst              (rst),
        .clk_free         (clk_free),
        .scan_en          (scan_en),
        .dp_hold          (dp_hold),
        .banks_idle       (banks_idle),
        .col_valid        (col_valid),
        .col_data         (col_data),
        .col_first        (col_first),
        .col_last         (col_last),
        .col_new_coef     (col_new_coef),
        .coef_active      (coef_active),
        .cfg_map_op       (cfg_map_op),
        .cfg_reduce_op    (cfg_reduce_op),
        .cfg_segment      (cfg_segment),
        .cfg_kind         (cfg_kind),
        .cfg_best         (cfg_best),
        .cfg_shift        (cfg_shift),
        .cfg_span         (cfg_span),
        .cfg_clamp_lo     (cfg_clamp_lo),
        .cfg_clamp_hi     (cfg_clamp_hi),
        .cfg_up_column    (cfg_up_column),
        .cfg_up_count     (cfg_up_count),
        .cfg_slots        (cfg_slots),
        .col_take         (col_take),
        .up_steps         (up_steps),
        .res_valid        (res_valid),
        .res_data         (res_data),
        .res_count        (res_count),
        .res_tile_last    (res_tile_last),
        .res_bypass       (res_bypass),
        .res_record_valid (res_record_valid),
        .res_record_cost  (res_record_cost),
        .res_record_pos   (res_record_pos),
        .tile_done        (tile_done),
        .engine_busy      (sequencer_busy)
    );

    // Result path
    sweetpea_result u_result (
        .clk              (clk),
        .rst              (rst),
        .clk_free         (clk_free),
        .scan_en          (scan_en),
        .mbist_active     (mbist_active),
        .res_valid        (res_valid),
        .res_data         (res_data),
        .res_count        (res_count),
        .res_tile_last    (res_tile_last),
        .res_bypass       (res_bypass),
        .res_record_valid (res_record_valid),
        .res_record_cost  (res_record_cost),
        .res_record_pos   (res_record_pos),
        .dp_hold          (dp_hold),
        .banks_idle       (banks_idle),
        .result_data      (result_data),
        .result_valid_q   (result_valid_q),
        .result_last      (result_last),
        .result_ready     (result_ready),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_fail        (bist_fail[9:8]),
        .result_busy      (result_busy),
        .record_valid     (record_valid),
        .record_cost      (record_cost),
        .record_pos       (record_pos)
    );

    assign engine_busy = input_busy | bank_busy | sequencer_busy | result_busy;

    // Transfer handshakes are cut by the raw reset after their flops, so no
    // beat is offered or taken from the moment rst_n falls.
    assign tile_ready   = tile_ready_q & rst_n;
    assign result_valid = result_valid_q & rst_n;

    assign scan_out = 8'b0;

endmodule
