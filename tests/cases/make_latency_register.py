#!/usr/bin/env python3
"""Copies for the latency checks to refuse: the RTL with one more register on the steer or the best-candidate
path, the RTL with slot 4 steered by an earlier position's decision, or the testbench with weakened stimulus."""

import argparse
import glob
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("path", choices=["steer", "best", "stale", "stimulus"])
parser.add_argument("out", help="folder for the copy, emptied first")
args = parser.parse_args()

# Each edit is (file, pattern, replacement, count): the pattern is a regular
# expression and must match exactly count times.
STEER = [
    # post: a register on the combined values ahead of round and clamp
    ("sweetpea_post.v", r"(    wire bounds_crossed = .*;\n)",
     r"\1\n    reg [215:0] combined_late;\n    always @(posedge clk) begin\n"
     r"        combined_late <= combined;\n    end\n", 1),
    ("sweetpea_post.v", r"= combined\[27 \* k \+: 27\];", "= combined_late[27 * k +: 27];", 1),

    # sequencer: stage tags one stage longer, the pair drop still at stage 6
    ("sweetpea_sequencer.v", r"reg \[7:1\] (valid_q|output_q|gradient_a_q|gradient_b_q|last_tag_q);",
     r"reg [8:1] \1;", 5),
    ("sweetpea_sequencer.v", r"position_tag_q \[1:7\];", "position_tag_q [1:8];", 1),
    ("sweetpea_sequencer.v", r"(valid_q|output_q|gradient_a_q|gradient_b_q|last_tag_q) <= 7'd0;", r"\1 <= 8'd0;", 5),
    ("sweetpea_sequencer.v", r"s <= 7; s = s \+ 1", "s <= 8; s = s + 1", 2),
    ("sweetpea_sequencer.v", r"valid_q <= \{valid_q\[6\] & final_q\[6\],",
     "valid_q <= {valid_q[7], valid_q[6] & final_q[6],", 1),
    ("sweetpea_sequencer.v", r"(output_q|gradient_a_q|gradient_b_q|last_tag_q) <= \{\1\[6:1\],", r"\1 <= {\1[7:1],", 4),
    ("sweetpea_sequencer.v", r"= (valid_q|output_q|gradient_a_q|gradient_b_q|last_tag_q|position_tag_q)\[7\];",
     r"= \1[8];", 6),
    ("sweetpea_sequencer.v", r"valid_q\[6\] \| valid_q\[7\];", "valid_q[6] | valid_q[7] | valid_q[8];", 1),
    ("sweetpea_sequencer.v", r"\(valid_q != 7'd0\)", "(valid_q != 8'd0)", 1),
]

BEST = [
    # post: the compare and select one cycle after the result register
    ("sweetpea_post.v",
     r"    wire best_take = advance & valid7 & output7 & best_enable;\n"
     r"    wire better = \(position7 == 10'd0\) \| \(\$signed\(cost_q\) < \$signed\(best_cost_q\)\);\n\n"
     r"    always @\(posedge clk\) begin\n"
     r"        if \(best_take & better\) begin\n"
     r"            best_cost_q <= cost_q;\n"
     r"            best_position_q <= position7;\n",
     "    reg        best_take;\n"
     "    reg [23:0] cost_late;\n"
     "    reg [9:0]  position_late;\n\n"
     "    always @(posedge clk_free) begin\n"
     "        if (rst)\n"
     "            best_take <= 1'b0;\n"
     "        else\n"
     "            best_take <= advance & valid7 & output7 & best_enable;\n"
     "        cost_late <= cost_q;\n"
     "        position_late <= position7;\n"
     "    end\n\n"
     "    wire better = (position_late == 10'd0) | ($signed(cost_late) < $signed(best_cost_q));\n\n"
     "    always @(posedge clk_free) begin\n"
     "        if (best_take & better) begin\n"
     "            best_cost_q <= cost_late;\n"
     "            best_position_q <= position_late;\n", 1),

    # result: both record captures one cycle later, so that they find the update done
    ("sweetpea_result.v", r"(    // Record registers\n)",
     "    reg record_bank_late;\n"
     "    reg record_bank_index;\n"
     "    reg record_direct_late;\n\n"
     "    always @(posedge clk_free) begin\n"
     "        if (rst) begin\n"
     "            record_bank_late <= 1'b0;\n"
     "            record_direct_late <= 1'b0;\n"
     "        end else begin\n"
     "            record_bank_late <= bank_close & res_record_valid;\n"
     "            record_direct_late <= take_direct & res_tile_last & res_record_valid;\n"
     "        end\n"
     "        record_bank_index <= fill_bank;\n"
     "    end\n\n"
     r"\1", 1),
    ("sweetpea_result.v", r"if \(bank_close && res_record_valid\) begin\n(\s*)if \(fill_bank\)",
     r"if (record_bank_late) begin\n\1if (record_bank_index)", 1),
    ("sweetpea_result.v", r"else if \(take_direct && res_tile_last && res_record_valid\)",
     "else if (record_direct_late)", 2),
]

# slot 4 issues right after slot 3, before the decision register has loaded
STALE = [
    ("sweetpea_sequencer.v", r"assign slot_ready = pending_q & ~stepping_up & \(~waiting_q \| decision_ready\);",
     "assign slot_ready = pending_q & ~stepping_up;", 1),
]

# Steer tiles whose direction never changes, a result count one short for the
# second width, and the search block one position before the last.
STIMULUS = [
    ("sweetpea_stimulus.sv", r"bit steep = chance\(50\);", "bit steep = 1;", 1),
    ("sweetpea_tb.sv", r"steady_rate\(1, 4, widths\[1\] - 4, widths\[4\] - 4, overhead\)",
     "steady_rate(1, 4, widths[1] - 4, widths[4] - 5, overhead)", 1),
    ("sweetpea_tb.sv", r"stim\.textured_tile\(width, width - 8\)", "stim.textured_tile(width, width - 9)", 1),
]

EDITS = {"steer": STEER, "best": BEST, "stale": STALE, "stimulus": STIMULUS}
SOURCES = {"stimulus": "tb/sweetpea_*.sv"}

sources = sorted(glob.glob(SOURCES.get(args.path, "rtl/*.v")))
if not sources:
    sys.exit("make_latency_register: sources not found, run from the project folder")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for source in sources:
    shutil.copy(source, args.out)

for name, pattern, replacement, count in EDITS[args.path]:
    target = os.path.join(args.out, name)
    with open(target) as file:
        text = file.read()
    text, found = re.subn(pattern, replacement, text)
    if found != count:
        sys.exit(f"make_latency_register: {name}: {found} matches of {pattern!r}, expected {count}")
    with open(target, "w") as file:
        file.write(text)
print(args.out)
