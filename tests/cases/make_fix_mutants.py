#!/usr/bin/env python3
"""Hand mutants of release 1.6's RTL repair, each a copy of the patched sources with one fault."""

from mutant_copy import run

# Each edit is (file, pattern, replacement): the pattern is a regular
# expression and must match exactly once.
COEF_WAIT = r"wire coef_wait = coef_shadow_full & \(~coef_commit_armed \| \(tile_count != 3'd0\)\);"
EDITS = {
    # tile_ready cut by the raw reset alone, the port flop left out
    "tile_ready_raw": [("sweetpea.v", r"assign tile_ready   = tile_ready_q & ~tile_shut_q & rst_n;",
                        "assign tile_ready   = tile_ready_q & rst_n;")],
    # rst_n sets the result port flop instead of clearing it
    "result_open_set": [("sweetpea.v", r"result_open_q <= 1'b0;", "result_open_q <= 1'b1;")],
    # a beat cancels the commit while a tile taken before it still has columns
    "cancel_in_tile": [("sweetpea_tile_in.v", COEF_WAIT, "wire coef_wait = coef_shadow_full & ~coef_commit_armed;")],
    # a beat waits on a full copy however it was filled
    "wait_forever": [("sweetpea_tile_in.v", COEF_WAIT, "wire coef_wait = coef_shadow_full;")],
    # the wait leaves one tile out of the count
    "wait_skips_one": [("sweetpea_tile_in.v", COEF_WAIT,
                        "wire coef_wait = coef_shadow_full & (~coef_commit_armed | (tile_count > 3'd1));")],
    # the cancelling beat leaves the full flag set
    "beat_keeps_full": [("sweetpea_coef.v",
                         r"else if \(swap \|\| coef_beat_valid\)\n                coef_shadow_full <= 1'b0;",
                         "else if (swap)\n                coef_shadow_full <= 1'b0;")],
    # the first column's bank check reads the last tile's segment height
    "first_held_segment": [("sweetpea_sequencer.v",
                            r"wire first_allowed = ~col_first \| \(tile_segment != 2'd0\) \| banks_idle;",
                            "wire first_allowed = ~col_first | (tile_segment_q != 2'd0) | banks_idle;")],
    # slots enter stage 1 with the live segment height
    "tag_chain_live": [("sweetpea_sequencer.v", r"segment_tag_q\[1\] <= tile_segment_q;",
                        "segment_tag_q[1] <= cfg_segment;")],
    # the result count and bypass of stage 7 from the live segment height
    "count_live": [("sweetpea_engine.v", r"\.segment7         \(segment7\),",
                    ".segment7         (cfg_segment),")],
    # the kind read live
    "kind_live": [("sweetpea_sequencer.v",
                   r"wire pair = \(tile_kind_q == KIND_PAIR\);\n    wire steer = \(tile_kind_q == KIND_STEER\);",
                   "wire pair = (cfg_kind == KIND_PAIR);\n    wire steer = (cfg_kind == KIND_STEER);")],
    # the span read live
    "span_live": [("sweetpea_sequencer.v", r"wire \[4:0\] tile_span = col_first \? cfg_span : tile_span_q;",
                   "wire [4:0] tile_span = cfg_span;")],
    # the up-step count read live
    "up_count_live": [("sweetpea_sequencer.v",
                       r"wire \[2:0\] tile_up_count = col_first \? cfg_up_count : tile_up_count_q;",
                       "wire [2:0] tile_up_count = cfg_up_count;")],
    # the up-step column read live
    "up_column_live": [("sweetpea_sequencer.v",
                        r"wire \[9:0\] tile_up_column = col_first \? cfg_up_column : tile_up_column_q;",
                        "wire [9:0] tile_up_column = cfg_up_column;")],
    # STATUS.busy without the input's tile count
    "busy_no_tiles": [("sweetpea_tile_in.v",
                       r"assign input_busy = head_valid \| \(used_words != 9'd0\) \| \(tile_count != 3'd0\);",
                       "assign input_busy = head_valid | (used_words != 9'd0);")],
}
run("make_fix_mutants", EDITS, "build/fast/src", "fast-src")
