// Tile stream input and line-bank writer.
// Beats enter a two-entry skid buffer behind the registered tile_ready_q, which
// leaves room for the beat offered in the cycle the skid fills. Coefficient
// beats go from the head to the shadow copy, and columns are packed four to a
// word per bank and written when the word is complete or at the tile's last
// column. We count allocated words, the one being packed included, and
// buffered tiles until the column reader frees them, and a column waits while
// no word or tile is free.
module sweetpea_tile_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         clk_free,
    input  wire         scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] tile_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         tile_valid,
    input  wire         tile_last,
    input  wire         tile_coef,
    output reg          tile_ready_q,

    output wire         coef_beat_valid,
    output wire [63:0]  coef_beat_data,
    input  wire         coef_shadow_full,

    output wire         bank_write,
    output wire [7:0]   bank_write_address,
    output wire [511:0] bank_write_data,
    output wire [8:0]   written_words,
    output wire         write_pending,
    input  wire         word_free,
    input  wire         tile_free,
    output wire         input_busy
);

    // Input skid
    reg  [1:0]   skid_count;
    reg  [95:0]  head_data;
    reg          head_last;
    reg          head_coef;
    reg  [95:0]  spare_data;
    reg          spare_last;
    reg          spare_coef;

    wire         push = tile_valid & tile_ready_q & ~rst;
    wire         pop;
    wire         head_valid = skid_count != 2'd0;
    wire [1:0]   skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
    wire [95:0]  tile_samples;

    // The top four bits of every slot are zero on the stream and are not kept.
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_sample
            assign tile_samples[12*r +: 12] = tile_data[16*r +: 12];
        end
    endgenerate

    always @(posedge clk_free) begin
        if (rst) begin
            skid_count <= 2'd0;
            tile_ready_q <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            tile_ready_q <= ~skid_count_next[1];
        end
    end

    // A push needs tile_ready_q, which is low while the skid holds two beats.
    // The spare therefore loads only behind a waiting head.
    always @(posedge clk_free) begin
        if (pop && skid_count == 2'd2) begin
            head_data <= spare_data;
            head_last <= spare_last;
            head_coef <= spare_coef;
        end else if (push && (skid_count == 2'd0 || pop)) begin
            head_data <= tile_samples;
            head_last <= tile_last;
            head_coef <= tile_coef;
        end

        if (push && skid_count == 2'd1 && !pop) begin
            spare_data <= tile_samples;
            spare_last <= tile_last;
            spare_coef <= tile_coef;
        end
    end

    // Writer state
    wire         writer_clk;
    reg  [1:0]   pack_position;
    reg  [383:0] pack_data;
    reg  [8:0]   word_count;
    reg  [8:0]   used_words;
    reg  [2:0]   tile_count;
    reg          tile_start;
    reg          coef_seen;

    sweetpea_clock_gate u_gate_writer (
        .clk         (clk),
        .enable      (head_valid | (used_words != 9'd0) | (tile_count != 3'd0) | rst),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    // Head decode
    wire word_room = (pack_position != 2'd0) | ~used_words[8];
    wire tile_room = ~tile_start | ~tile_count[2];
    wire column_take = head_valid & ~head_coef & word_room & tile_room;

    assign coef_beat_valid = head_valid & head_coef & ~coef_shadow_full;
    assign pop = column_take | coef_beat_valid;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_coef_byte
            assign coef_beat_data[8*r +: 8] = head_data[12*r +: 8];
        end
    endgenerate

    // Word assembly
    // Bank 0 carries the column flags in the spare top bits of its slot.
    wire [127:0] column_slots;
    assign column_slots[15:0] = {head_last, tile_start, tile_start & coef_seen, 1'b0, head_data[11:0]};

    generate
        for (r = 1; r < 8; r = r + 1) begin : g_column_slot
            assign column_slots[16*r +: 16] = {4'd0, head_data[12*r +: 12]};
        end
    endgenerate

    genvar s;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_bank_word
            for (s = 0; s < 4; s = s + 1) begin : g_slot
                if (s < 3) begin : g_packed
                    assign bank_write_data[64*r + 16*s +: 16] =
                        (pack_position > s) ? pack_data[48*r + 16*s +: 16] :
                        (pack_position == s) ? column_slots[16*r +: 16] : 16'd0;
                end else begin : g_top
                    assign bank_write_data[64*r + 48 +: 16] =
                        (pack_position == 2'd3) ? column_slots[16*r +: 16] : 16'd0;
                end
            end
        end
    endgenerate

    assign bank_write = column_take & ((pack_position == 2'd3) | head_last);
    assign bank_write_address = word_count[7:0];
    assign written_words = word_count;
    assign write_pending = head_valid & ~head_coef;
    assign input_busy = head_valid | (used_words != 9'd0);

    // Packing
    integer b;
    always @(posedge writer_clk) begin
        if (column_take && !bank_write) begin
            for (b = 0; b < 8; b = b + 1)
                pack_data[48*b +: 48] <= bank_write_data[64*b +: 48];
        end
    end

    // Occupancy
    wire allocate = column_take & (pack_position == 2'd0);
    wire tile_enter = column_take & tile_start;

    always @(posedge writer_clk) begin
        if (rst) begin
            pack_position <= 2'd0;
            word_count <= 9'd0;
            used_words <= 9'd0;
            tile_count <= 3'd0;
            tile_start <= 1'b1;
            coef_seen <= 1'b0;
        end else begin
            if (column_take) begin
                pack_position <= bank_write ? 2'd0 : pack_position + 2'd1;
                tile_start <= head_last;
                coef_seen <= 1'b0;
            end else if (coef_beat_valid) begin
                coef_seen <= 1'b1;
            end

            if (bank_write)
                word_count <= word_count + 9'd1;

            used_words <= used_words + {8'd0, allocate} - {8'd0, word_free};
            tile_count <= tile_count + {2'd0, tile_enter} - {2'd0, tile_free};
        end
    end

endmodule
