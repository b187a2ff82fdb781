#!/usr/bin/env python3
"""Hand mutants of the fast grade's RTL changes, each a copy of the patched sources with one fault."""

from mutant_copy import run

# Each edit is (file, pattern, replacement): the pattern is a regular
# expression and must match exactly once.
GRADE = r"SPEED_GRADE  = 32'h00000001"
GRADE_READ = r"ADDRESS_GRADE:      read_value = SPEED_GRADE;"
READ_DATA = r"    // Read data\n"
CLEARED = ("    reg grade_cleared_q;\n"
           "\n"
           "    always @(posedge clk) begin\n"
           "        if (rst)\n"
           "            grade_cleared_q <= 1'b0;\n"
           "        else if (write && req_address == ADDRESS_GRADE)\n"
           "            grade_cleared_q <= 1'b1;\n"
           "    end\n"
           "\n"
           "    // Read data\n")
QUEUE_PUSH = r"wire queue_push = push & \(queue_busy \| ~head_load\);"
LAST_LOAD = r"        else if \(head_fill\)\n            skid_head_last <= head_next\[128\];\n"
EDITS = {
    # grade field of the base grade
    "grade_zero": [("sweetpea_regs.v", GRADE, "SPEED_GRADE  = 32'h00000000")],
    # a grade that does not exist
    "grade_two": [("sweetpea_regs.v", GRADE, "SPEED_GRADE  = 32'h00000002")],
    # bit 8 set above the grade field
    "grade_high_bits": [("sweetpea_regs.v", GRADE, "SPEED_GRADE  = 32'h00000101")],
    # GRADE at the unused address above its own
    "grade_address": [("sweetpea_regs.v", r"ADDRESS_GRADE       = 8'h26", "ADDRESS_GRADE       = 8'h27")],
    # GRADE also decoded with address bit 6 set
    "grade_alias": [("sweetpea_regs.v", GRADE_READ, "ADDRESS_GRADE, 8'h66: read_value = SPEED_GRADE;")],
    # a write to GRADE clears it until the next core reset
    "grade_written": [("sweetpea_regs.v", READ_DATA, CLEARED),
                      ("sweetpea_regs.v", GRADE_READ,
                       "ADDRESS_GRADE:      read_value = grade_cleared_q ? 32'd0 : SPEED_GRADE;")],
    # GRADE reads 0 while the engine is busy
    "grade_busy": [("sweetpea_regs.v", GRADE_READ,
                    "ADDRESS_GRADE:      read_value = engine_busy ? 32'd0 : SPEED_GRADE;")],
    # the revision byte of ID moved on with the grade
    "id_revision": [("sweetpea_regs.v", r"BLOCK_ID     = 32'h53500101", "BLOCK_ID     = 32'h53500102")],
    # the head takes a push while the queue holds an older entry
    "head_takes_push": [("sweetpea_result.v", r"head_next = queue_busy \? queue_oldest : push_beat;",
                         "head_next = push ? push_beat : queue_oldest;")],
    # the write pointer moves on every push, also one that the head takes
    "write_always": [("sweetpea_result.v", r"queue_write <= queue_write \^ queue_push;",
                      "queue_write <= queue_write ^ push;")],
    # the read pointer stays on entry 0
    "read_stuck": [("sweetpea_result.v", r"queue_read <= queue_read \^ queue_pop;", "queue_read <= queue_read;")],
    # a push behind a stalled head is queued only when the queue is busy
    "push_ignores_head": [("sweetpea_result.v", QUEUE_PUSH, "wire queue_push = push & queue_busy;")],
    # every push is queued, also one that the head takes
    "push_always": [("sweetpea_result.v", QUEUE_PUSH, "wire queue_push = push;")],
    # the queue count never falls
    "count_no_pop": [("sweetpea_result.v",
                      r"queue_count <= queue_count \+ \{1'b0, queue_push\} - \{1'b0, queue_pop\};",
                      "queue_count <= queue_count + {1'b0, queue_push};")],
    # result_valid_q falls at a transfer while the queue still holds entries
    "valid_drops": [("sweetpea_result.v", r"result_valid_q <= head_fill \| \(result_valid_q & ~pop\);",
                     "result_valid_q <= (head_load & push) | (result_valid_q & ~pop);")],
    # the head's last flag keeps its reset value
    "last_not_loaded": [("sweetpea_result.v", LAST_LOAD, "")],
    # the head's last flag comes from the push, also when a queue entry loads
    "last_from_push": [("sweetpea_result.v", LAST_LOAD,
                        "        else if (head_fill)\n            skid_head_last <= push_beat[128];\n")],
    # the result clock stops while only the skid holds beats
    "gate_no_valid": [("sweetpea_result.v",
                       r"\.enable      \(res_valid \| ~banks_idle \| result_valid_q \| rst \| mbist_active\)",
                       ".enable      (res_valid | ~banks_idle | rst | mbist_active)")],
}
run("make_fast_mutants", EDITS, "build/fast/src", "fast-src")
