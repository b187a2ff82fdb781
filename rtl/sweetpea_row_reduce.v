// Row reduction, stage 4. The four lane values of one window row are
// sign-extended to 26 bits and summed, ANDed or reduced to their signed
// minimum. A row outside the slot's row mask gives the identity of the reduce
// operation instead, which also keeps every wider segment correct.
module sweetpea_row_reduce (
    input  wire        clk,
    input  wire        rst,
    input  wire        issue,
    input  wire        row_active,
    input  wire [1:0]  reduce_op,
    input  wire [83:0] lane_values,
    output wire [25:0] row_value
);

    localparam OP_MINIMUM = 2'd1;
    localparam OP_AND     = 2'd2;

    // Row mask, stages 1 to 3
    reg [2:0] active_q;

    always @(posedge clk) begin
        if (rst) begin
            active_q <= 3'd0;
        end else begin
            active_q <= {active_q[1:0], issue & row_active};
        end
    end

    // Lane values
    wire signed [20:0] lane0 = lane_values[20:0];
    wire signed [20:0] lane1 = lane_values[41:21];
    wire signed [20:0] lane2 = lane_values[62:42];
    wire signed [20:0] lane3 = lane_values[83:63];

    // Sum
    wire signed [21:0] sum01 = {lane0[20], lane0} + {lane1[20], lane1};
    wire signed [21:0] sum23 = {lane2[20], lane2} + {lane3[20], lane3};
    wire signed [22:0] sum = {sum01[21], sum01} + {sum23[21], sum23};

    // Minimum
    // All six comparisons run side by side and pick one lane, rather than a
    // compare and select feeding a second compare.
    wire less10 = lane1 < lane0;
    wire less20 = lane2 < lane0;
    wire less30 = lane3 < lane0;
    wire less21 = lane2 < lane1;
    wire less31 = lane3 < lane1;
    wire less32 = lane3 < lane2;

    wire pick0 = !less10 & !less20 & !less30;
    wire pick1 = less10 & !less21 & !less31;
    wire pick2 = less20 & less21 & !less32;
    wire pick3 = less30 & less31 & less32;

    wire [20:0] minimum = ({21{pick0}} & lane0) | ({21{pick1}} & lane1)
                        | ({21{pick2}} & lane2) | ({21{pick3}} & lane3);

    // AND
    wire [20:0] conjunction = lane0 & lane1 & lane2 & lane3;

    reg [25:0] reduced;
    always @(*) begin
        if (!active_q[2]) begin
            case (reduce_op)
                OP_MINIMUM: reduced = 26'h1FFFFFF;
                OP_AND:     reduced = 26'h3FFFFFF;
                default:    reduced = 26'd0;
            endcase
        end else begin
            case (reduce_op)
                OP_MINIMUM: reduced = {{5{minimum[20]}}, minimum};
                OP_AND:     reduced = {{5{conjunction[20]}}, conjunction};
                default:    reduced = {{3{sum[22]}}, sum};
            endcase
        end
    end

    // Stage 4
    reg [25:0] row_value_q;
    always @(posedge clk) begin
        row_value_q <= reduced;
    end

    assign row_value = row_value_q;

endmodule
