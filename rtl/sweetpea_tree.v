// Upper reduction tree, stages 5 and 6. Stage 5 reduces the row values to
// row pairs and halves, and stage 6 forms the whole window, takes segment
// magnitudes and runs the two-phase combine. The stage 6 register keeps the
// first slot of a pair or gradient for one enabled edge only, so the second
// slot must follow it directly, as the sequencer issues them back to back.
module sweetpea_tree (
    input  wire         clk,
    input  wire [207:0] row_values,
    input  wire [1:0]   reduce_op,
    input  wire [1:0]   segment,
    input  wire         first,
    input  wire         magnitude,
    output wire [215:0] combined
);

    localparam OP_MINIMUM = 2'd1;
    localparam OP_AND     = 2'd2;

    function [25:0] reduce26;
        input [1:0]  op;
        input [25:0] left;
        input [25:0] right;
        begin
            case (op)
                OP_MINIMUM: reduce26 = ($signed(right) < $signed(left)) ? right : left;
                OP_AND:     reduce26 = left & right;
                default:    reduce26 = left + right;
            endcase
        end
    endfunction

    // Reduction of four rows in one level. The minimum compares all pairs
    // side by side, and the sum adds four operands at once, so a half takes
    // no longer than a pair.
    function [25:0] reduce26x4;
        input [1:0]  op;
        input [25:0] first_row;
        input [25:0] second_row;
        input [25:0] third_row;
        input [25:0] fourth_row;
        reg less10;
        reg less20;
        reg less30;
        reg less21;
        reg less31;
        reg less32;
        begin
            less10 = $signed(second_row) < $signed(first_row);
            less20 = $signed(third_row) < $signed(first_row);
            less30 = $signed(fourth_row) < $signed(first_row);
            less21 = $signed(third_row) < $signed(second_row);
            less31 = $signed(fourth_row) < $signed(second_row);
            less32 = $signed(fourth_row) < $signed(third_row);
            case (op)
                OP_MINIMUM: reduce26x4 = ({26{!less10 & !less20 & !less30}} & first_row)
                                       | ({26{less10 & !less21 & !less31}} & second_row)
                                       | ({26{less20 & less21 & !less32}} & third_row)
                                       | ({26{less30 & less31 & less32}} & fourth_row);
                OP_AND:     reduce26x4 = first_row & second_row & third_row & fourth_row;
                default:    reduce26x4 = first_row + second_row + third_row + fourth_row;
            endcase
        end
    endfunction

    // Row pairs and halves
    wire [25:0] row [0:7];
    wire [25:0] pair [0:3];
    wire [25:0] half [0:1];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_row
            assign row[k] = row_values[26 * k +: 26];
        end
        for (k = 0; k < 4; k = k + 1) begin : g_pair
            assign pair[k] = reduce26(reduce_op, row[2 * k], row[2 * k + 1]);
        end
        for (k = 0; k < 2; k = k + 1) begin : g_half
            assign half[k] = reduce26x4(reduce_op, row[4 * k], row[4 * k + 1], row[4 * k + 2], row[4 * k + 3]);
        end
    endgenerate

    // Stage 5, segment values by position (eight-row segments still as halves)
    reg [25:0] level_q [0:7];

    always @(posedge clk) begin
        level_q[0] <= (segment == 2'd0) ? row[0] : (segment == 2'd1) ? pair[0] : half[0];
        level_q[1] <= (segment == 2'd0) ? row[1] : (segment == 2'd1) ? pair[1] : half[1];
        level_q[2] <= (segment == 2'd0) ? row[2] : pair[2];
        level_q[3] <= (segment == 2'd0) ? row[3] : pair[3];
        level_q[4] <= row[4];
        level_q[5] <= row[5];
        level_q[6] <= row[6];
        level_q[7] <= row[7];
    end

    // Stage 6
    reg [26:0] combined_q [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_segment
            wire whole = (k == 0) && (segment == 2'd3);
            wire signed [26:0] upper = {level_q[k][25], level_q[k]};
            wire signed [26:0] lower = whole ? {level_q[1][25], level_q[1]} : 27'sd0;
            wire signed [26:0] kept = first ? 27'sd0 : combined_q[k];

            // Sum, with the magnitude folded into the final add
            wire signed [26:0] value_sum = upper + lower;
            wire [25:0] unused_sum = value_sum[25:0];
            wire flip = magnitude & value_sum[26];
            wire signed [26:0] added = kept + upper + lower;
            wire signed [26:0] subtracted = kept - upper - lower;
            wire [26:0] summed = flip ? subtracted : added;

            // Minimum and AND
            wire [25:0] value_other = whole ? reduce26(reduce_op, level_q[0], level_q[1]) : level_q[k];
            wire signed [26:0] extended = {value_other[25], value_other};
            wire signed [26:0] absolute = (magnitude & value_other[25]) ? -extended : extended;
            wire [26:0] smaller = ($signed(combined_q[k]) < absolute) ? combined_q[k] : absolute;
            wire [26:0] anded = combined_q[k] & absolute;

            reg [26:0] next;
            always @(*) begin
                case (reduce_op)
                    OP_MINIMUM: next = first ? absolute : smaller;
                    OP_AND:     next = first ? absolute : anded;
                    default:    next = summed;
                endcase
            end

            always @(posedge clk) begin
                combined_q[k] <= next;
            end

            assign combined[27 * k +: 27] = combined_q[k];
        end
    endgenerate

endmodule
