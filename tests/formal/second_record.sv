// Post unit of a mutant whose record second is unmasked, with both clock
// pins on one clock and every other input free. After a reset at the first
// edge, a record is never offered with the flag clear and a nonzero second.
module second_record (
    input wire         clk,
    input wire         rst,
    input wire         dp_hold,
    input wire [215:0] combined,
    input wire [1:0]   segment,
    input wire [3:0]   shift,
    input wire [15:0]  clamp_lo,
    input wire [15:0]  clamp_hi,
    input wire         best_enable,
    input wire         valid7,
    input wire         output7,
    input wire         gradient_a7,
    input wire         gradient_b7,
    input wire         last7,
    input wire [9:0]   position7
);

    wire        record_valid;
    wire        second_valid;
    wire [23:0] second;

    // The block's gate stops this clock only in cycles without a best-cost
    // update, so an ungated clock adds behaviours and takes none away.
    sweetpea_post u_post (
        .clk                     (clk),
        .clk_free                (clk),
        .rst                     (rst),
        .dp_hold                 (dp_hold),
        .combined                (combined),
        .segment                 (segment),
        .shift                   (shift),
        .clamp_lo                (clamp_lo),
        .clamp_hi                (clamp_hi),
        .best_enable             (best_enable),
        .valid7                  (valid7),
        .output7                 (output7),
        .gradient_a7             (gradient_a7),
        .gradient_b7             (gradient_b7),
        .last7                   (last7),
        .position7               (position7),
        .decision                (),
        .decision_ready          (),
        .res_valid               (),
        .res_data                (),
        .res_count               (),
        .res_tile_last           (),
        .res_bypass              (),
        .res_record_valid        (record_valid),
        .res_record_cost         (),
        .res_record_pos          (),
        .res_record_second_valid (second_valid),
        .res_record_second       (second)
    );

    reg started = 1'b0;

    initial assume (rst);

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (started && record_valid)
            assert (second_valid || second == 24'd0);

endmodule
