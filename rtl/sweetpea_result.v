// Result path: packing, ping-pong result banks, drain and output skid.
// Results of 2-, 4- and 8-row segments are packed four to a word into one
// bank while the other drains to the output skid two words a beat. One-row
// steps give a whole beat and go straight to the skid. A best-candidate
// record follows the tile's last beat. A beat takes one of three skid credits
// before its first read, which keeps the skid from overflowing without
// looking at result_ready.
module sweetpea_result (
    input  wire         clk,
    input  wire         rst,
    input  wire         clk_free,
    input  wire         scan_en,
    input  wire         mbist_active,

    input  wire         res_valid,
    input  wire [127:0] res_data,
    input  wire [3:0]   res_count,
    input  wire         res_tile_last,
    input  wire         res_bypass,
    input  wire         res_record_valid,
    input  wire [23:0]  res_record_cost,
    input  wire [9:0]   res_record_pos,
    output wire         dp_hold,
    output wire         banks_idle,

    output wire [127:0] result_data,
    output reg          result_valid_q,
    output wire         result_last,
    input  wire         result_ready,

    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire [1:0]   bist_fail,

    output wire         result_busy,
    output reg          record_valid,
    output reg  [23:0]  record_cost,
    output reg  [9:0]   record_pos
);

    localparam [1:0] SKID_DEPTH = 2'd3;

    wire         result_clk;
    wire [127:0] read_data;

    // Fill state
    reg          fill_bank;
    reg  [7:0]   fill_word;
    reg  [1:0]   fill_position;
    reg  [47:0]  fill_pack;
    reg          bypass_mode;

    // Bank state
    reg  [1:0]   bank_full;
    reg  [8:0]   bank_words_0;
    reg  [8:0]   bank_words_1;
    reg  [1:0]   bank_tile_last;
    reg  [1:0]   bank_record;
    reg  [33:0]  bank_record_0;
    reg  [33:0]  bank_record_1;

    // Drain state
    reg          drain_bank;
    reg  [6:0]   drain_pair;
    reg          drain_high;
    reg  [2:0]   stage_valid;
    reg  [2:0]   stage_bank;
    reg  [1:0]   beat_single;
    reg  [1:0]   beat_last;
    reg  [63:0]  low_word;
    reg          record_wait;

    // Skid control
    reg  [1:0]   skid_count;
    reg  [1:0]   beat_credits;
    reg  [127:0] skid_entry_0;
    reg  [127:0] skid_entry_1;
    reg  [127:0] skid_entry_2;
    reg  [2:0]   skid_last;

    wire pipeline_empty = ~drain_high & (stage_valid == 3'd0);
    wire fill_empty = (fill_word == 8'd0) & (fill_position == 2'd0);

    assign banks_idle = (bank_full == 2'd0) & fill_empty & pipeline_empty & ~record_wait;
    assign result_busy = ~banks_idle | (beat_credits != 2'd0);

    sweetpea_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (res_valid | ~banks_idle | (skid_count != 2'd0) | rst | mbist_active),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Stall
    // A direct beat needs a skid credit, and a pending record of the previous
    // tile goes first. Both matter only while a direct beat can arrive, which
    // is not the case while a bank holds results.
    wire direct_possible = bypass_mode | (fill_empty & (bank_full == 2'd0));
    wire skid_hold = (beat_credits == SKID_DEPTH) | record_wait;

    // The sequencer checks banks_idle when a one-row tile takes its first
    // column, while results of the tile before may still be in the pipeline.
    // A direct beat that finds the banks busy therefore waits for them, to
    // keep the result order. The term uses only the stage-8 register.
    wire direct_early = res_valid & res_bypass & ~banks_idle;

    assign dp_hold = bank_full[fill_bank] | (direct_possible & skid_hold) | direct_early;

    wire take = res_valid & ~dp_hold;
    wire take_bank = take & ~res_bypass;
    wire take_direct = take & res_bypass;

    // Word assembly
    // Slot s takes result s - fill_position of this step, which keeps the
    // results in order. Unused slots of a tile's last word are zero.
    wire [63:0] fill_data;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_fill_slot
            localparam [1:0] SLOT = s;
            wire [1:0] index = SLOT - fill_position;
            wire [15:0] step_result = res_data[16*index +: 16];
            wire       in_step = {2'd0, index} < res_count;
            if (s < 3) begin : g_packed
                wire from_pack = fill_position > SLOT;
                assign fill_data[16*s +: 16] = from_pack ? fill_pack[16*s +: 16] :
                                               in_step ? step_result : 16'd0;
            end else begin : g_top
                assign fill_data[16*s +: 16] = in_step ? step_result : 16'd0;
            end
        end
    endgenerate

    wire [2:0] fill_next = {1'b0, fill_position} + res_count[2:0];
    wire       word_complete = fill_next[2] | res_tile_last;
    wire       fill_write = take_bank & word_complete;
    wire       bank_close = fill_write & ((fill_word == 8'hFF) | res_tile_last);

    always @(posedge result_clk) begin
        if (rst) begin
            fill_bank <= 1'b0;
            fill_word <= 8'd0;
            fill_position <= 2'd0;
            bypass_mode <= 1'b0;
        end else begin
            if (take)
                bypass_mode <= res_bypass;

            if (take_bank) begin
                fill_position <= word_complete ? 2'd0 : fill_next[1:0];
                if (bank_close) begin
                    fill_bank <= ~fill_bank;
                    fill_word <= 8'd0;
                end else if (word_complete) begin
                    fill_word <= fill_word + 8'd1;
                end
            end
        end
    end

    always @(posedge result_clk) begin
        if (take_bank && !word_complete)
            fill_pack <= fill_data[47:0];
    end

    // Drain sequence
    // A beat reads its low word in one cycle and its high word in the next.
    // The low word is kept at stage 2 and the beat enters the skid at
    // stage 3, when the high word is in the read register.
    wire [8:0] drain_words = drain_bank ? bank_words_1 : bank_words_0;
    wire       beat_start = bank_full[drain_bank] & ~drain_high & ~record_wait & (beat_credits != SKID_DEPTH);
    wire [8:0] high_word = {1'b0, drain_pair, 1'b1};
    wire       high_read = drain_high & (high_word < drain_words);
    wire       beat_final = (high_word + 9'd1) >= drain_words;
    wire       drain_done = drain_high & beat_final;
    wire       record_push = record_wait & (stage_valid == 3'd0) & ~drain_high & (beat_credits != SKID_DEPTH);

    always @(posedge result_clk) begin
        if (rst) begin
            bank_full <= 2'd0;
            bank_tile_last <= 2'd0;
            bank_record <= 2'd0;
            drain_bank <= 1'b0;
            drain_pair <= 7'd0;
            drain_high <= 1'b0;
            stage_valid <= 3'd0;
            record_wait <= 1'b0;
        end else begin
            if (bank_close) begin
                bank_full[fill_bank] <= 1'b1;
                bank_tile_last[fill_bank] <= res_tile_last;
                bank_record[fill_bank] <= res_tile_last & res_record_valid;
            end

            drain_high <= beat_start;
            if (drain_high) begin
                if (beat_final) begin
                    bank_full[drain_bank] <= 1'b0;
                    drain_bank <= ~drain_bank;
                    drain_pair <= 7'd0;
                end else begin
                    drain_pair <= drain_pair + 7'd1;
                end
            end

            stage_valid <= {stage_valid[1:0], beat_start};

            if (drain_done && bank_record[drain_bank])
                record_wait <= 1'b1;
            else if (take_direct && res_tile_last && res_record_valid)
                record_wait <= 1'b1;
            else if (record_push)
                record_wait <= 1'b0;
        end
    end

    // Beat flags are known in the beat's second cycle, at stage 1.
    always @(posedge result_clk) begin
        stage_bank <= {stage_bank[1:0], drain_bank};
        beat_single <= {beat_single[0], ~high_read};
        beat_last <= {beat_last[0], beat_final & bank_tile_last[drain_bank] & ~bank_record[drain_bank]};

        if (stage_valid[1])
            low_word <= stage_bank[1] ? read_data[127:64] : read_data[63:0];
    end

    // Record registers
    always @(posedge result_clk) begin
        if (bank_close && res_record_valid) begin
            if (fill_bank)
                bank_record_1 <= {res_record_pos, res_record_cost};
            else
                bank_record_0 <= {res_record_pos, res_record_cost};
        end

        if (drain_done && bank_record[drain_bank])
            {record_pos, record_cost} <= drain_bank ? bank_record_1 : bank_record_0;
        else if (take_direct && res_tile_last && res_record_valid)
            {record_pos, record_cost} <= {res_record_pos, res_record_cost};
    end

    always @(posedge clk_free) begin
        if (rst)
            record_valid <= 1'b0;
        else
            record_valid <= record_push;
    end

    // Bank words
    wire [8:0] words_written = {1'b0, fill_word} + 9'd1;

    always @(posedge result_clk) begin
        if (bank_close) begin
            if (fill_bank)
                bank_words_1 <= words_written;
            else
                bank_words_0 <= words_written;
        end
    end

    // Result banks
    wire [7:0] drain_address = {drain_pair, drain_high};
    wire       drain_read = beat_start | high_read;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire fill_here = fill_write & (fill_bank == b);
            wire drain_here = drain_read & (drain_bank == b);
            sweetpea_sram u_bank (
                .clk         (result_clk),
                .rst         (rst),
                .ce          (fill_here | drain_here),
                .we          (fill_here),
                .addr        (fill_here ? fill_word : drain_address),
                .wdata       (fill_data),
                .rdata       (read_data[64*b +: 64]),
                .bist_active (bist_active),
                .bist_ce     (bist_ce),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_check  (bist_check),
                .bist_expect (bist_expect),
                .bist_fail   (bist_fail[b])
            );
        end
    endgenerate

    // Skid input
    wire [63:0]  high_data = stage_bank[2] ? read_data[127:64] : read_data[63:0];
    wire [128:0] drain_beat = {beat_last[1], beat_single[1] ? 64'd0 : high_data, low_word};
    wire [128:0] record_beat = {1'b1, 1'b1, 85'd0, record_pos, 8'd0, record_cost};
    wire [128:0] direct_beat = {res_tile_last & ~res_record_valid, res_data};

    wire         push = stage_valid[2] | record_push | take_direct;
    wire [128:0] push_beat = stage_valid[2] ? drain_beat : record_push ? record_beat : direct_beat;
    wire         pop = result_valid_q & result_ready & ~rst;
    wire         credit_take = beat_start | record_push | take_direct;

    // Skid control
    wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk_free) begin
        if (rst) begin
            skid_count <= 2'd0;
            beat_credits <= 2'd0;
            result_valid_q <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            beat_credits <= beat_credits + {1'b0, credit_take} - {1'b0, pop};
            result_valid_q <= skid_count_next != 2'd0;
        end
    end

    // Skid entries
    // Entry 0 drives the port, and a push lands in the first free entry
    // after this cycle's pop. The last flags are reset so that result_last is
    // known from reset on.
    wire [1:0] push_slot = skid_count - {1'b0, pop};

    always @(posedge result_clk) begin
        if (push && push_slot == 2'd0)
            skid_entry_0 <= push_beat[127:0];
        else if (pop)
            skid_entry_0 <= skid_entry_1;

        if (push && push_slot == 2'd1)
            skid_entry_1 <= push_beat[127:0];
        else if (pop)
            skid_entry_1 <= skid_entry_2;

        if (push && push_slot == 2'd2)
            skid_entry_2 <= push_beat[127:0];
    end

    always @(posedge result_clk) begin
        if (rst) begin
            skid_last <= 3'd0;
        end else begin
            if (push && push_slot == 2'd0)
                skid_last[0] <= push_beat[128];
            else if (pop)
                skid_last[0] <= skid_last[1];

            if (push && push_slot == 2'd1)
                skid_last[1] <= push_beat[128];
            else if (pop)
                skid_last[1] <= skid_last[2];

            if (push && push_slot == 2'd2)
                skid_last[2] <= push_beat[128];
        end
    end

    assign result_data = skid_entry_0;
    assign result_last = skid_last[0];

endmodule
