// The sequencer takes tile columns into the window, makes the configured up
// steps and issues the slots of each window position (slot 0, slots 0 and 1,
// or slots 0 to 3, the steering decision and slot 4). We take the next column
// in the cycle that issues the last slot of a position, because that slot
// still reads the old window. Control for stages 1 to 7 runs beside the
// datapath and stops with it while dp_hold is high.
module sweetpea_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         dp_hold,
    input  wire         banks_idle,
    input  wire         col_valid,
    input  wire         col_first,
    input  wire         col_last,
    input  wire [1:0]   cfg_segment,
    input  wire [1:0]   cfg_kind,
    input  wire [4:0]   cfg_span,
    input  wire [9:0]   cfg_up_column,
    input  wire [2:0]   cfg_up_count,
    input  wire [159:0] cfg_slots,
    input  wire         decision,
    input  wire         decision_ready,
    output wire         col_take,
    output wire [2:0]   up_steps,
    output wire         up_step,
    output wire         slot_ready,
    output wire [79:0]  lane_select,
    output wire [19:0]  ref_select,
    output wire         coef_half,
    output wire [7:0]   row_mask,
    output wire         row_work,
    output wire         upper_work,
    output wire         first5,
    output wire         magnitude5,
    output wire         valid7,
    output wire         output7,
    output wire         gradient_a7,
    output wire         gradient_b7,
    output wire         last7,
    output wire [9:0]   position7,
    output wire         tile_done,
    output wire         busy
);

    localparam KIND_PAIR  = 2'd1;
    localparam KIND_STEER = 2'd2;

    reg [9:0] column_q;
    reg [2:0] up_count_q;
    reg [2:0] up_left_q;
    reg       pending_q;
    reg [2:0] slot_q;
    reg       waiting_q;
    reg [9:0] position_q;
    reg       last_q;
    reg       tile_done_q;

    wire advance = ~dp_hold;
    wire pair = (cfg_kind == KIND_PAIR);
    wire steer = (cfg_kind == KIND_STEER);

    // Issue
    wire stepping_up = (up_left_q != 3'd0);
    wire final_slot = steer ? slot_q[2] : pair ? slot_q[0] : 1'b1;

    assign slot_ready = pending_q & ~stepping_up & (~waiting_q | decision_ready);

    wire issue = advance & slot_ready;
    wire issue_done = issue & final_slot;

    // Column take, one-row tiles only on idle result banks
    wire first_allowed = ~col_first | (cfg_segment != 2'd0) | banks_idle;

    assign col_take = advance & col_valid & ~stepping_up & (~pending_q | issue_done) & first_allowed;
    assign up_step = advance & stepping_up;
    assign up_steps = col_first ? 3'd0 : up_count_q;

    wire [9:0] column_index = col_first ? 10'd0 : column_q;
    wire [9:0] span_less = {5'd0, cfg_span} - 10'd1;
    wire       window_full = (column_index >= span_less);

    // Slot fields, registered ahead of the issue so that the operand selects
    // start from flops. They are loaded in every cycle, so a register write
    // while the engine is idle is picked up.
    reg [2:0] slot_next;
    always @(*) begin
        if (rst | col_take | issue_done) begin
            slot_next = 3'd0;
        end else if (issue) begin
            slot_next = slot_q + 3'd1;
        end else begin
            slot_next = slot_q;
        end
    end

    reg [31:0] fields;
    always @(*) begin
        case (slot_next)
            3'd1:    fields = cfg_slots[63:32];
            3'd2:    fields = cfg_slots[95:64];
            3'd3:    fields = cfg_slots[127:96];
            3'd4:    fields = cfg_slots[159:128];
            default: fields = cfg_slots[31:0];
        endcase
    end

    wire [4:0] offset = fields[4:0];
    wire       stride = fields[5];
    wire [4:0] ref_offset = fields[12:8];
    wire [2:0] unused_fields = fields[15:13];

    // Operand and reference selects, all zero past column 19. Lane i never
    // reads a column below i, so those select bits are left out.
    wire [19:0] ref_select_next;

    reg [19:0] ref_select_q;
    reg        coef_half_q;
    reg        slot_magnitude_q;
    reg [7:0]  mask_q;
    reg [7:0]  alternative_mask_q;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane_select
            localparam [5:0] NEXT = i;
            localparam [5:0] SECOND = 2 * i;
            wire [5:0] column = {1'b0, offset} + (stride ? SECOND : NEXT);
            wire [19:i] select_next;
            reg [19:i] select_q;
            for (j = i; j < 20; j = j + 1) begin : g_column
                localparam [5:0] PLACE = j;
                assign select_next[j] = (column == PLACE);
            end
            always @(posedge clk) begin
                select_q <= select_next;
            end
            if (i == 0) begin : g_full
                assign lane_select[19:0] = select_q;
            end else begin : g_part
                assign lane_select[20 * i +: 20] = {select_q, {i{1'b0}}};
            end
        end
        for (j = 0; j < 20; j = j + 1) begin : g_ref_select
            localparam [4:0] PLACE = j;
            assign ref_select_next[j] = (ref_offset == PLACE);
        end
    endgenerate

    always @(posedge clk) begin
        ref_select_q <= ref_select_next;
        coef_half_q <= fields[6];
        slot_magnitude_q <= fields[7];
        mask_q <= fields[23:16];
        alternative_mask_q <= fields[31:24];
    end

    assign ref_select = ref_select_q;
    assign coef_half = coef_half_q;
    assign row_mask = (steer & slot_q[2] & ~decision) ? alternative_mask_q : mask_q;

    // Sequencer state
    always @(posedge clk) begin
        if (rst) begin
            column_q <= 10'd0;
            up_count_q <= 3'd0;
            up_left_q <= 3'd0;
            pending_q <= 1'b0;
            slot_q <= 3'd0;
            waiting_q <= 1'b0;
            position_q <= 10'd0;
            last_q <= 1'b0;
        end else begin
            if (col_take) begin
                column_q <= column_index + 10'd1;
                if (col_first) begin
                    up_count_q <= 3'd0;
                end
                if ((column_index == cfg_up_column) && (cfg_up_count != 3'd0)) begin
                    up_left_q <= cfg_up_count;
                end
                pending_q <= window_full;
                slot_q <= 3'd0;
                waiting_q <= 1'b0;
                position_q <= column_index - span_less;
                last_q <= col_last;
            end else if (issue_done) begin
                pending_q <= 1'b0;
                slot_q <= 3'd0;
                waiting_q <= 1'b0;
            end else if (issue) begin
                slot_q <= slot_q + 3'd1;
                waiting_q <= steer & (slot_q == 3'd3);
            end

            if (up_step) begin
                up_left_q <= up_left_q - 3'd1;
                if (up_count_q != 3'd7) begin
                    up_count_q <= up_count_q + 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tile_done_q <= 1'b0;
        end else begin
            tile_done_q <= col_take & col_last;
        end
    end

    // Slot tags
    wire tag_first = ~slot_q[0];
    wire tag_final = final_slot | (steer & (slot_q == 3'd1 | slot_q == 3'd3));
    wire tag_output = final_slot;
    wire tag_gradient_a = steer & (slot_q == 3'd1);
    wire tag_gradient_b = steer & (slot_q == 3'd3);

    // Stage control, stages 1 to 7
    reg [7:1] valid_q;
    reg [5:1] first_q;
    reg [6:1] final_q;
    reg [7:1] output_q;
    reg [7:1] gradient_a_q;
    reg [7:1] gradient_b_q;
    reg [5:1] magnitude_q;
    reg [7:1] last_tag_q;
    reg [9:0] position_tag_q [1:7];

    integer s;
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 7'd0;
            first_q <= 5'd0;
            final_q <= 6'd0;
            output_q <= 7'd0;
            gradient_a_q <= 7'd0;
            gradient_b_q <= 7'd0;
            magnitude_q <= 5'd0;
            last_tag_q <= 7'd0;
            for (s = 1; s <= 7; s = s + 1) begin
                position_tag_q[s] <= 10'd0;
            end
        end else if (advance) begin
            valid_q <= {valid_q[6] & final_q[6], valid_q[5:1], issue};
            first_q <= {first_q[4:1], tag_first};
            final_q <= {final_q[5:1], tag_final};
            output_q <= {output_q[6:1], tag_output};
            gradient_a_q <= {gradient_a_q[6:1], tag_gradient_a};
            gradient_b_q <= {gradient_b_q[6:1], tag_gradient_b};
            magnitude_q <= {magnitude_q[4:1], slot_magnitude_q};
            last_tag_q <= {last_tag_q[6:1], last_q};
            position_tag_q[1] <= position_q;
            for (s = 2; s <= 7; s = s + 1) begin
                position_tag_q[s] <= position_tag_q[s - 1];
            end
        end
    end

    assign row_work = issue | valid_q[1] | valid_q[2] | valid_q[3];
    assign upper_work = valid_q[4] | valid_q[5] | valid_q[6] | valid_q[7];
    assign first5 = first_q[5];
    assign magnitude5 = magnitude_q[5];
    assign valid7 = valid_q[7];
    assign output7 = output_q[7];
    assign gradient_a7 = gradient_a_q[7];
    assign gradient_b7 = gradient_b_q[7];
    assign last7 = last_tag_q[7];
    assign position7 = position_tag_q[7];
    assign tile_done = tile_done_q;
    assign busy = pending_q | stepping_up | (valid_q != 7'd0);

endmodule
