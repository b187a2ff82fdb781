// Line banks and column reader.
// Eight single-port banks hold one tile row each, four columns to a word. The
// reader fetches whole words ahead into the wrappers' read registers and one
// holding word, and presents one column a cycle with the row mapping of the
// current up-step count. A write always takes the port, and the read waits.
module sweetpea_line_banks (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         mbist_active,

    input  wire         bank_write,
    input  wire [7:0]   bank_write_address,
    input  wire [511:0] bank_write_data,
    input  wire [8:0]   written_words,
    input  wire         write_pending,
    output wire         word_free,
    output wire         tile_free,

    output wire         col_valid,
    output wire [95:0]  col_data,
    output wire         col_first,
    output wire         col_last,
    output wire         col_new_coef,
    input  wire         col_take,
    input  wire [2:0]   up_steps,
    output wire         bank_busy,

    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire [7:0]   bist_fail
);

    wire         bank_clk;
    reg  [8:0]   read_words;
    reg          read_in_flight;
    reg          read_valid;
    reg          hold_valid;
    reg  [1:0]   head_slot;
    reg  [511:0] hold_word;
    wire [511:0] read_data;

    wire words_waiting = read_words != written_words;

    sweetpea_clock_gate u_gate_banks (
        .clk         (clk),
        .enable      (write_pending | words_waiting | read_in_flight | read_valid | hold_valid | rst | mbist_active),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // Head word
    wire [511:0] head_word = hold_valid ? hold_word : read_data;
    wire [127:0] head_column;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_slot_select
            assign head_column[16*r +: 16] = head_word[64*r + 16*head_slot +: 16];
        end
    endgenerate

    assign col_valid = hold_valid | read_valid;
    assign col_last = col_valid & head_column[15];
    assign col_first = col_valid & head_column[14];
    assign col_new_coef = col_valid & head_column[13];

    // Up-step row mapping
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row_map
            wire [3:0] source = r + up_steps;
            wire [2:0] row = source[3] ? 3'd7 : source[2:0];
            assign col_data[12*r +: 12] = head_column[16*row +: 12];
        end
    endgenerate

    // Consumption
    // The rest of a tile's last word is skipped.
    wire word_done = col_take & ((head_slot == 2'd3) | col_last);

    assign word_free = word_done;
    assign tile_free = col_take & col_last;

    // Read issue
    // Fetched words can only sit in the read register or the holding word. A
    // read goes out while fewer than two words are held or in flight after
    // this cycle's take, and it yields the port to a write.
    wire [1:0] words_held = {1'b0, hold_valid} + {1'b0, read_valid} + {1'b0, read_in_flight};
    wire       read_room = (words_held - {1'b0, word_done}) < 2'd2;
    wire       read_issue = words_waiting & read_room & ~bank_write & ~mbist_active;

    // Word movement
    // A landing word would overwrite an unconsumed read register. That word
    // moves to the holding word first.
    wire hold_after = hold_valid & ~word_done;
    wire read_after = read_valid & ~(word_done & ~hold_valid);
    wire move = read_in_flight & read_after;

    always @(posedge bank_clk) begin
        if (rst) begin
            read_words <= 9'd0;
            read_in_flight <= 1'b0;
            read_valid <= 1'b0;
            hold_valid <= 1'b0;
            head_slot <= 2'd0;
        end else begin
            if (read_issue)
                read_words <= read_words + 9'd1;

            read_in_flight <= read_issue;
            read_valid <= read_in_flight | read_after;
            hold_valid <= hold_after | move;

            if (word_done)
                head_slot <= 2'd0;
            else if (col_take)
                head_slot <= head_slot + 2'd1;
        end
    end

    always @(posedge bank_clk) begin
        if (move)
            hold_word <= read_data;
    end

    // Banks
    wire       bank_ce = bank_write | read_issue;
    wire [7:0] bank_address = bank_write ? bank_write_address : read_words[7:0];

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_bank
            sweetpea_sram u_bank (
                .clk         (bank_clk),
                .rst         (rst),
                .ce          (bank_ce),
                .we          (bank_write),
                .addr        (bank_address),
                .wdata       (bank_write_data[64*r +: 64]),
                .rdata       (read_data[64*r +: 64]),
                .bist_active (bist_active),
                .bist_ce     (bist_ce),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_check  (bist_check),
                .bist_expect (bist_expect),
                .bist_fail   (bist_fail[r])
            );
        end
    endgenerate

    assign bank_busy = words_waiting | read_in_flight | read_valid | hold_valid;

endmodule
