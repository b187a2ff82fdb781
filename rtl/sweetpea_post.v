// Post-processing, stages 7 and 8. Stage 7 rounds, saturates and clamps
// every combined segment value into the result register. Stage 8 loads the
// engine's result output, keeps the tile's best candidate (least cost, the
// earlier position on a tie) and takes the steering decision from the two
// gradients of a steer operation.
module sweetpea_post (
    input  wire         clk,
    input  wire         clk_free,
    input  wire         rst,
    input  wire         dp_hold,
    input  wire [215:0] combined,
    input  wire [1:0]   segment,
    input  wire [3:0]   shift,
    input  wire [15:0]  clamp_lo,
    input  wire [15:0]  clamp_hi,
    input  wire         best_enable,
    input  wire         valid7,
    input  wire         output7,
    input  wire         gradient_a7,
    input  wire         gradient_b7,
    input  wire         last7,
    input  wire [9:0]   position7,
    output wire         decision,
    output wire         decision_ready,
    output wire         res_valid,
    output wire [127:0] res_data,
    output wire [3:0]   res_count,
    output wire         res_tile_last,
    output wire         res_bypass,
    output wire         res_record_valid,
    output wire [23:0]  res_record_cost,
    output wire [9:0]   res_record_pos
);

    // Segments in use
    reg [7:0] used;
    always @(*) begin
        case (segment)
            2'd0:    used = 8'hFF;
            2'd1:    used = 8'h0F;
            2'd2:    used = 8'h03;
            default: used = 8'h01;
        endcase
    end

    wire signed [26:0] lower_bound = {{11{clamp_lo[15]}}, clamp_lo};
    wire signed [26:0] upper_bound = {{11{clamp_hi[15]}}, clamp_hi};
    wire [3:0] shift_less = shift - 4'd1;
    wire bounds_crossed = ($signed(clamp_lo) > $signed(clamp_hi));

    // Round, saturate and clamp
    wire [127:0] clamped;
    wire [23:0]  full_first;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_round
            wire signed [26:0] value = combined[27 * k +: 27];

            // Shifting by n - 1 before the increment gives the same result as
            // adding half and shifting by n, with a shorter carry chain.
            wire signed [26:0] prescaled = value >>> shift_less;
            wire signed [27:0] incremented = {prescaled[26], prescaled} + 28'sd1;
            wire signed [26:0] rounded = (shift == 4'd0) ? value : incremented[27:1];
            wire unused_fraction = incremented[0];

            // Both bounds lie inside the saturation range, so the clamp can
            // act on the rounded value in parallel with the saturation.
            wire below = (rounded < lower_bound);
            wire above = (rounded > upper_bound);
            wire [15:0] result = (above | bounds_crossed) ? clamp_hi : below ? clamp_lo : rounded[15:0];

            assign clamped[16 * k +: 16] = used[k] ? result : 16'd0;

            // Saturated cost
            if (k == 0) begin : g_cost
                wire too_high = (rounded > 27'sd8388607);
                wire too_low = (rounded < -27'sd8388608);
                assign full_first = too_high ? 24'h7FFFFF : too_low ? 24'h800000 : rounded[23:0];
            end
        end
    endgenerate

    // Stage 7
    reg [127:0] result_q;
    reg [23:0]  cost_q;

    always @(posedge clk) begin
        result_q <= clamped;
        cost_q <= full_first;
    end

    wire advance = ~dp_hold;

    // Stage 8 result
    reg [127:0] res_data_q;

    always @(posedge clk) begin
        res_data_q <= result_q;
    end

    reg       res_valid_q;
    reg       res_tile_last_q;
    reg       res_record_valid_q;
    reg [3:0] res_count_q;
    reg       res_bypass_q;

    always @(posedge clk_free) begin
        if (rst) begin
            res_valid_q <= 1'b0;
            res_tile_last_q <= 1'b0;
            res_record_valid_q <= 1'b0;
            res_count_q <= 4'd0;
            res_bypass_q <= 1'b0;
        end else if (advance) begin
            res_valid_q <= valid7 & output7;
            res_tile_last_q <= valid7 & output7 & last7;
            res_record_valid_q <= valid7 & output7 & last7 & best_enable;
            res_count_q <= {segment == 2'd0, segment == 2'd1, segment == 2'd2, segment == 2'd3};
            res_bypass_q <= (segment == 2'd0);
        end
    end

    // Best candidate
    reg [23:0] best_cost_q;
    reg [9:0]  best_position_q;

    wire best_take = advance & valid7 & output7 & best_enable;
    wire better = (position7 == 10'd0) | ($signed(cost_q) < $signed(best_cost_q));

    always @(posedge clk) begin
        if (best_take & better) begin
            best_cost_q <= cost_q;
            best_position_q <= position7;
        end
    end

    // Steering decision
    reg [23:0] gradient_a_q;
    reg        decision_q;
    reg        decision_ready_q;

    always @(posedge clk) begin
        if (advance & valid7 & gradient_a7) begin
            gradient_a_q <= cost_q;
        end
    end

    always @(posedge clk_free) begin
        if (rst) begin
            decision_q <= 1'b0;
            decision_ready_q <= 1'b0;
        end else if (advance) begin
            decision_ready_q <= valid7 & gradient_b7;
            if (valid7 & gradient_b7) begin
                decision_q <= ($signed(gradient_a_q) < $signed(cost_q));
            end
        end
    end

    assign decision = decision_q;
    assign decision_ready = decision_ready_q;
    assign res_valid = res_valid_q;
    assign res_data = res_data_q;
    assign res_count = res_count_q;
    assign res_tile_last = res_tile_last_q;
    assign res_bypass = res_bypass_q;
    assign res_record_valid = res_record_valid_q;
    assign res_record_cost = best_cost_q;
    assign res_record_pos = best_position_q;

endmodule
