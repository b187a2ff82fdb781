// Configuration and status registers, core half of the ring crossing.
// A request is taken when the synchronized req rises, the access is made in
// one cycle, and ack with the read data holds until req falls. After a core
// reset we take no request until the ring node has raised and cleared its
// core-reset flag and req has been seen low, so a request that the ring
// answers with ERROR is never performed.
module sweetpea_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         req,
    input  wire         req_write,
    input  wire [7:0]   req_address,
    input  wire [31:0]  req_wdata,
    output wire         ack,
    output wire [31:0]  ack_rdata,
    input  wire         core_reset_flag,

    output wire [1:0]   cfg_map_op,
    output wire [1:0]   cfg_reduce_op,
    output wire [1:0]   cfg_segment,
    output wire [1:0]   cfg_kind,
    output wire         cfg_best,
    output wire [3:0]   cfg_shift,
    output wire [4:0]   cfg_span,
    output wire [15:0]  cfg_clamp_lo,
    output wire [15:0]  cfg_clamp_hi,
    output wire [9:0]   cfg_up_column,
    output wire [2:0]   cfg_up_count,
    output wire [159:0] cfg_slots,

    output wire         coef_ring_write,
    output wire [3:0]   coef_ring_index,
    output wire [31:0]  coef_ring_data,
    output wire         coef_ring_commit,
    input  wire         coef_shadow_full,
    input  wire         coef_ring_ignored,

    input  wire         engine_busy,
    input  wire         mbist_done,
    input  wire         mbist_fail,
    input  wire [9:0]   mbist_fail_bits,
    input  wire         record_valid,
    input  wire [23:0]  record_cost,
    input  wire [9:0]   record_pos,
    input  wire         tile_done
);

    localparam [31:0] BLOCK_ID     = 32'h53500100;
    localparam [31:0] CLAMP_RESET  = 32'h7FFF8000;

    localparam [7:0] ADDRESS_ID          = 8'h00;
    localparam [7:0] ADDRESS_OP          = 8'h01;
    localparam [7:0] ADDRESS_CLAMP       = 8'h02;
    localparam [7:0] ADDRESS_UPSTEP      = 8'h03;
    localparam [7:0] ADDRESS_COEF_COMMIT = 8'h20;
    localparam [7:0] ADDRESS_STATUS      = 8'h21;
    localparam [7:0] ADDRESS_MBIST_FAIL  = 8'h22;
    localparam [7:0] ADDRESS_BEST_COST   = 8'h23;
    localparam [7:0] ADDRESS_BEST_POS    = 8'h24;
    localparam [7:0] ADDRESS_TILES       = 8'h25;

    // Request from the ring
    wire req_sync;

    sweetpea_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    wire flag_sync;

    sweetpea_sync u_flag_sync (
        .clk (clk),
        .d   (core_reset_flag),
        .q   (flag_sync)
    );

    // A short reset can end before the ring flag rises, and the ring may raise
    // a request in that gap that it will later answer with ERROR. Waiting for
    // the flag to rise and fall closes the gap. The flag is tracked during
    // reset too, since a long reset may end with the flag already high.
    reg flag_seen_q;
    reg ready_q;
    reg ack_q;

    always @(posedge clk) begin
        flag_seen_q <= flag_sync | (flag_seen_q & ~rst);
    end

    wire access = ready_q & req_sync & ~ack_q;
    wire write  = access & req_write;
    wire read   = access & ~req_write;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            ack_q   <= 1'b0;
        end else begin
            if (flag_seen_q && !flag_sync && !req_sync)
                ready_q <= 1'b1;

            if (access)
                ack_q <= 1'b1;
            else if (!req_sync)
                ack_q <= 1'b0;
        end
    end

    // Address decode
    wire select_op     = (req_address == ADDRESS_OP);
    wire select_clamp  = (req_address == ADDRESS_CLAMP);
    wire select_upstep = (req_address == ADDRESS_UPSTEP);
    wire select_slot   = (req_address >= 8'h08) & (req_address <= 8'h0C);
    wire select_coef   = (req_address[7:4] == 4'h1);
    wire select_commit = (req_address == ADDRESS_COEF_COMMIT);
    wire select_status = (req_address == ADDRESS_STATUS);
    wire [2:0] slot    = req_address[2:0];

    // Operation, normalized as it is written
    reg [1:0] map_op_q;
    reg [1:0] reduce_op_q;
    reg [1:0] segment_q;
    reg [1:0] kind_q;
    reg       best_q;
    reg [3:0] shift_q;
    reg [4:0] span_q;

    wire [4:0] span_in = req_wdata[28:24];

    always @(posedge clk) begin
        if (rst) begin
            map_op_q    <= 2'd0;
            reduce_op_q <= 2'd0;
            segment_q   <= 2'd0;
            kind_q      <= 2'd0;
            best_q      <= 1'b0;
            shift_q     <= 4'd0;
            span_q      <= 5'd1;
        end else if (write && select_op) begin
            map_op_q    <= req_wdata[1:0];
            reduce_op_q <= (req_wdata[5:4] == 2'd3) ? 2'd0 : req_wdata[5:4];
            segment_q   <= req_wdata[9:8];
            kind_q      <= (req_wdata[13:12] == 2'd3) ? 2'd0 : req_wdata[13:12];
            best_q      <= req_wdata[16];
            shift_q     <= req_wdata[23:20];
            if (span_in == 5'd0)
                span_q <= 5'd1;
            else if (span_in > 5'd20)
                span_q <= 5'd20;
            else
                span_q <= span_in;
        end
    end

    wire [31:0] op_value = {3'd0, span_q, shift_q, 3'd0, best_q, 2'd0, kind_q,
                            2'd0, segment_q, 2'd0, reduce_op_q, 2'd0, map_op_q};

    // Clamp and up steps
    reg [31:0] clamp_q;
    reg [9:0]  up_column_q;
    reg [2:0]  up_count_q;

    always @(posedge clk) begin
        if (rst) begin
            clamp_q     <= CLAMP_RESET;
            up_column_q <= 10'd0;
            up_count_q  <= 3'd0;
        end else if (write) begin
            if (select_clamp)
                clamp_q <= req_wdata;
            if (select_upstep) begin
                up_column_q <= req_wdata[9:0];
                up_count_q  <= req_wdata[18:16];
            end
        end
    end

    wire [31:0] upstep_value = {13'd0, up_count_q, 6'd0, up_column_q};

    // Slots
    reg [159:0] slots_q;

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : g_slot
            always @(posedge clk) begin
                if (rst)
                    slots_q[32*s +: 32] <= 32'd0;
                else if (write && select_slot && slot == s)
                    slots_q[32*s +: 32] <= {req_wdata[31:16], 3'd0, req_wdata[12:0]};
            end
        end
    endgenerate

    // Coefficient writes
    reg        coef_write_q;
    reg        coef_commit_q;
    reg [3:0]  coef_index_q;
    reg [31:0] coef_data_q;

    always @(posedge clk) begin
        if (rst) begin
            coef_write_q  <= 1'b0;
            coef_commit_q <= 1'b0;
        end else begin
            coef_write_q  <= write & select_coef;
            coef_commit_q <= write & select_commit;
        end
    end

    always @(posedge clk) begin
        if (write && select_coef) begin
            coef_index_q <= req_address[3:0];
            coef_data_q  <= req_wdata;
        end
    end

    // Status and records
    reg        ignored_q;
    reg [23:0] best_cost_q;
    reg [9:0]  best_pos_q;
    reg [15:0] tiles_q;

    always @(posedge clk) begin
        if (rst)
            ignored_q <= 1'b0;
        else if (coef_ring_ignored)
            ignored_q <= 1'b1;
        else if (read && select_status)
            ignored_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            best_cost_q <= 24'd0;
            best_pos_q  <= 10'd0;
        end else if (record_valid) begin
            best_cost_q <= record_cost;
            best_pos_q  <= record_pos;
        end
    end

    always @(posedge clk) begin
        if (rst)
            tiles_q <= 16'd0;
        else if (tile_done)
            tiles_q <= tiles_q + 16'd1;
    end

    wire [31:0] status_value = {27'd0, ignored_q, mbist_fail, mbist_done, engine_busy,
                                coef_shadow_full};

    // Read data
    wire [31:0] slot_value = select_slot ? slots_q[32*slot +: 32] : 32'd0;
    reg  [31:0] read_value;

    always @(*) begin
        case (req_address)
            ADDRESS_ID:         read_value = BLOCK_ID;
            ADDRESS_OP:         read_value = op_value;
            ADDRESS_CLAMP:      read_value = clamp_q;
            ADDRESS_UPSTEP:     read_value = upstep_value;
            ADDRESS_STATUS:     read_value = status_value;
            ADDRESS_MBIST_FAIL: read_value = {22'd0, mbist_fail_bits};
            ADDRESS_BEST_COST:  read_value = {8'd0, best_cost_q};
            ADDRESS_BEST_POS:   read_value = {22'd0, best_pos_q};
            ADDRESS_TILES:      read_value = {16'd0, tiles_q};
            default:            read_value = slot_value;
        endcase
    end

    reg [31:0] rdata_q;

    always @(posedge clk) begin
        if (rst)
            rdata_q <= 32'd0;
        else if (read)
            rdata_q <= read_value;
        else if (write)
            rdata_q <= 32'd0;
    end

    assign ack       = ack_q;
    assign ack_rdata = rdata_q;

    // Configuration to the engine
    assign cfg_map_op    = map_op_q;
    assign cfg_reduce_op = reduce_op_q;
    assign cfg_segment   = segment_q;
    assign cfg_kind      = kind_q;
    assign cfg_best      = best_q;
    assign cfg_shift     = shift_q;
    assign cfg_span      = span_q;
    assign cfg_clamp_lo  = clamp_q[15:0];
    assign cfg_clamp_hi  = clamp_q[31:16];
    assign cfg_up_column = up_column_q;
    assign cfg_up_count  = up_count_q;
    assign cfg_slots     = slots_q;

    assign coef_ring_write  = coef_write_q;
    assign coef_ring_index  = coef_index_q;
    assign coef_ring_data   = coef_data_q;
    assign coef_ring_commit = coef_commit_q;

endmodule

