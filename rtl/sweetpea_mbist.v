// Memory self-test controller.
// While mbist_en is high it runs March C- over all ten macros at once:
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). One
// operation is broadcast a cycle and each wrapper compares its own read data.
// After the last compare mbist_done rises with mbist_fail, and both hold until
// mbist_en falls.
module sweetpea_mbist (
    input  wire       clk,
    input  wire       rst,
    input  wire       mbist_en,

    output wire       bist_active,
    output wire       bist_ce,
    output wire       bist_we,
    output wire [7:0] bist_addr,
    output wire       bist_data,
    output wire       bist_check,
    output wire       bist_expect,
    input  wire [9:0] bist_fail,

    output wire       mbist_done,
    output wire       mbist_fail,
    output wire       mbist_active
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_RUN   = 2'd1;
    localparam [1:0] STATE_DRAIN = 2'd2;
    localparam [1:0] STATE_DONE  = 2'd3;

    // Covers the wrapper stage, the macro, the read register and the sticky
    // fail bit behind the last read, with margin.
    localparam [2:0] DRAIN_CYCLES = 3'd7;

    reg       enable_q;
    reg [1:0] state_q;
    reg [2:0] element_q;
    reg [7:0] address_q;
    reg       phase_q;
    reg [2:0] drain_q;

    reg       active_q;
    reg       active_tail1_q;
    reg       active_tail2_q;
    reg       ce_q;
    reg       we_q;
    reg [7:0] addr_q;
    reg       data_q;
    reg       check_q;
    reg       expect_q;
    reg       done_q;
    reg       fail_q;

    // Current operation
    wire element_down  = (element_q == 3'd3) | (element_q == 3'd4);
    wire element_read  = (element_q != 3'd0);
    wire element_write = (element_q != 3'd5);
    wire op_read       = element_read & ~phase_q;
    wire op_last       = phase_q | ~element_read | ~element_write;
    wire read_expect   = (element_q == 3'd2) | (element_q == 3'd4);
    wire write_data    = (element_q == 3'd1) | (element_q == 3'd3);
    wire address_last  = element_down ? (address_q == 8'd0) : (address_q == 8'd255);
    wire element_final = (element_q == 3'd5);
    wire next_down     = (element_q == 3'd2) | (element_q == 3'd3);

    always @(posedge clk) begin
        if (rst)
            enable_q <= 1'b0;
        else
            enable_q <= mbist_en;
    end

    // Sequence
    always @(posedge clk) begin
        if (rst || !enable_q) begin
            state_q   <= STATE_IDLE;
            element_q <= 3'd0;
            address_q <= 8'd0;
            phase_q   <= 1'b0;
            drain_q   <= 3'd0;
            done_q    <= 1'b0;
            fail_q    <= 1'b0;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    state_q   <= STATE_RUN;
                    element_q <= 3'd0;
                    address_q <= 8'd0;
                    phase_q   <= 1'b0;
                end

                STATE_RUN: begin
                    if (!op_last) begin
                        phase_q <= 1'b1;
                    end else begin
                        phase_q <= 1'b0;
                        if (!address_last) begin
                            address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
                        end else if (!element_final) begin
                            element_q <= element_q + 3'd1;
                            address_q <= next_down ? 8'd255 : 8'd0;
                        end else begin
                            state_q <= STATE_DRAIN;
                            drain_q <= DRAIN_CYCLES;
                        end
                    end
                end

                STATE_DRAIN: begin
                    if (drain_q != 3'd0) begin
                        drain_q <= drain_q - 3'd1;
                    end else begin
                        state_q <= STATE_DONE;
                        done_q  <= 1'b1;
                        fail_q  <= |bist_fail;
                    end
                end

                default: begin
                    state_q <= STATE_DONE;
                end
            endcase
        end
    end

    // Broadcast
    always @(posedge clk) begin
        if (rst) begin
            active_q       <= 1'b0;
            active_tail1_q <= 1'b0;
            active_tail2_q <= 1'b0;
            ce_q           <= 1'b0;
            check_q        <= 1'b0;
        end else begin
            active_q       <= enable_q;
            active_tail1_q <= active_q;
            active_tail2_q <= active_tail1_q;
            ce_q           <= enable_q & (state_q == STATE_RUN);
            check_q        <= enable_q & (state_q == STATE_RUN) & op_read;
        end
    end

    always @(posedge clk) begin
        we_q     <= ~op_read;
        addr_q   <= address_q;
        data_q   <= write_data;
        expect_q <= read_expect;
    end

    assign bist_active = active_q;
    assign bist_ce     = ce_q;
    assign bist_we     = we_q;
    assign bist_addr   = addr_q;
    assign bist_data   = data_q;
    assign bist_check  = check_q;
    assign bist_expect = expect_q;

    // The memory groups keep their clocks for two cycles after bist_active
    // falls, so every wrapper sees it fall and clears its fail bit.
    assign mbist_active = active_q | active_tail1_q | active_tail2_q;

    assign mbist_done = done_q;
    assign mbist_fail = fail_q;

endmodule
