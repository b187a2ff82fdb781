// Coefficient copies, active and shadow.
// The shadow copy is filled by eight coefficient beats or by ring COEF writes,
// and COEF_COMMIT or the eighth beat marks it full. The copies swap when the
// engine takes the first column of a tile that follows new beats, or of the
// first tile after a commit.
module sweetpea_coef (
    input  wire         clk,
    input  wire         rst,
    input  wire         clk_free,
    input  wire         scan_en,

    input  wire         coef_beat_valid,
    input  wire [63:0]  coef_beat_data,
    input  wire         coef_ring_write,
    input  wire [3:0]   coef_ring_index,
    input  wire [31:0]  coef_ring_data,
    input  wire         coef_ring_commit,

    input  wire         col_take,
    input  wire         col_first,
    input  wire         col_new_coef,

    output reg  [511:0] coef_active,
    output reg          coef_shadow_full,
    output reg          coef_ring_ignored
);

    wire         coef_clk;
    reg  [511:0] shadow;
    reg  [2:0]   beat_index;
    reg          commit_armed;

    sweetpea_clock_gate u_gate_coef (
        .clk         (clk),
        .enable      (coef_beat_valid | coef_ring_write | coef_ring_commit | coef_shadow_full | commit_armed |
                      (beat_index != 3'd0) | rst),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    // Requests
    // A ring write in the cycle of a beat is dropped like one that meets a
    // full copy, because the beat owns the shadow copy in that cycle.
    wire ring_accept = coef_ring_write & ~coef_shadow_full & ~coef_beat_valid;
    wire commit_accept = coef_ring_commit & ~coef_shadow_full;
    wire ignored = (coef_ring_write & ~ring_accept) | (coef_ring_commit & ~commit_accept);
    wire swap = col_take & col_first & (col_new_coef | commit_armed);

    // Shadow copy
    // Beat c writes column c, and ring word 2r + h writes row r, columns
    // 4h to 4h + 3.
    genvar row;
    genvar column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            for (column = 0; column < 8; column = column + 1) begin : g_column
                localparam [2:0] BEAT = column;
                localparam [3:0] INDEX = 2 * row + column / 4;
                wire beat_here = coef_beat_valid & (beat_index == BEAT);
                wire ring_here = ring_accept & (coef_ring_index == INDEX);
                always @(posedge coef_clk) begin
                    if (rst)
                        shadow[(8*row + column)*8 +: 8] <= 8'd0;
                    else if (beat_here)
                        shadow[(8*row + column)*8 +: 8] <= coef_beat_data[8*row +: 8];
                    else if (ring_here)
                        shadow[(8*row + column)*8 +: 8] <= coef_ring_data[8*(column % 4) +: 8];
                end
            end
        end
    endgenerate

    // Active copy
    always @(posedge coef_clk) begin
        if (rst)
            coef_active <= 512'd0;
        else if (swap)
            coef_active <= shadow;
    end

    // Fill state
    always @(posedge coef_clk) begin
        if (rst) begin
            beat_index <= 3'd0;
            coef_shadow_full <= 1'b0;
            commit_armed <= 1'b0;
        end else begin
            if (coef_beat_valid)
                beat_index <= beat_index + 3'd1;
            else if (swap)
                beat_index <= 3'd0;

            if ((coef_beat_valid && beat_index == 3'd7) || commit_accept)
                coef_shadow_full <= 1'b1;
            else if (swap)
                coef_shadow_full <= 1'b0;

            if (commit_accept)
                commit_armed <= 1'b1;
            else if (swap)
                commit_armed <= 1'b0;
        end
    end

    always @(posedge clk_free) begin
        if (rst)
            coef_ring_ignored <= 1'b0;
        else
            coef_ring_ignored <= ignored;
    end

endmodule
