--- a/design.json
+++ b/design.json
@@ -59,9 +59,9 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=filter +seed=2",
-      "+test=segments +seed=3",
-      "+test=demosaic +seed=4",
+      "+test=filter +seed=2 +also=busy_pause,commit_tiles",
+      "+test=segments +seed=3 +also=short_reset",
+      "+test=demosaic +seed=4 +also=op_in_tile",
       "+test=stalls +seed=5",
       "+test=core_reset +seed=6",
       "+test=ring_reset +seed=7",
@@ -69,7 +69,7 @@
       "+test=mbist +then=metal_revision",
       "+test=mbist_fault +sram_fault",
       "+test=widths +seed=11",
-      "+test=second_best +seed=12"
+      "+test=second_best +seed=12 +also=commit_beats"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/sweetpea_tb.sv
+++ b/tb/sweetpea_tb.sv
@@ -186,8 +186,11 @@
     end
   end
 
-  // Result monitor. Every beat is compared with the model's beats in order.
+  // Result monitor. Every beat is compared with the model's beats in order,
+  // except the beats of loose tiles, whose results are undefined. Those are
+  // counted off by result_last ahead of the queue.
   beat_t expect_queue [$];
+  int loose_tiles = 0;
   logic [127:0] received [$];
   longint beat_cycles [$];
   longint last_cycles [$];
@@ -205,7 +208,10 @@
         last_cycles.push_back(cycle);
         last_times.push_back($realtime);
       end
-      if (expect_queue.size() == 0)
+      if (loose_tiles > 0) begin
+        if (result_last)
+          loose_tiles--;
+      end else if (expect_queue.size() == 0)
         report_error($sformatf("unexpected result beat %h last %0d", result_data, result_last));
       else begin
         beat_t expected;
@@ -2265,6 +2271,700 @@
   endtask
 
   // ------------------------------------------------------------------
