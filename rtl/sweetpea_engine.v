// Engine: sequencer, window, 32 lanes with their row reductions, the upper
// tree and post-processing, each datapath group on a clock gate of its own.
module sweetpea_engine #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         clk_free,
    input  wire         scan_en,
    input  wire         dp_hold,
    input  wire         banks_idle,
    input  wire         col_valid,
    input  wire [95:0]  col_data,
    input  wire         col_first,
    input  wire         col_last,
    input  wire         col_new_coef,
    input  wire [511:0] coef_active,
    input  wire [1:0]   cfg_map_op,
    input  wire [1:0]   cfg_reduce_op,
    input  wire [1:0]   cfg_segment,
    input  wire [1:0]   cfg_kind,
    input  wire         cfg_best,
    input  wire [3:0]   cfg_shift,
    input  wire [4:0]   cfg_span,
    input  wire [15:0]  cfg_clamp_lo,
    input  wire [15:0]  cfg_clamp_hi,
    input  wire [9:0]   cfg_up_column,
    input  wire [2:0]   cfg_up_count,
    input  wire [159:0] cfg_slots,
    output wire         col_take,
    output wire [2:0]   up_steps,
    output wire         res_valid,
    output wire [127:0] res_data,
    output wire [3:0]   res_count,
    output wire         res_tile_last,
    output wire         res_bypass,
    output wire         res_record_valid,
    output wire [23:0]  res_record_cost,
    output wire [9:0]   res_record_pos,
    output wire         tile_done,
    output wire         engine_busy
);

    // The row reduction and the coefficient select are written for four
    // lanes a row, which is LANES = 32.
    localparam ROW_LANES = LANES / 8;

    wire         up_step;
    wire         slot_ready;
    wire [79:0]  lane_select;
    wire [19:0]  ref_select;
    wire         coef_half;
    wire [7:0]   row_mask;
    wire         row_work;
    wire         upper_work;
    wire         first5;
    wire         magnitude5;
    wire         valid7;
    wire         output7;
    wire         gradient_a7;
    wire         gradient_b7;
    wire         last7;
    wire [9:0]   position7;
    wire         decision;
    wire         decision_ready;
    wire         sequencer_busy;
    wire [1919:0] samples;
    wire [95:0]  ref_samples;
    wire [207:0] row_values;
    wire [215:0] combined;

    // The coefficient unit swaps its copies on its own view of the take.
    wire unused_new_coef = col_new_coef;

    // Sequencer
    sweetpea_sequencer u_sequencer (
        .clk            (clk_free),
        .rst            (rst),
        .dp_hold        (dp_hold),
        .banks_idle     (banks_idle),
        .col_valid      (col_valid),
        .col_first      (col_first),
        .col_last       (col_last),
        .cfg_segment    (cfg_segment),
        .cfg_kind       (cfg_kind),
        .cfg_span       (cfg_span),
        .cfg_up_column  (cfg_up_column),
        .cfg_up_count   (cfg_up_count),
        .cfg_slots      (cfg_slots),
        .decision       (decision),
        .decision_ready (decision_ready),
        .col_take       (col_take),
        .up_steps       (up_steps),
        .up_step        (up_step),
        .slot_ready     (slot_ready),
        .lane_select    (lane_select),
        .ref_select     (ref_select),
        .coef_half      (coef_half),
        .row_mask       (row_mask),
        .row_work       (row_work),
        .upper_work     (upper_work),
        .first5         (first5),
        .magnitude5     (magnitude5),
        .valid7         (valid7),
        .output7        (output7),
        .gradient_a7    (gradient_a7),
        .gradient_b7    (gradient_b7),
        .last7          (last7),
        .position7      (position7),
        .tile_done      (tile_done),
        .busy           (sequencer_busy)
    );

    // Window
    wire gclk_window;

    sweetpea_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (col_take | up_step | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_window)
    );

    sweetpea_window u_window (
        .clk         (gclk_window),
        .rst         (rst),
        .left_step   (col_take),
        .column      (col_data),
        .ref_select  (ref_select),
        .samples     (samples),
        .ref_samples (ref_samples)
    );

    // Row slices. The lanes load on slot_ready alone, since their gate
    // already stops the clock while dp_hold is high.
    wire row_enable = (row_work & ~dp_hold) | rst;

    genvar r;
    genvar i;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            wire gclk_row;
            wire [21 * ROW_LANES - 1:0] lane_values;

            sweetpea_clock_gate u_gate_row (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (gclk_row)
            );

            for (i = 0; i < ROW_LANES; i = i + 1) begin : g_lane
                sweetpea_lane u_lane (
                    .clk         (gclk_row),
                    .issue       (slot_ready),
                    .row_active  (row_mask[r]),
                    .map_op      (cfg_map_op),
                    .row_samples (samples[240 * r +: 240]),
                    .select      (lane_select[20 * i +: 20]),
                    .coef_low    (coef_active[(8 * r + i) * 8 +: 8]),
                    .coef_high   (coef_active[(8 * r + 4 + i) * 8 +: 8]),
                    .coef_half   (coef_half),
                    .ref_sample  (ref_samples[12 * r +: 12]),
                    .value       (lane_values[21 * i +: 21])
                );
            end

            sweetpea_row_reduce u_row_reduce (
                .clk         (gclk_row),
                .rst         (rst),
                .issue       (slot_ready),
                .row_active  (row_mask[r]),
                .reduce_op   (cfg_reduce_op),
                .lane_values (lane_values),
                .row_value   (row_values[26 * r +: 26])
            );
        end
    endgenerate

    // Upper tree and post-processing
    wire gclk_upper;

    sweetpea_clock_gate u_gate_upper (
        .clk         (clk),
        .enable      ((upper_work & ~dp_hold) | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_upper)
    );

    sweetpea_tree u_tree (
        .clk        (gclk_upper),
        .row_values (row_values),
        .reduce_op  (cfg_reduce_op),
        .segment    (cfg_segment),
        .first      (first5),
        .magnitude  (magnitude5),
        .combined   (combined)
    );

    sweetpea_post u_post (
        .clk              (gclk_upper),
        .clk_free         (clk_free),
        .rst              (rst),
        .dp_hold          (dp_hold),
        .combined         (combined),
        .segment          (cfg_segment),
        .shift            (cfg_shift),
        .clamp_lo         (cfg_clamp_lo),
        .clamp_hi         (cfg_clamp_hi),
        .best_enable      (cfg_best),
        .valid7           (valid7),
        .output7          (output7),
        .gradient_a7      (gradient_a7),
        .gradient_b7      (gradient_b7),
        .last7            (last7),
        .position7        (position7),
        .decision         (decision),
        .decision_ready   (decision_ready),
        .res_valid        (res_valid),
        .res_data         (res_data),
        .res_count        (res_count),
        .res_tile_last    (res_tile_last),
        .res_bypass       (res_bypass),
        .res_record_valid (res_record_valid),
        .res_record_cost  (res_record_cost),
        .res_record_pos   (res_record_pos)
    );

    assign engine_busy = sequencer_busy | res_valid;

endmodule
