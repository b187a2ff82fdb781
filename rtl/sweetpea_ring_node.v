// Ring node: forwards every ring byte with one cycle of latency, decodes the
// packets addressed to this node and carries their register accesses to the
// core over a four-phase request/acknowledge crossing. The forwarding registers
// have no reset, so traffic for other nodes passes through a ring reset. A
// flag raised by the core reset turns any access that overlaps it into ERROR.
module sweetpea_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [7:0]  ring_node_id,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,

    output wire        req,
    output wire        req_write,
    output wire [7:0]  req_address,
    output wire [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    output wire        core_reset_flag
);

    localparam [7:0] COMMAND_WRITE = 8'h01;
    localparam [7:0] COMMAND_READ  = 8'h02;
    localparam [7:0] COMMAND_POLL  = 8'h03;

    localparam [7:0] STATUS_IDLE  = 8'h00;
    localparam [7:0] STATUS_BUSY  = 8'h01;
    localparam [7:0] STATUS_OK    = 8'h02;
    localparam [7:0] STATUS_ERROR = 8'h03;

    localparam [1:0] CROSS_IDLE  = 2'd0;
    localparam [1:0] CROSS_START = 2'd1;
    localparam [1:0] CROSS_REQ   = 2'd2;
    localparam [1:0] CROSS_DROP  = 2'd3;

    // Ring reset
    wire ring_rst;

    sweetpea_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (test_mode),
        .reset_out  (ring_rst)
    );

    // Node address
    reg [7:0] node_id_q;

    always @(posedge ring_clk) begin
        node_id_q <= ring_node_id;
    end

    // Core-reset flag
    // The first flop is set asynchronously, so a core reset pulse shorter than
    // a ring cycle is still seen. The flag is the third flop.
    reg core_reset_meta_q;
    reg core_reset_sync_q;
    reg core_reset_flag_q;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n)
            core_reset_meta_q <= 1'b1;
        else
            core_reset_meta_q <= 1'b0;
    end

    always @(posedge ring_clk) begin
        core_reset_sync_q <= core_reset_meta_q;
        core_reset_flag_q <= core_reset_sync_q;
    end

    // Acknowledge from the core
    wire ack_sync;

    sweetpea_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    // Packet position
    reg [7:0]  out_data_q;
    reg        out_valid_q;
    reg [2:0]  position_q;
    reg        addressed_q;
    reg [7:0]  command_q;
    reg [7:0]  address_q;
    reg [23:0] wdata_low_q;
    reg        poll_q;
    reg [39:0] answer_q;

    wire packet_start = ring_in_valid & ~out_valid_q;
    wire decode       = ring_in_valid & addressed_q & ~ring_rst;
    wire at_command   = decode & (position_q == 3'd1);
    wire at_address   = decode & (position_q == 3'd2);
    wire at_data_last = decode & (position_q == 3'd6);
    wire at_answer    = decode & poll_q & (position_q >= 3'd2) & (position_q <= 3'd6);

    // Access status
    reg [7:0]  status_q;
    reg [31:0] read_data_q;
    reg [1:0]  cross_q;
    reg        req_q;
    reg        req_write_q;
    reg [7:0]  req_address_q;
    reg [31:0] req_wdata_q;
    reg [31:0] captured_q;
    reg        error_q;
    reg [1:0]  check_q;

    wire busy         = (status_q == STATUS_BUSY);
    wire start_read   = at_address & (command_q == COMMAND_READ) & ~busy;
    wire start_write  = at_data_last & (command_q == COMMAND_WRITE) & ~busy;
    wire start_access = start_read | start_write;

    // Forwarding
    always @(posedge ring_clk) begin
        out_valid_q <= ring_in_valid;
        if (at_answer)
            out_data_q <= answer_q[7:0];
        else
            out_data_q <= ring_in_data;
    end

    assign ring_out_data  = out_data_q;
    assign ring_out_valid = out_valid_q;

    // Decoder
    // A packet is decoded only from a byte that follows an idle cycle, so
    // after a ring reset the node never starts in the middle of a packet.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            position_q  <= 3'd0;
            addressed_q <= 1'b0;
            poll_q      <= 1'b0;
        end else if (!ring_in_valid) begin
            position_q  <= 3'd0;
            addressed_q <= 1'b0;
            poll_q      <= 1'b0;
        end else if (packet_start) begin
            position_q  <= 3'd1;
            addressed_q <= (ring_in_data == node_id_q);
            poll_q      <= 1'b0;
        end else begin
            if (position_q != 3'd7)
                position_q <= position_q + 3'd1;
            if (at_command)
                poll_q <= (ring_in_data == COMMAND_POLL);
        end
    end

    always @(posedge ring_clk) begin
        if (at_command)
            command_q <= ring_in_data;

        if (at_address)
            address_q <= ring_in_data;

        if (decode && position_q == 3'd3)
            wdata_low_q[7:0] <= ring_in_data;
        if (decode && position_q == 3'd4)
            wdata_low_q[15:8] <= ring_in_data;
        if (decode && position_q == 3'd5)
            wdata_low_q[23:16] <= ring_in_data;
    end

    // Answer of a poll, taken when its command byte passes
    always @(posedge ring_clk) begin
        if (at_command)
            answer_q <= {read_data_q, status_q};
        else if (at_answer)
            answer_q <= {8'd0, answer_q[39:8]};
    end

    // Request fields
    // They change only when an access starts, which is never while the core
    // can still sample them.
    always @(posedge ring_clk) begin
        if (start_read) begin
            req_write_q   <= 1'b0;
            req_address_q <= ring_in_data;
            req_wdata_q   <= 32'd0;
        end else if (start_write) begin
            req_write_q   <= 1'b1;
            req_address_q <= address_q;
            req_wdata_q   <= {ring_in_data, wdata_low_q};
        end
    end

    // Crossing and status
    // After the read data are captured the flag is watched for three more
    // cycles, because a core reset just before the capture reaches the flag
    // only two edges later.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            status_q    <= STATUS_IDLE;
            read_data_q <= 32'd0;
            cross_q     <= CROSS_IDLE;
            req_q       <= 1'b0;
            error_q     <= 1'b0;
            check_q     <= 2'd0;
        end else begin
            case (cross_q)
                CROSS_IDLE: begin
                    if (start_access) begin
                        read_data_q <= 32'd0;
                        if (core_reset_flag_q) begin
                            status_q <= STATUS_ERROR;
                        end else begin
                            status_q <= STATUS_BUSY;
                            cross_q  <= CROSS_START;
                            error_q  <= 1'b0;
                        end
                    end
                end

                CROSS_START: begin
                    if (core_reset_flag_q) begin
                        error_q <= 1'b1;
                        check_q <= 2'd0;
                        cross_q <= CROSS_DROP;
                    end else if (!ack_sync) begin
                        req_q   <= 1'b1;
                        cross_q <= CROSS_REQ;
                    end
                end

                CROSS_REQ: begin
                    check_q <= 2'd0;
                    if (core_reset_flag_q) begin
                        error_q <= 1'b1;
                        req_q   <= 1'b0;
                        cross_q <= CROSS_DROP;
                    end else if (ack_sync) begin
                        req_q   <= 1'b0;
                        cross_q <= CROSS_DROP;
                    end
                end

                default: begin
                    if (check_q != 2'd2)
                        check_q <= check_q + 2'd1;
                    if (core_reset_flag_q)
                        error_q <= 1'b1;
                    if (check_q == 2'd2 && !ack_sync) begin
                        cross_q <= CROSS_IDLE;
                        if (error_q || core_reset_flag_q) begin
                            status_q <= STATUS_ERROR;
                        end else begin
                            status_q <= STATUS_OK;
                            if (!req_write_q)
                                read_data_q <= captured_q;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (cross_q == CROSS_REQ && ack_sync)
            captured_q <= ack_rdata;
    end

    assign core_reset_flag = core_reset_flag_q;

    assign req         = req_q;
    assign req_write   = req_write_q;
    assign req_address = req_address_q;
    assign req_wdata   = req_wdata_q;

endmodule
