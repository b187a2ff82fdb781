#!/usr/bin/env python3
"""Hand mutants of release 1.4's register changes, each a copy of the twice-patched sources with one fault."""

from mutant_copy import run

# Each edit is (file, pattern, replacement): the pattern is a regular
# expression and must match exactly once.
SET = r"        else if \(result_stall\)\n            stall_q <= 1'b1;\n"
CLEAR = r"        else if \(read && select_status\)\n            stall_q <= 1'b0;\n"
EDITS = {
    # the read's clear wins over a stall in the same cycle
    "clear_wins": [("sweetpea_regs.v", SET + CLEAR,
                    "        else if (read && select_status)\n            stall_q <= 1'b0;\n"
                    "        else if (result_stall)\n            stall_q <= 1'b1;\n")],
    # the core reset leaves the flag alone
    "no_reset": [("sweetpea_regs.v", r"        if \(rst\)\n            stall_q <= 1'b0;\n        else if \(result_stall\)",
                  "        if (result_stall)")],
    # any read clears the flag, not only a read of STATUS
    "clear_any_read": [("sweetpea_regs.v", r"else if \(read && select_status\)\n            stall_q",
                        "else if (read)\n            stall_q")],
    # a write of STATUS clears the flag, a read does not
    "clear_on_write": [("sweetpea_regs.v", r"else if \(read && select_status\)\n            stall_q",
                        "else if (write && select_status)\n            stall_q")],
    # the read returns the flag after the edge
    "read_after_edge": [("sweetpea_regs.v", r"\{26'd0, stall_q, ignored_q,",
                         "{26'd0, stall_q | result_stall, ignored_q,")],
    # a transfer sets the flag instead of a stall
    "stall_on_transfer": [("sweetpea.v", r"\.result_stall      \(result_valid_q & ~result_ready\)",
                           ".result_stall      (result_valid_q & result_ready)")],
    # the base releases' identifier
    "old_id": [("sweetpea_regs.v", r"32'h53500101", "32'h53500100")],
}
run("make_metal_mutants", EDITS, "build/metal/src", "metal-src")
