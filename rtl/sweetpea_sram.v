// SRAM macro wrapper: read register, self-test multiplexer and comparator.
module sweetpea_sram (
    input  wire        clk,
    input  wire        rst,

    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,

    input  wire        bist_active,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_fail
);

    // Self-test broadcast, one stage at the macro
    reg       bist_active_q;
    reg       bist_ce_q;
    reg       bist_we_q;
    reg [7:0] bist_addr_q;
    reg       bist_data_q;
    reg       bist_check_q;
    reg       bist_expect_q;

    always @(posedge clk) begin
        if (rst) begin
            bist_active_q <= 1'b0;
            bist_ce_q     <= 1'b0;
            bist_check_q  <= 1'b0;
        end else begin
            bist_active_q <= bist_active;
            bist_ce_q     <= bist_ce;
            bist_check_q  <= bist_check;
        end
    end

    always @(posedge clk) begin
        bist_we_q     <= bist_we;
        bist_addr_q   <= bist_addr;
        bist_data_q   <= bist_data;
        bist_expect_q <= bist_expect;
    end

    // Macro inputs
    wire        macro_ce    = bist_active_q ? bist_ce_q : ce;
    wire        macro_we    = bist_active_q ? bist_we_q : we;
    wire [7:0]  macro_addr  = bist_active_q ? bist_addr_q : addr;
    wire [63:0] macro_wdata = bist_active_q ? {64{bist_data_q}} : wdata;
    wire [63:0] macro_rdata;

    fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // Read register
    // The macro output is taken only in the cycle after a read, so no logic
    // follows the access time and the word holds until the next read.
    reg        read_q;
    reg [63:0] rdata_q;

    always @(posedge clk) begin
        if (rst)
            read_q <= 1'b0;
        else
            read_q <= macro_ce & ~macro_we;
    end

    always @(posedge clk) begin
        if (read_q)
            rdata_q <= macro_rdata;
    end

    assign rdata = rdata_q;

    // Comparator, aligned with the read register
    reg check_read_q;
    reg check_data_q;
    reg expect_read_q;
    reg expect_data_q;
    reg fail_q;

    always @(posedge clk) begin
        if (rst) begin
            check_read_q <= 1'b0;
            check_data_q <= 1'b0;
        end else begin
            check_read_q <= bist_active_q & bist_check_q;
            check_data_q <= check_read_q;
        end
    end

    always @(posedge clk) begin
        expect_read_q <= bist_expect_q;
        expect_data_q <= expect_read_q;
    end

    always @(posedge clk) begin
        if (rst || !bist_active_q)
            fail_q <= 1'b0;
        else if (check_data_q && rdata_q != {64{expect_data_q}})
            fail_q <= 1'b1;
    end

    assign bist_fail = fail_q;

endmodule