+  // short core reset, commit against beats, settings in mid-tile, busy
+  // ------------------------------------------------------------------
+  localparam int HANG_CYCLES = 20000;
+  localparam int PAUSE_CYCLES = 6000;
+
+  string chained_names;
+
+  task automatic run_chained(string names);
+    int start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        test_name = names.substr(start, i - 1);
+        start = i + 1;
+        case (test_name)
+          "short_reset": test_short_reset();
+          "commit_beats": test_commit_beats();
+          "commit_tiles": test_commit_tiles();
+          "op_in_tile": test_op_in_tile();
+          "busy_pause": test_busy_pause();
+          default: finish_fail($sformatf("unknown test %s", test_name));
+        endcase
+      end
+  endtask
+
+  // bounded waits
+  task automatic taken_within(int cycles, string what);
+    longint start = cycle;
+    while (tile_queue.size() > 0 && cycle < start + cycles)
+      @(posedge clk);
+    if (tile_queue.size() > 0)
+      finish_fail($sformatf("%s: %0d tile beats still not taken after %0d cycles (tile_ready %0d)", what,
+                            tile_queue.size(), cycles, tile_ready));
+  endtask
+
+  task automatic drained_within(int cycles, string what);
+    longint start = cycle;
+    while ((tile_queue.size() > 0 || expect_queue.size() > 0 || loose_tiles > 0) && cycle < start + cycles)
+      @(posedge clk);
+    if (tile_queue.size() > 0 || expect_queue.size() > 0 || loose_tiles > 0)
+      finish_fail($sformatf({"%s: hung for %0d cycles with %0d tile beats not taken, %0d result beats not sent ",
+                             "and %0d loose tiles open (tile_ready %0d, result_valid %0d)"}, what, cycles,
+                            tile_queue.size(), expect_queue.size(), loose_tiles, tile_ready, result_valid));
+    repeat (20) @(posedge clk);
+  endtask
+
+  // plain traffic, the engine idle and STATUS read
+  task automatic settle();
+    ready_percent = 100;
+    ready_block = 0;
+    tile_valid_percent = 100;
+    idle_noise = 0;
+    ring_background = 0;
+    drained_within(HANG_CYCLES, "traffic of the run before");
+    wait_idle();
+  endtask
+
+  // Tiles and beats queued apart from the model, so that the source can
+  // pause in mid-tile.
+  function automatic void queue_columns(columns_t columns, int first, int last);
+    for (int t = first; t <= last; t++) begin
+      tile_beat_t beat;
+      beat.data = columns[t];
+      beat.last = (t == columns.size() - 1);
+      beat.coef = 0;
+      tile_queue.push_back(beat);
+    end
+  endfunction
+
+  function automatic void expect_tile(columns_t columns);
+    model.run_tile(columns);
+    follow_banks();
+    while (model.produced.size() > 0)
+      expect_queue.push_back(model.produced.pop_front());
+  endfunction
+
+  function automatic void queue_coefficient_beats(int first, int last);
+    for (int c = first; c <= last; c++) begin
+      tile_beat_t beat;
+      beat.data = stim.coefficient_column(c);
+      beat.last = 0;
+      beat.coef = 1;
+      tile_queue.push_back(beat);
+      model.coefficient_beat(beat.data);
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
+  // short core reset
+  // ------------------------------------------------------------------
+  // handshakes at edges 1 to 4 after the rise
+  bit release_ready [1:4];
+  bit release_valid [1:4];
+  int release_take;
+
+  task automatic watch_release();
+    release_take = 0;
+    for (int e = 1; e <= 4; e++) begin
+      @(posedge clk);
+      release_ready[e] = tile_ready;
+      release_valid[e] = result_valid;
+      if (tile_valid && tile_ready && release_take == 0)
+        release_take = e;
+    end
+  endtask
+
+  function automatic string release_problems(int low_edges, int take_edge);
+    string problems = "";
+    for (int e = 1; e <= low_edges; e++)
+      if (release_ready[e] || release_valid[e])
+        problems = {problems, $sformatf(" tile_ready %0d result_valid %0d at edge %0d after rst_n rose;",
+                                        release_ready[e], release_valid[e], e)};
+    if (take_edge > 0 && release_take != take_edge)
+      problems = {problems, $sformatf(" first tile beat taken at edge %0d (0: none by edge 4), expected at edge %0d;",
+                                      release_take, take_edge)};
+    return problems;
+  endfunction
+
+  // rst_n low for a quarter period between two clk edges
+  task automatic pulse_between_edges();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    core_reset_pulse(period_ns / 4.0);
+  endtask
+
+  // One-row results, one beat a column. Lane 0 reads the newest column
+  // alone, so a column lost to an earlier reset leaves no trace.
+  task automatic row_setup();
+    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 4, 1));
+    set_register(ADDRESS_SLOT + 0, slot_value(19, 0, 0, 0, 0, 8'hFF, 8'h00));
+    stim.random_coefficients(1);
+    push_coefficient_beats();
+  endtask
+
+  task automatic tile_after_reset(string what);
+    repeat (4) @(posedge ring_clk);
+    row_setup();
+    push_tile(stim.random_tile(24));
+    drained_within(HANG_CYCLES, {what, ": tile after the reset"});
+  endtask
+
+  task automatic beats_within(int beats, string what);
+    longint start = cycle;
+    while (beats_received < beats && cycle < start + HANG_CYCLES)
+      @(posedge clk);
+    if (beats_received < beats)
+      finish_fail($sformatf("%s: results stopped before the reset", what));
+  endtask
+
+  task automatic test_short_reset();
+    longint start;
+    longint received_before;
+    int first_beat;
+    columns_t columns;
+    beat_t expected [$];
+    string problems;
+
+    settle();
+    start = cycle;
+
+    // Input idle, first column offered. The reset values give three beats
+    // of zeros, compared here rather than by the monitor so that a lost
+    // column shows as a count.
+    if (tile_ready !== 1'b1)
+      report_error("short reset: tile_ready low with the input idle");
+    @(negedge clk);
+    model.reset();
+    fill_bank = 0;
+    columns = stim.random_tile(3);
+    model.run_tile(columns);
+    expected = model.produced;
+    model.produced.delete();
+    queue_columns(columns, 0, 2);
+    loose_tiles++;
+    first_beat = received.size();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 0;
+    #(period_ns / 4.0);
+    rst_n = 1;
+    watch_release();
+    problems = release_problems(2, 4);
+    drained_within(HANG_CYCLES, "short reset with a column offered");
+    if (received.size() - first_beat != expected.size())
+      problems = {problems, $sformatf(" %0d result beats for the three-column tile, expected %0d;",
+                                      received.size() - first_beat, expected.size())};
+    else
+      foreach (expected[i])
+        if (received[first_beat + i] !== expected[i].data)
+          problems = {problems, $sformatf(" beat %0d %h, expected %h;", i, received[first_beat + i],
+                                          expected[i].data)};
+    if (problems != "")
+      report_error({"short reset with a column offered:", problems});
+    $display("short_reset: column offered, tile_ready %0d%0d%0d%0d at edges 1 to 4, first beat at edge %0d, %0d beats",
+             release_ready[1], release_ready[2], release_ready[3], release_ready[4], release_take,
+             received.size() - first_beat);
+
+    // results leaving with result_ready high
+    row_setup();
+    received_before = beats_received;
+    push_tile(stim.random_tile(64));
+    beats_within(received_before + 16, "short reset with results leaving");
+    pulse_between_edges();
+    received_before = beats_received;
+    watch_release();
+    problems = release_problems(2, 0);
+    repeat (40) @(posedge clk);
+    if (beats_received != received_before)
+      problems = {problems, $sformatf(" %0d beats of the cut-off tile taken after rst_n rose;",
+                                      beats_received - received_before)};
+    if (problems != "")
+      report_error({"short reset with results leaving:", problems});
+    $display("short_reset: results leaving, result_valid %0d%0d%0d%0d at edges 1 to 4, %0d beats after the rise",
+             release_valid[1], release_valid[2], release_valid[3], release_valid[4],
+             beats_received - received_before);
+    tile_after_reset("short reset with results leaving");
+
+    // beat held at the port by result_ready low
+    received_before = beats_received;
+    push_tile(stim.random_tile(64));
+    beats_within(received_before + 8, "short reset with a beat held");
+    @(negedge clk);
+    ready_block = 1;
+    repeat (10) @(posedge clk);
+    if (result_valid !== 1'b1)
+      report_error("short reset with a beat held: no beat held at the port");
+    pulse_between_edges();
+    received_before = beats_received;
+    watch_release();
+    problems = release_problems(2, 0);
+    @(negedge clk);
+    ready_block = 0;
+    repeat (40) @(posedge clk);
+    if (beats_received != received_before)
+      problems = {problems, $sformatf(" %0d beats of the cut-off tile taken after rst_n rose;",
+                                      beats_received - received_before)};
+    if (problems != "")
+      report_error({"short reset with a beat held:", problems});
+    $display("short_reset: beat held, result_valid %0d%0d%0d%0d at edges 1 to 4", release_valid[1],
+             release_valid[2], release_valid[3], release_valid[4]);
+    tile_after_reset("short reset with a beat held");
+
+    // Test mode. The pin drives the reset, so tile_ready rises at the first
+    // edge and the first beat goes at the second.
+    test_mode = 1;
+    @(negedge clk);
+    rst_n = 0;
+    tile_queue.delete();
+    expect_queue.delete();
+    model.reset();
+    fill_bank = 0;
+    push_tile(stim.random_tile(3));
+    repeat (3) @(negedge clk);
+    rst_n = 1;
+    watch_release();
+    problems = release_problems(1, 2);
+    drained_within(HANG_CYCLES, "reset in test mode");
+    test_mode = 0;
+    if (problems != "")
+      report_error({"reset in test mode:", problems});
+    $display("short_reset: test mode, tile_ready %0d%0d%0d%0d at edges 1 to 4, first beat at edge %0d",
+             release_ready[1], release_ready[2], release_ready[3], release_ready[4], release_take);
+
+    tile_after_reset("reset in test mode");
+    wait_idle();
+    $display("short_reset: %0d cycles", cycle - start);
+  endtask
+
+  // ------------------------------------------------------------------
+  // COEF_COMMIT met by coefficient beats
+  // ------------------------------------------------------------------
+  // Eight beats, `ahead` of them before a whole ring set and its commit.
+  // With `pause` above 0 the beats after the commit stop after that many,
+  // for STATUS and a ring word while the copy is open.
+  task automatic commit_then_beats(int ahead, int pause);
+    string what = $sformatf("COEF_COMMIT after %0d of 8 beats", ahead);
+    int split = ahead + pause;
+
+    stim.random_coefficients(0);
+    if (ahead > 0) begin
+      queue_coefficient_beats(0, ahead - 1);
+      taken_within(HANG_CYCLES, {what, ", beats ahead of the commit"});
+      repeat (10) @(posedge clk);
+      check_status(0, {what, ": STATUS with beats ahead of the commit"});
+    end
+
+    // ring set and commit
+    for (int w = 0; w < 16; w++)
+      ring_write(ADDRESS_COEF + w, stim.next());
+    ring_write(ADDRESS_COMMIT, 0);
+    check_status(1, {what, ": STATUS after the commit"});
+    ring_write(ADDRESS_COEF + stim.range(0, 15), stim.next());
+    check_status(32'h11, {what, ": STATUS after a COEF write to the committed copy"});
+
+    // beats after the commit
+    if (pause > 0) begin
+      queue_coefficient_beats(ahead, split - 1);
+      taken_within(HANG_CYCLES, {what, ", beats after the commit"});
+      repeat (10) @(posedge clk);
+      check_status(0, {what, ": STATUS after beats that met the committed copy"});
+      ring_write(ADDRESS_COEF + 2 * stim.range(0, 7), stim.next());
+      check_status(0, {what, ": STATUS after a COEF write between the beats"});
+    end
+    queue_coefficient_beats(split, 7);
+    taken_within(HANG_CYCLES, {what, ", beats after the commit"});
+    repeat (10) @(posedge clk);
+    check_status(1, {what, ": STATUS after the eighth beat"});
+    ring_write(ADDRESS_COMMIT, 0);
+    check_status(32'h11, {what, ": STATUS after a COEF_COMMIT to the copy that the beats filled"});
+
+    // tile after the beats
+    push_tile(stim.random_tile(stim.range(2, 20)));
+    drained_within(HANG_CYCLES, {what, ", tile after the beats"});
+    wait_idle();
+    check_status(0, {what, ": STATUS after the tile"});
+  endtask
+
+  task automatic test_commit_beats();
+    longint start;
+    int ahead;
+
+    settle();
+    start = cycle;
+
+    // Absolute differences in pairs on one-row segments, so that every
+    // coefficient shows in its own row's result.
+    set_register(ADDRESS_UPSTEP, 0);
+    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
+    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_PAIR, 0, 0, 2));
+    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
+    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
+
+    commit_then_beats(0, 2);
+    ahead = stim.range(1, 6);
+    commit_then_beats(ahead, 0);
+    commit_then_beats(7, 0);
+    $display("commit_beats: commits met by 8, %0d and 1 beats, %0d cycles", 8 - ahead, cycle - start);
+  endtask
+
+  // ------------------------------------------------------------------
+  // COEF_COMMIT with tiles between it and the beats
+  // ------------------------------------------------------------------
+  // Only STATUS bits 1 and 0 are compared, because a held result port sets
+  // bit 5.
+  task automatic check_busy_full(bit busy, bit full, string what);
+    int unsigned status;
+
+    ring_read(ADDRESS_STATUS, status);
+    if (status[1:0] != {busy, full})
+      report_error($sformatf("%s: STATUS %h, expected busy %0d and shadow full %0d", what, status, busy, full));
+    model.coef_write_ignored = 0;
+  endtask
+
+  // The tiles of a case are loose to the monitor and compared here, tile
+  // by tile, so that a tile with the wrong set is named.
+  beat_t case_beats [$];
+  int case_ends [$];
+  string case_names [$];
+
+  function automatic void case_tile(int width, string name);
+    columns_t columns = stim.random_tile(width);
+
+    queue_columns(columns, 0, width - 1);
+    model.run_tile(columns);
+    if (model.produced.size() > 0)
+      loose_tiles++;
+    case_beats = {case_beats, model.produced};
+    model.produced.delete();
+    case_ends.push_back(case_beats.size());
+    case_names.push_back(name);
+  endfunction
+
+  function automatic void check_case_tiles(int first, string what);
+    int received_count = received.size() - first;
+    int begin_beat = 0;
+
+    if (received_count != case_beats.size())
+      report_error($sformatf("%s: %0d result beats for the case's tiles, expected %0d", what, received_count,
+                             case_beats.size()));
+    else
+      foreach (case_ends[t]) begin
+        int wrong = 0;
+        for (int i = begin_beat; i < case_ends[t]; i++)
+          if (received[first + i] !== case_beats[i].data)
+            wrong++;
+        if (wrong > 0)
+          report_error($sformatf("%s: %s, %0d of %0d result beats differ from the model", what, case_names[t],
+                                 wrong, case_ends[t] - begin_beat));
+        begin_beat = case_ends[t];
+      end
+    case_beats.delete();
+    case_ends.delete();
+    case_names.delete();
+  endfunction
+
+  // A ring set and its commit are followed on the stream by `queued` tiles
+  // of `width` columns, eight beats and tile B. The first tile after the
+  // commit must take the ring's set and B the beats' set. With `held` set,
+  // a 200-column tile runs with its results held at the port, so the
+  // queued tiles and the beats wait behind it.
+  task automatic commit_tiles_beats(int queued, int width, bit held);
+    string what = $sformatf("COEF_COMMIT, %0d tiles, beats and tile B, %s", queued,
+                            held ? "a tile running at the commit" : "engine idle at the commit");
+    int first = received.size();
+    longint start = cycle;
+
+    if (held) begin
+      @(negedge clk);
+      ready_block = 1;
+      case_tile(200, "tile running at the commit");
+      taken_within(HANG_CYCLES, {what, ", running tile"});
+    end
+
+    // ring set and commit
+    for (int w = 0; w < 16; w++)
+      ring_write(ADDRESS_COEF + w, stim.next());
+    ring_write(ADDRESS_COMMIT, 0);
+    check_busy_full(held, 1, {what, ": after the commit"});
+
+    // tiles for the ring's set, then the beats and B
+    for (int q = 0; q < queued; q++)
+      case_tile(width, $sformatf("tile %0d after the commit (ring's set)", q + 1));
+    if (held)
+      taken_within(HANG_CYCLES, {what, ", tiles after the commit"});
+    stim.random_coefficients(0);
+    push_coefficient_beats();
+    case_tile(stim.range(2, 20), "tile B after the beats (beats' set)");
+
+    if (held) begin
+      repeat (300) @(posedge clk);
+      check_busy_full(1, 1, {what, ": beats waiting"});
+      @(negedge clk);
+      ready_block = 0;
+    end
+    drained_within(HANG_CYCLES, what);
+    check_case_tiles(first, what);
+    wait_idle();
+    check_busy_full(0, 0, {what, ": after tile B"});
+    $display("commit_tiles: %s, %0d cycles", what, cycle - start);
+  endtask
+
+  task automatic test_commit_tiles();
+    longint start;
+
+    settle();
+    start = cycle;
+    set_register(ADDRESS_UPSTEP, 0);
+    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
+    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_PAIR, 0, 0, 2));
+    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
+    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
+    check_busy_full(0, 0, "COEF_COMMIT with tiles: before the first commit");
+
+    commit_tiles_beats(2, 20, 1);
+    commit_tiles_beats(1, stim.range(2, 4), 0);
+    commit_tiles_beats(0, 0, 1);
+    $display("commit_tiles: %0d cycles", cycle - start);
+  endtask
+
+  // ------------------------------------------------------------------
+  // settings written in mid-tile
+  // ------------------------------------------------------------------
+  // A one-row tile behind a banked tile takes its first column at the
+  // earliest in the cycle in which the banks' last beat is in the output
+  // skid. From the take the column passes the window, stages 1 to 8 and the
+  // skid, ten registers, so its first beat leaves 10 or more cycles after
+  // the banked tile's last.
+  localparam int ROW_START_CYCLES = 10;
+
+  // The register at `address` is written about 300 cycles into a tile, or
+  // with `sent` above 0 while the source pauses after that many columns
+  // (whole words, so that the engine can take them all). The model runs the
+  // tile with the old value, for the window and the swap, and its beats are
+  // taken as loose. The next tile is sent at once (next_behind) or after
+  // STATUS.busy has fallen, and runs with the new value.
+  task automatic setting_in_tile(int address, int unsigned old_value, int unsigned new_value, int width, int sent,
+                                 bit next_behind, string what);
+    columns_t columns = stim.random_tile(width);
+    int first_beat = beat_cycles.size();
+    int first_last = last_cycles.size();
+    int data_beats;
+    int span;
+    bit pair;
+    bit banked;
+    bit record_before;
+    bit record_after;
+    int positions_left;
+    int tile_beats;
+    string expected_beats;
+    longint queued;
+    longint written;
+    longint resumed;
+    longint ended;
+    longint tile_end;
+    longint received_before;
+    int unsigned status;
+
+    // what the tile keeps from its first column
+    set_register(address, old_value);
+    model.run_tile(columns);
+    model.produced.delete();
+    data_beats = (model.results.size() + 7) / 8;
+    span = model.span();
+    pair = (model.kind() == KIND_PAIR);
+    banked = (model.segment_rows() > 1);
+    record_before = model.best_on();
+
+    // columns up to the write
+    queued = cycle;
+    loose_tiles++;
+    if (sent > 0) begin
+      queue_columns(columns, 0, sent - 1);
+      taken_within(HANG_CYCLES, {what, ", columns before the pause"});
+      repeat (20) @(posedge clk);
+    end else begin
+      queue_columns(columns, 0, width - 1);
+      while (tile_queue.size() >= width && cycle < queued + HANG_CYCLES)
+        @(posedge clk);
+      if (tile_queue.size() >= width)
+        finish_fail($sformatf("%s: the tile's first column not taken in %0d cycles", what, HANG_CYCLES));
+      repeat (300) @(posedge clk);
+    end
+    ring_write(address, new_value);
+    written = cycle;
+    received_before = beats_received;
+    record_after = model.best_on();
+    if (sent > 0)
+      queue_columns(columns, sent, width - 1);
+    resumed = cycle;
+    positions_left = (tile_queue.size() < width - span + 1) ? tile_queue.size() : width - span + 1;
+    if (next_behind)
+      push_tile(stim.random_tile(stim.range(30, 60)));
+
+    // the running tile ends
+    while (loose_tiles > 0 && cycle < written + HANG_CYCLES)
+      @(posedge clk);
+    ended = cycle;
+    if (loose_tiles > 0) begin
+      ring_read(ADDRESS_STATUS, status);
+      finish_fail($sformatf({"%s: the tile running at the write has not ended %0d cycles later (%0d result beats ",
+                             "since the write, %0d columns not taken, STATUS %h)"}, what, HANG_CYCLES,
+                            beats_received - received_before, tile_queue.size(), status));
+    end
+
+    // next tile, with the new value
+    if (!next_behind) begin
+      wait_idle();
+      push_tile(stim.random_tile(stim.range(30, 60)));
+    end
+    drained_within(HANG_CYCLES, {what, ", tile after the write"});
+    wait_idle();
+
+    // Count of the running tile. OP.best is read as the tile runs, so a
+    // write that changes it may add or drop the record.
+    tile_end = last_cycles[first_last];
+    tile_beats = 0;
+    while (first_beat + tile_beats < beat_cycles.size() && beat_cycles[first_beat + tile_beats] <= tile_end)
+      tile_beats++;
+    if (record_before == record_after)
+      expected_beats = $sformatf("%0d", data_beats + record_before);
+    else
+      expected_beats = $sformatf("%0d or %0d", data_beats, data_beats + 1);
+    if (tile_beats - data_beats != record_before && tile_beats - data_beats != record_after)
+      report_error($sformatf({"%s: %0d result beats from the tile running at the write, expected %s from the ",
+                              "segment height, kind and span at its first column"}, what, tile_beats, expected_beats));
+
+    // pair rate to the tile's end
+    if (pair && tile_end - resumed < 2 * positions_left)
+      report_error($sformatf({"%s: the pair tile ended %0d cycles after the write with %0d positions still to ",
+                              "come, under two cycles a position"}, what, tile_end - resumed, positions_left));
+
+    // one-row tile behind a banked one
+    if (next_behind && banked && model.segment_rows() == 1) begin
+      if (first_beat + tile_beats >= beat_cycles.size())
+        report_error($sformatf("%s: no result beat from the one-row tile after the write", what));
+      else if (beat_cycles[first_beat + tile_beats] - tile_end < ROW_START_CYCLES)
+        report_error($sformatf({"%s: the one-row tile's first beat %0d cycles after the banked tile's last, ",
+                                "expected %0d or more, since its first column waits for the banks to be sent"},
+                               what, beat_cycles[first_beat + tile_beats] - tile_end, ROW_START_CYCLES));
+      else
+        $display("op_in_tile: %s, one-row tile's first beat %0d cycles after the banked tile's last", what,
+                 beat_cycles[first_beat + tile_beats] - tile_end);
+    end
+    $display("op_in_tile: %s, tile ended %0d cycles after the write with %0d beats of its own", what,
+             ended - written, tile_beats);
+  endtask
+
+  task automatic test_op_in_tile();
+    longint start;
+
+    settle();
+    start = cycle;
+    set_register(ADDRESS_UPSTEP, 0);
+    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
+    set_register(ADDRESS_SLOT + 0, slot_value(12, 0, 0, 0, 0, 8'hFF, 8'h00));
+    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
+    stim.random_coefficients(0);
+    push_coefficient_beats();
+
+    // bank segments to one-row, in both kinds
+    setting_in_tile(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 0, 0, 2),
+                    op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_PAIR, 0, 0, 2), 1000, 0, 0,
+                    "pair, 8-row segments to one-row");
+    setting_in_tile(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 1, KIND_SINGLE, 0, 0, 2),
+                    op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_SINGLE, 0, 0, 2), 1000, 0, 1,
+                    "single, 2-row segments to one-row");
+
+    // one-row segments to a bank
+    setting_in_tile(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_SINGLE, 0, 2, 3),
+                    op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_SINGLE, 0, 2, 3), 1000, 0, 1,
+                    "one-row segments to 8-row");
+
+    // Span, kind and best written while the source pauses after column 7,
+    // so that the new span would still decide the count and nearly every
+    // position of the pair tile is still to come.
+    setting_in_tile(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 2, KIND_SINGLE, 0, 2, 2),
+                    op_value(MAP_ABSDIFF, REDUCE_SUM, 2, KIND_SINGLE, 0, 2, 20), 1000, 8, 0,
+                    "span 2 to 20 in a pause after column 7");
+    setting_in_tile(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 2),
+                    op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_SINGLE, 0, 0, 2), 1000, 8, 0,
+                    "pair with best to single in a pause after column 7");
+
+    // Up steps moved to a column that the tile has passed, with a new count.
+    // The tile must make its own steps at column 900, which the next tile's
+    // first positions see in the window.
+    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 1, KIND_SINGLE, 0, 1, 4));
+    setting_in_tile(ADDRESS_UPSTEP, 32'h0003_0384, 32'h0002_0014, 1000, 0, 1, "UPSTEP moved to a passed column");
+    set_register(ADDRESS_UPSTEP, 0);
+    $display("op_in_tile: %0d cycles", cycle - start);
+  endtask
+
+  // ------------------------------------------------------------------
+  // STATUS.busy while the source pauses in mid-tile
+  // ------------------------------------------------------------------
+  // The source stops for PAUSE_CYCLES after `sent` columns. STATUS is read
+  // from 400 cycles after `beats` beats have left until the source resumes.
+  task automatic busy_through_pause(int width, int sent, int beats, string what);
+    columns_t columns = stim.random_tile(width);
+    longint received_before = beats_received;
+    longint resume;
+    int reads = 0;
+    int low = 0;
+    int unsigned first_status;
+    int unsigned status;
+
+    // columns up to the pause
+    expect_tile(columns);
+    queue_columns(columns, 0, sent - 1);
+    taken_within(HANG_CYCLES, what);
+    resume = cycle + PAUSE_CYCLES;
+    while (beats_received < received_before + beats && cycle < resume)
+      @(posedge clk);
+    if (beats_received < received_before + beats)
+      report_error($sformatf("%s: %0d result beats by the pause, expected %0d", what,
+                             beats_received - received_before, beats));
+    // reads through the pause
+    repeat (400) @(posedge clk);
+    while (cycle < resume - 600) begin
+      ring_read(ADDRESS_STATUS, status);
+      if (reads == 0)
+        first_status = status;
+      reads++;
+      if (!status[1])
+        low++;
+    end
+    if (low > 0)
+      report_error($sformatf("%s: STATUS.busy low in %0d of %0d reads during the pause (first STATUS %h)", what, low,
+                             reads, first_status));
+    $display("busy_pause: %s, %0d beats before the first read, STATUS %h first, busy low in %0d of %0d reads",
+             what, beats_received - received_before, first_status, low, reads);
+
+    // rest of the tile
+    while (cycle < resume)
+      @(posedge clk);
+    queue_columns(columns, sent, width - 1);
+    drained_within(HANG_CYCLES, what);
+    wait_idle();
+  endtask
+
+  task automatic test_busy_pause();
+    longint start;
+
+    settle();
+    start = cycle;
+    set_register(ADDRESS_UPSTEP, 0);
+    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
+    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 12, 8'hFF, 8'h00));
+    set_register(ADDRESS_OP, op_value(MAP_SUBTRACT, REDUCE_SUM, 0, KIND_SINGLE, 0, 0, 1));
+    busy_through_pause(40, 20, 20, "one-row tile paused after column 19");
+    set_register(ADDRESS_OP, op_value(MAP_SUBTRACT, REDUCE_SUM, 3, KIND_SINGLE, 0, 0, 1));
+    busy_through_pause(1040, 1024, 128, "8-row tile paused after column 1023");
+    $display("busy_pause: %0d cycles", cycle - start);
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     #0.1;
     start_up();
@@ -2292,6 +2992,10 @@
         default: finish_fail($sformatf("unknown test %s", test_name));
       endcase
     repeat (10) @(posedge clk);
+
+    // More tests in the same run, named in +also and separated by commas
+    if ($value$plusargs("also=%s", chained_names))
+      run_chained(chained_names);
     if (expect_queue.size() != 0)
       report_error($sformatf("%0d result beats never arrived", expect_queue.size()));
     if (error_count != 0)
