--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=stalls +seed=5",
       "+test=core_reset +seed=6",
       "+test=ring_reset +seed=7",
-      "+test=ring_regs +seed=8",
+      "+test=ring_regs +seed=8 +then=grade +grade=1",
       "+test=mbist +then=metal_revision",
       "+test=mbist_fault +sram_fault",
       "+test=widths +seed=11",
--- a/tb/sweetpea_tb.sv
+++ b/tb/sweetpea_tb.sv
@@ -2265,6 +2265,114 @@
   endtask
 
   // ------------------------------------------------------------------
+  // speed grade
+  // ------------------------------------------------------------------
+  // ID, GRADE and the unused address above it
+  task automatic grade_reads(string what);
+    int unsigned id;
+    int unsigned grade;
+    int unsigned neighbour;
+
+    ring_read(ADDRESS_ID, id);
+    ring_read(ADDRESS_GRADE, grade);
+    ring_read(ADDRESS_GRADE + 1, neighbour);
+    $display("grade: %s, ID %h, GRADE %h, address %h %h", what, id, grade, 8'(ADDRESS_GRADE + 1), neighbour);
+    if (id != ID_VALUE)
+      report_error($sformatf("ID %s: %h (block %h, revision %h), expected %h", what, id, id[31:8], id[7:0],
+                             ID_VALUE));
+    if (grade[7:0] != model.read_register(ADDRESS_GRADE))
+      report_error($sformatf("GRADE %s: %h, grade %0d, expected %0d", what, grade, grade[7:0],
+                             model.read_register(ADDRESS_GRADE)));
+    if (grade[31:8] != 0)
+      report_error($sformatf("GRADE %s: %h has bits 31:8 set", what, grade));
+    if (neighbour != 0)
+      report_error($sformatf("unused address %h %s: read %h", 8'(ADDRESS_GRADE + 1), what, neighbour));
+  endtask
+
+  // tiles still in flight after the reads
+  task automatic expect_streaming(string what);
+    int unsigned status;
+
+    ring_read(ADDRESS_STATUS, status);
+    model.coef_write_ignored = 0;
+    if (!status[1] || tile_queue.size() == 0 || expect_queue.size() == 0)
+      report_error($sformatf("the engine was idle by the end of the reads %s (STATUS %h)", what, status));
+  endtask
+
+  task automatic test_grade();
+    int unsigned patterns[2] = '{32'hFFFF_FFFF, 32'h0000_0000};
+    int grade;
+    int status;
+
+    // The run names the grade that the part must report: 1 on the fast
+    // grade, 0 on the base grade, where address 0x26 is unused.
+    if (!$value$plusargs("grade=%d", grade))
+      finish_fail("the grade case needs +grade, the grade that the part must report");
+    model.grade = grade;
+    ready_percent = 100;
+    ready_block = 0;
+    tile_valid_percent = 100;
+    wait_drained();
+
+    // both resets together, as at power-up
+    ring_wait_sent();
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    rst_n = 0;
+    tile_queue.delete();
+    expect_queue.delete();
+    model.reset();
+    fill_bank = 0;
+    #21.3;
+    ring_rst_n = 1;
+    #7.9;
+    rst_n = 1;
+    repeat (6) @(posedge ring_clk);
+    grade_reads("after reset");
+
+    // writes to GRADE and to its neighbour are no-ops
+    foreach (patterns[i]) begin
+      ring_write_raw(ADDRESS_GRADE, patterns[i], status);
+      if (status != STATUS_OK)
+        report_error($sformatf("WRITE %h to GRADE answered %0d", patterns[i], status));
+      grade_reads($sformatf("after a write of %h to GRADE", patterns[i]));
+      ring_write_raw(ADDRESS_GRADE + 1, patterns[i], status);
+      if (status != STATUS_OK)
+        report_error($sformatf("WRITE %h to address %h answered %0d", patterns[i], 8'(ADDRESS_GRADE + 1),
+                               status));
+    end
+    grade_reads("after writes to its neighbour");
+
+    // every address against the model's reset values
+    for (int address = 0; address < 256; address++)
+      ring_expect(address, model.read_register(address), "register map after reset");
+    model.coef_write_ignored = 0;
+
+    // while the engine runs, then a core reset in mid-traffic
+    stream_setup();
+    keep_streaming(2500);
+    grade_reads("while the engine runs");
+    expect_streaming("while the engine runs");
+    keep_streaming(800);
+    #0.41;
+    core_reset_pulse(6.3);
+    repeat (4) @(posedge ring_clk);
+    grade_reads("after a core reset");
+    ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP after a core reset");
+
+    // ring reset alone in mid-traffic
+    stream_setup();
+    keep_streaming(2500);
+    ring_wait_sent();
+    @(negedge ring_clk);
+    ring_reset_at(4, 1.3);
+    repeat (3) @(posedge ring_clk);
+    grade_reads("after a ring reset");
+    expect_streaming("after a ring reset");
+    wait_idle();
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     #0.1;
     start_up();
@@ -2282,6 +2390,7 @@
       "widths": test_widths();
       "second_best": test_second_best();
       "metal_revision": test_metal_revision();
+      "grade": test_grade();
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2289,6 +2398,7 @@
     if ($value$plusargs("then=%s", test_name))
       case (test_name)
         "metal_revision": test_metal_revision();
+        "grade": test_grade();
         default: finish_fail($sformatf("unknown test %s", test_name));
       endcase
     repeat (10) @(posedge clk);
