// One map lane. Stage 1 picks the operands, stage 2 forms the radix-4 Booth
// partial products of A x C and compresses them to carry-save form (or takes
// A - B), and stage 3 adds the product or finishes the difference, absolute
// value or compare. Multiplier and difference operands have registers of
// their own, so the unit that an operation does not use keeps still.
module sweetpea_lane (
    input  wire         clk,
    input  wire         issue,
    input  wire         row_active,
    input  wire [1:0]   map_op,
    input  wire [239:0] row_samples,
    input  wire [19:0]  select,
    input  wire [7:0]   coef_low,
    input  wire [7:0]   coef_high,
    input  wire         coef_half,
    input  wire [11:0]  ref_sample,
    output wire [20:0]  value
);

    localparam OP_MULTIPLY = 2'd0;
    localparam OP_ABS_DIFF = 2'd1;
    localparam OP_SUBTRACT = 2'd2;

    // Operand select
    reg [11:0] sample;
    integer j;
    always @(*) begin
        sample = 12'd0;
        for (j = 0; j < 20; j = j + 1) begin
            sample = sample | ({12{select[j]}} & row_samples[12 * j +: 12]);
        end
    end

    wire [7:0] coef = coef_half ? coef_high : coef_low;

    wire load = issue & row_active;
    wire load_multiply = load & (map_op == OP_MULTIPLY);
    wire load_difference = load & (map_op != OP_MULTIPLY);

    // Stage 1 operands
    reg [11:0] mul_a_q;
    reg [7:0]  mul_c_q;
    reg [11:0] dif_a_q;
    reg [11:0] dif_b_q;

    always @(posedge clk) begin
        if (load_multiply) begin
            mul_a_q <= sample;
            mul_c_q <= coef;
        end
    end

    always @(posedge clk) begin
        if (load_difference) begin
            dif_a_q <= sample;
            dif_b_q <= (map_op == OP_ABS_DIFF) ? {4'd0, coef} : ref_sample;
        end
    end

    // Booth digits and partial products
    wire [8:0] booth_bits = {mul_c_q, 1'b0};
    wire [83:0] partial;
    wire [20:0] negate_bits;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : g_booth
            wire [2:0] bits = booth_bits[2 * d +: 3];
            wire one = bits[1] ^ bits[0];
            wire two = (bits == 3'b011) | (bits == 3'b100);
            wire neg = bits[2] & ~(bits[1] & bits[0]);
            wire [13:0] magnitude = ({14{one}} & {2'b00, mul_a_q}) | ({14{two}} & {1'b0, mul_a_q, 1'b0});
            wire [13:0] term = neg ? ~magnitude : magnitude;
            wire [20:0] extended = {{7{term[13]}}, term};
            assign partial[21 * d +: 21] = extended << (2 * d);
            assign negate_bits[2 * d] = neg;
            assign negate_bits[2 * d + 1] = 1'b0;
        end
    endgenerate

    assign negate_bits[20:8] = 13'd0;

    // Carry-save compression, five rows to two
    wire [20:0] row0 = partial[20:0];
    wire [20:0] row1 = partial[41:21];
    wire [20:0] row2 = partial[62:42];
    wire [20:0] row3 = partial[83:63];

    wire [20:0] sum1 = row0 ^ row1 ^ row2;
    wire [20:0] carry1 = {(row0[19:0] & row1[19:0]) | (row0[19:0] & row2[19:0]) | (row1[19:0] & row2[19:0]), 1'b0};
    wire [20:0] sum2 = sum1 ^ carry1 ^ row3;
    wire [20:0] carry2 = {(sum1[19:0] & carry1[19:0]) | (sum1[19:0] & row3[19:0]) | (carry1[19:0] & row3[19:0]), 1'b0};
    wire [20:0] sum3 = sum2 ^ carry2 ^ negate_bits;
    wire [20:0] carry3 = {(sum2[19:0] & carry2[19:0]) | (sum2[19:0] & negate_bits[19:0]) | (carry2[19:0] & negate_bits[19:0]), 1'b0};

    // Stage 2, without the carry bits 0, 2 and 4, which are always zero
    reg [20:0] product_sum_q;
    reg [17:0] product_carry_q;
    reg [12:0] difference_q;

    wire unused_carry = carry3[0] | carry3[2] | carry3[4];

    always @(posedge clk) begin
        product_sum_q <= sum3;
        product_carry_q <= {carry3[20:5], carry3[3], carry3[1]};
        difference_q <= {1'b0, dif_a_q} - {1'b0, dif_b_q};
    end

    // Stage 3
    wire [20:0] product = product_sum_q + {product_carry_q[17:2], 1'b0, product_carry_q[1], 1'b0, product_carry_q[0], 1'b0};
    wire [11:0] negated = 12'd0 - difference_q[11:0];
    wire [11:0] absolute = difference_q[12] ? negated : difference_q[11:0];
    wire greater = ~difference_q[12] & (difference_q[11:0] != 12'd0);

    reg [20:0] lane_value;
    always @(*) begin
        case (map_op)
            OP_MULTIPLY: lane_value = product;
            OP_ABS_DIFF: lane_value = {9'd0, absolute};
            OP_SUBTRACT: lane_value = {{8{difference_q[12]}}, difference_q};
            default:     lane_value = {20'd0, greater};
        endcase
    end

    reg [20:0] value_q;
    always @(posedge clk) begin
        value_q <= lane_value;
    end

    assign value = value_q;

endmodule
