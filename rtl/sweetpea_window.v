// Sample window, 8 rows by 20 columns, with the per-row reference select.
module sweetpea_window (
    input  wire          clk,
    input  wire          rst,
    input  wire          left_step,
    input  wire [95:0]   column,
    input  wire [19:0]   ref_select,
    output wire [1919:0] samples,
    output wire [95:0]   ref_samples
);

    // Row r, column j at (20r + j) * 12. The clock runs only for a step or a
    // reset, so a cycle without a left step is an up step.
    reg [1919:0] window_q;

    integer row;
    integer col;

    always @(posedge clk) begin
        if (rst) begin
            window_q <= 1920'd0;
        end else if (left_step) begin
            for (row = 0; row < 8; row = row + 1) begin
                for (col = 0; col < 19; col = col + 1) begin
                    window_q[(20 * row + col) * 12 +: 12] <= window_q[(20 * row + col + 1) * 12 +: 12];
                end
                window_q[(20 * row + 19) * 12 +: 12] <= column[12 * row +: 12];
            end
        end else begin
            window_q[1679:0] <= window_q[1919:240];
        end
    end

    assign samples = window_q;

    // Reference sample
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_ref
            reg [11:0] picked;
            integer j;
            always @(*) begin
                picked = 12'd0;
                for (j = 0; j < 20; j = j + 1) begin
                    picked = picked | ({12{ref_select[j]}} & window_q[(20 * r + j) * 12 +: 12]);
                end
            end
            assign ref_samples[12 * r +: 12] = picked;
        end
    endgenerate

endmodule
