--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=core_reset +seed=6",
       "+test=ring_reset +seed=7",
       "+test=ring_regs +seed=8",
-      "+test=mbist",
+      "+test=mbist +then=metal_revision",
       "+test=mbist_fault +sram_fault",
       "+test=widths +seed=11",
       "+test=second_best +seed=12"
--- a/tb/sweetpea_tb.sv
+++ b/tb/sweetpea_tb.sv
@@ -1923,6 +1923,348 @@
   endtask
 
   // ------------------------------------------------------------------
+  // metal revision and sticky result stall
+  // ------------------------------------------------------------------
+  localparam int unsigned METAL_ID = 32'h5350_0101;
+
+  // The simulator rounds $realtime to whole units inside a cast, so it goes
+  // through a real variable first.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return $rtoi(now_ns * 1000.0 + 0.5);
+  endfunction
+
+  // STATUS reads as the ring node decodes them
+  logic ring_seen_valid = 0;
+  int ring_seen_index = 0;
+  logic [7:0] ring_seen_node = 0;
+  logic [7:0] ring_seen_command = 0;
+  longint ring_previous_ps = -1;
+  longint ring_period_ps = 0;
+  longint status_address_ps = -1;
+
+  always @(posedge ring_clk) begin
+    int index;
+    longint now;
+    now = now_ps();
+    if (ring_previous_ps >= 0)
+      ring_period_ps = now - ring_previous_ps;
+    ring_previous_ps = now;
+    index = (ring_in_valid && ring_seen_valid) ? ring_seen_index + 1 : 0;
+    if (ring_in_valid && index == 0)
+      ring_seen_node = ring_in_data;
+    if (ring_in_valid && index == 1)
+      ring_seen_command = ring_in_data;
+    if (ring_in_valid && index == 2 && ring_seen_node == NODE && ring_seen_command == CMD_READ &&
+        ring_in_data == ADDRESS_STATUS)
+      status_address_ps = now;
+    ring_seen_index = index;
+    ring_seen_valid = ring_in_valid;
+  end
+
+  // STATUS[5] as the ports show it, with clk edges numbered by cycle before
+  // it counts them. The node raises its request one ring edge after the
+  // address byte, and the core performs the read at the third clk edge after
+  // that. An edge at the same instant as the request still samples it low.
+  bit stall_flag = 0;
+  longint stall_edges = 0;
+  int release_edges = 0;
+  longint clk_previous_ps = -1;
+  longint clk_period_ps = 0;
+  longint read_edge = -1;
+  bit read_coincident = 0;
+  bit read_value = 0;
+  bit read_edge_stalled = 0;
+  int reads_performed = 0;
+
+  // one forced stall at an offset from the next STATUS read's edge
+  bit stall_armed = 0;
+  int stall_offset = 0;
+  longint stall_edge = -1;
+  bit stall_landed = 0;
+
+  always @(posedge clk) begin
+    longint now;
+    bit stall;
+    now = now_ps();
+    stall = result_valid && !result_ready;
+    if (clk_previous_ps >= 0)
+      clk_period_ps = now - clk_previous_ps;
+    clk_previous_ps = now;
+
+    // read edge
+    if (status_address_ps >= 0 && now > status_address_ps && clk_period_ps > 0) begin
+      longint request_ps;
+      request_ps = status_address_ps + ring_period_ps;
+      read_edge = cycle + (request_ps - now) / clk_period_ps + 3;
+      read_coincident = ((request_ps - now) % clk_period_ps == 0);
+      status_address_ps = -1;
+      if (stall_armed) begin
+        stall_edge = read_edge + stall_offset;
+        stall_landed = 0;
+        stall_armed = 0;
+      end
+    end
+
+    // The sink drives result_ready from ready_block one edge later.
+    if (cycle + 2 == stall_edge)
+      ready_block <= 1;
+    else if (cycle + 1 == stall_edge)
+      ready_block <= 0;
+    if (cycle == stall_edge)
+      stall_landed = stall;
+
+    if (cycle == read_edge) begin
+      read_value = stall_flag;
+      read_edge_stalled = stall;
+      reads_performed++;
+    end
+
+    // flag
+    if (stall)
+      stall_edges++;
+    if (!rst_n) begin
+      release_edges = 0;
+      stall_flag = 0;
+    end else if (release_edges < 2) begin
+      release_edges++;
+      stall_flag = 0;
+    end else if (stall)
+      stall_flag = 1;
+    else if (cycle == read_edge)
+      stall_flag = 0;
+  end
+
+  // STATUS must give the flag that the ports show. The case's own value is
+  // checked against the ports as well, unless it is -1.
+  task automatic status_flag(int expected, string what, output int unsigned status);
+    int performed = reads_performed;
+    ring_read(ADDRESS_STATUS, status);
+    model.coef_write_ignored = 0;
+    if (reads_performed != performed + 1)
+      report_error($sformatf("%s: STATUS read performed %0d times", what, reads_performed - performed));
+    else if (status[5] != read_value)
+      report_error($sformatf("%s: STATUS %h, bit 5 should be %0d by the stalls at the ports", what, status,
+                             read_value));
+    if (expected >= 0 && read_value != expected)
+      report_error($sformatf("%s: the ports give the flag %0d before the read, the case needs %0d", what,
+                             read_value, expected));
+    if (status[31:6] != 0)
+      report_error($sformatf("%s: STATUS %h has bits 31:6 set", what, status));
+  endtask
+
+  task automatic expect_flag(int expected, string what);
+    int unsigned status;
+    status_flag(expected, what, status);
+  endtask
+
+  // One-row tiles give a result beat every cycle.
+  task automatic stream_setup();
+    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 4, 3));
+    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
+    stim.random_coefficients(1);
+    push_coefficient_beats();
+  endtask
+
+  task automatic keep_streaming(int beats);
+    while (tile_queue.size() < beats)
+      push_tile(stim.random_tile(stim.range(400, 900)));
+    while (!result_valid)
+      @(posedge clk);
+  endtask
+
+  task automatic hold_ready(int cycles);
+    @(negedge clk);
+    ready_block = 1;
+    repeat (cycles) @(negedge clk);
+    ready_block = 0;
+  endtask
+
+  task automatic test_metal_revision();
+    int offsets[6] = '{-3, -2, -1, 0, 1, 2};
+    int unsigned first;
+    int unsigned second;
+    longint stalls_before;
+    int status;
+
+    ready_percent = 100;
+    ready_block = 0;
+    tile_valid_percent = 100;
+
+    ring_expect(ADDRESS_ID, METAL_ID, "ID of release 1.4");
+    $display("metal: ID %h, revision %0d", METAL_ID, METAL_ID[7:0]);
+
+    // Held result_ready. Other reads and a write to STATUS leave the flag set.
+    stream_setup();
+    keep_streaming(600);
+    expect_flag(-1, "STATUS before the held result_ready");
+    stalls_before = stall_edges;
+    hold_ready(40);
+    if (stall_edges - stalls_before < 30)
+      report_error($sformatf("held result_ready stalled only %0d edges", stall_edges - stalls_before));
+    ring_expect(ADDRESS_ID, METAL_ID, "ID with the flag set");
+    ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP with the flag set");
+    ring_write_raw(ADDRESS_STATUS, 32'hFFFF_FFFF, status);
+    if (status != STATUS_OK)
+      report_error($sformatf("WRITE to STATUS answered %0d", status));
+    status_flag(1, "STATUS after a held result_ready", first);
+    status_flag(0, "STATUS read again", second);
+    $display("metal: held result_ready for %0d stall edges, STATUS %h then %h", stall_edges - stalls_before,
+             first, second);
+
+    // one stall at each edge around the read's own
+    foreach (offsets[i])
+      for (int set_before = 0; set_before < 2; set_before++)
+        stall_near_read(offsets[i], set_before);
+    wait_drained();
+    wait_idle();
+
+    // stalled tile, drained and idle
+    ready_percent = 50;
+    push_tile(stim.random_tile(300));
+    wait_drained();
+    ready_percent = 100;
+    repeat (400) @(posedge clk);
+    status_flag(1, "STATUS after a stalled tile drained", first);
+    status_flag(0, "STATUS read again while idle", second);
+    if (first != 32'h20 || second != 0)
+      report_error($sformatf("STATUS after a stalled tile drained: %h then %h, expected 00000020 then 00000000",
+                             first, second));
+    $display("metal: stalled tile drained, idle for 400 cycles, STATUS %h then %h", first, second);
+
+    core_reset_with_flag();
+    ring_reset_with_flag();
+
+    // no back-pressure
+    stream_setup();
+    stalls_before = stall_edges;
+    keep_streaming(1500);
+    repeat (300) @(posedge clk);
+    status_flag(0, "STATUS in a stream without back-pressure", first);
+    wait_drained();
+    status_flag(0, "STATUS after a stream without back-pressure", second);
+    if (stall_edges != stalls_before)
+      report_error($sformatf("%0d stall edges with result_ready held high", stall_edges - stalls_before));
+    if (second != 0)
+      report_error($sformatf("STATUS %h after a stream without back-pressure, expected 00000000", second));
+    $display("metal: no back-pressure, STATUS %h in the stream and %h after it", first, second);
+  endtask
+
+  // A stall before the read's edge shows in that read, which clears it. A
+  // stall at the edge or after it shows only in the next read.
+  task automatic stall_near_read(int offset, bit set_before);
+    int unsigned first;
+    int unsigned second;
+    string what;
+
+    what = $sformatf("stall at read edge %s%0d, flag %0d before", (offset < 0) ? "-" : "+",
+                     (offset < 0) ? -offset : offset, set_before);
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      keep_streaming(400);
+      expect_flag(-1, {what, ": clearing read"});
+      if (set_before)
+        hold_ready(3);
+      keep_streaming(200);
+      stall_offset = offset;
+      stall_armed = 1;
+      status_flag(set_before || offset < 0, {what, ": first read"}, first);
+
+      // A request on a clk edge or a stall on an idle output is tried again.
+      if (read_coincident || !stall_landed) begin
+        $display("metal: %s repeated (request on a clk edge %0d, stall landed %0d)", what, read_coincident,
+                 stall_landed);
+        expect_flag(-1, {what, ": read after a repeat"});
+        continue;
+      end
+      if (offset == 0 && !read_edge_stalled)
+        report_error($sformatf("%s: no stall on the read's own edge", what));
+      status_flag(offset >= 0, {what, ": second read"}, second);
+      $display("metal: %s, STATUS[5] %0d then %0d", what, first[5], second[5]);
+      return;
+    end
+    report_error($sformatf("%s: the stall never landed on its edge", what));
+  endtask
+
+  // Core reset alone in mid-traffic with the flag set. rst_n rises 2 ns
+  // after a ring edge, and a READ is queued so that its address byte
+  // arrives at the third or the fourth ring edge after that. The ring side
+  // leaves the reset at the third, so only the fourth is performed.
+  task automatic reset_then_read(bit early, int address, output int status, output int unsigned data);
+    logic [7:0] packet[$];
+
+    packet = '{NODE, CMD_READ, 8'(address)};
+    stream_setup();
+    keep_streaming(800);
+    @(negedge clk);
+    ready_block = 1;
+    repeat (50) @(negedge clk);
+    if (!stall_flag)
+      report_error("flag not set ahead of the core reset");
+    ring_wait_sent();
+
+    @(negedge ring_clk);
+    rst_n = 0;
+    tile_queue.delete();
+    expect_queue.delete();
+    model.reset();
+    fill_bank = 0;
+    @(negedge ring_clk);
+    if (early)
+      ring_push(packet, 1);
+    @(posedge ring_clk);
+    #2.0;
+    rst_n = 1;
+    ready_block = 0;
+    if (!early)
+      ring_push(packet, 1);
+    ring_finish(status, data);
+  endtask
+
+  task automatic core_reset_with_flag();
+    int status;
+    int unsigned data;
+
+    reset_then_read(1, ADDRESS_ID, status, data);
+    if (status != STATUS_ERROR)
+      report_error($sformatf("READ of ID at the third ring edge after a core reset answered %0d", status));
+    $display("metal: READ of ID at the third ring edge after a core reset answered %0d", status);
+
+    reset_then_read(0, ADDRESS_STATUS, status, data);
+    if (status != STATUS_OK)
+      report_error($sformatf("READ of STATUS at the fourth ring edge after a core reset answered %0d", status));
+    else if (data[5] != read_value || data != 0)
+      report_error($sformatf("first STATUS read after the core reset: %h, expected 00000000", data));
+    $display("metal: core reset with the flag set, READ of STATUS at the fourth ring edge answered %0d with %h",
+             status, data);
+  endtask
+
+  // Ring reset alone in mid-traffic with the flag set
+  task automatic ring_reset_with_flag();
+    int unsigned first;
+    int unsigned second;
+    longint stalls_before;
+
+    stream_setup();
+    keep_streaming(900);
+    hold_ready(40);
+    repeat (2) @(posedge clk);
+    stalls_before = stall_edges;
+    ring_wait_sent();
+    @(negedge ring_clk);
+    ring_reset_at(4, 1.3);
+    repeat (3) @(posedge ring_clk);
+    if (tile_queue.size() == 0 || expect_queue.size() == 0)
+      report_error("traffic ended before the ring reset");
+    status_flag(1, "STATUS after a ring reset", first);
+    status_flag(0, "STATUS read again after a ring reset", second);
+    if (stall_edges != stalls_before)
+      report_error("stalls after the held result_ready");
+    $display("metal: ring reset with the flag set in mid-traffic, STATUS %h then %h", first, second);
+    wait_idle();
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     #0.1;
     start_up();
@@ -1939,8 +2281,16 @@
       "mbist_fault": test_mbist(1);
       "widths": test_widths();
       "second_best": test_second_best();
+      "metal_revision": test_metal_revision();
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second test in the same run, because the bench has no run to spare
+    if ($value$plusargs("then=%s", test_name))
+      case (test_name)
+        "metal_revision": test_metal_revision();
+        default: finish_fail($sformatf("unknown test %s", test_name));
+      endcase
     repeat (10) @(posedge clk);
     if (expect_queue.size() != 0)
       report_error($sformatf("%0d result beats never arrived", expect_queue.size()));
