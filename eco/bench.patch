--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=ring_regs +seed=8",
       "+test=mbist",
       "+test=mbist_fault +sram_fault",
-      "+test=widths +seed=11"
+      "+test=widths +seed=11",
+      "+test=second_best +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/sweetpea_tb.sv
+++ b/tb/sweetpea_tb.sv
@@ -1640,6 +1640,289 @@
   endtask
 
   // ------------------------------------------------------------------
+  // second-best cost
+  // ------------------------------------------------------------------
+  typedef int costs_t[$];
+
+  int unsigned second_ones[2];
+  int unsigned second_zeros[2];
+  int second_records[2];
+
+  // Record fields by the interface's definition: the least cost at its
+  // earliest position, and the least cost of the other positions.
+  function automatic void defined_record(costs_t costs, output int best, output int position, output int second,
+                                         output bit flag);
+    best = costs[0];
+    position = 0;
+    foreach (costs[p])
+      if (costs[p] < best) begin
+        best = costs[p];
+        position = p;
+      end
+    flag = 0;
+    second = 0;
+    foreach (costs[p])
+      if (p != position && (!flag || costs[p] < second)) begin
+        second = costs[p];
+        flag = 1;
+      end
+  endfunction
+
+  // Small costs use span 1 and slot 0 on window column 19, where lanes 1 to
+  // 3 read nothing, with coefficient -1 in row 0 and +1 in row 1. A
+  // position's cost is then row 1's sample less row 0's, or minus row 0's
+  // sample with one-row segments.
+  task automatic small_cost_setup();
+    stim.clear_coefficients();
+    stim.coefficients[0][0] = -1;
+    stim.coefficients[1][0] = 1;
+    push_coefficient_beats();
+    set_register(ADDRESS_SLOT + 0, slot_value(19, 0, 0, 0, 0, 8'hFF, 8'h00));
+  endtask
+
+  task automatic small_cost_segment(int segment);
+    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, segment, KIND_SINGLE, 1, 0, 1));
+  endtask
+
+  function automatic columns_t small_cost_tile(costs_t costs);
+    columns_t columns;
+    foreach (costs[p]) begin
+      int samples[8];
+      int cost = costs[p];
+      for (int r = 0; r < 8; r++)
+        samples[r] = stim.next() % 4096;
+      if (model.segment_rows() == 1) begin
+        if (cost > 0 || cost < -4095)
+          report_error($sformatf("cost %0d out of reach with one-row segments", cost));
+        samples[0] = -cost;
+      end else begin
+        samples[0] = stim.range((cost < 0) ? -cost : 0, (cost > 0) ? 4095 - cost : 4095);
+        samples[1] = samples[0] + cost;
+      end
+      columns.push_back(stim.pack_column(samples));
+    end
+    return columns;
+  endfunction
+
+  // Saturating costs use a pair operation with span 4, both slots on window
+  // columns 16 to 19, coefficient 127 in rows 0 to 3 and -128 in rows 4 to 7.
+  // Letters name the tile columns. H and G carry 4095 and 4000 in rows 0 to
+  // 3, L and M the same in rows 4 to 7, and Z is all zeros. A column adds
+  // twice its weighted sum to each of the four positions that hold it, which
+  // is +4,160,520 for H, +4,064,000 for G, -4,193,280 for L and -4,096,000
+  // for M.
+  task automatic saturation_setup();
+    stim.clear_coefficients();
+    for (int r = 0; r < 8; r++)
+      for (int c = 0; c < 8; c++)
+        stim.coefficients[r][c] = (r < 4) ? 127 : -128;
+    push_coefficient_beats();
+    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 4));
+    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
+    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
+  endtask
+
+  function automatic columns_t lettered_tile(string letters);
+    columns_t columns;
+    for (int t = 0; t < letters.len(); t++) begin
+      int samples[8];
+      int level = (letters[t] == "G" || letters[t] == "M") ? 4000 : 4095;
+      bit top = (letters[t] == "H" || letters[t] == "G");
+      bit bottom = (letters[t] == "L" || letters[t] == "M");
+      for (int r = 0; r < 8; r++)
+        samples[r] = ((r < 4) ? top : bottom) ? level : 0;
+      columns.push_back(stim.pack_column(samples));
+    end
+    return columns;
+  endfunction
+
+  // One tile whose costs are known ahead. The model must give the record
+  // that the definition gives for them.
+  task automatic cost_case(costs_t costs, string letters = "");
+    columns_t columns;
+    int best;
+    int position;
+    int second;
+    bit flag;
+
+    columns = (letters.len() > 0) ? lettered_tile(letters) : small_cost_tile(costs);
+    push_tile(columns);
+    defined_record(costs, best, position, second, flag);
+    if (model.best_cost != best || model.best_position != position || model.second_valid != flag ||
+        model.second_cost != second)
+      report_error($sformatf("costs %p: model gives best %0d at %0d, second %0d flag %0d, not %0d at %0d, %0d flag %0d",
+                             costs, model.best_cost, model.best_position, model.second_cost, model.second_valid, best,
+                             position, second, flag));
+
+    if (model.segment_rows() > 1) begin
+      logic [24:0] field = {model.second_valid, model.second_cost[23:0]};
+      second_records[record_bank]++;
+      second_ones[record_bank] |= field;
+      second_zeros[record_bank] |= ~field;
+    end
+  endtask
+
+  task automatic table_case(costs_t costs, int best, int position, int second, bit flag);
+    cost_case(costs);
+    if (model.best_cost != best || model.best_position != position || model.second_cost != second ||
+        model.second_valid != flag)
+      report_error($sformatf("example %p: best %0d at %0d, second %0d flag %0d", costs, model.best_cost,
+                             model.best_position, model.second_cost, model.second_valid));
+  endtask
+
+  function automatic costs_t random_costs(int width, int spread, int high = 4095);
+    costs_t costs;
+    int low = stim.range(-4095, high - spread);
+    for (int p = 0; p < width; p++)
+      costs.push_back(low + stim.range(0, spread));
+    return costs;
+  endfunction
+
+  function automatic costs_t falling_costs(int width, int start, int step);
+    costs_t costs;
+    for (int p = 0; p < width; p++)
+      costs.push_back(start - step * p);
+    return costs;
+  endfunction
+
+  // Ties at the best, equal costs, falling costs, a best at the last
+  // position, and a first later cost above and below the cleared second.
+  task automatic shaped_cases();
+    costs_t costs;
+
+    cost_case('{9, 4, 7, 4, 8});
+    cost_case('{6, 2, 5, 2});
+    cost_case('{3});
+    repeat (12) costs.push_back(-37);
+    cost_case(costs);
+    cost_case(falling_costs(30, 100, 7));
+    cost_case('{50, 40, 60, 45, 41, 39});
+    cost_case('{1, 9});
+    cost_case('{-5, -3});
+    cost_case('{5, 1, 5, 3, 3});
+    cost_case('{-4095, 4095, -4095});
+    cost_case('{4095, 2048, -1});
+  endtask
+
+  task automatic test_second_best();
+    int segments[3] = '{3, 2, 1};
+
+    second_ones = '{0, 0};
+    second_zeros = '{0, 0};
+    second_records = '{0, 0};
+    small_cost_setup();
+
+    // the interface's examples
+    small_cost_segment(3);
+    table_case('{10, 5, 12}, 5, 1, 10, 1);
+    table_case('{4, 4}, 4, 0, 4, 1);
+    table_case('{7, 7, 7}, 7, 0, 7, 1);
+    table_case('{3, 9, 6}, 3, 0, 6, 1);
+    table_case('{-2, -8}, -8, 1, -2, 1);
+    table_case('{7}, 7, 0, 0, 0);
+    wait_idle();
+    ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST");
+    ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS");
+
+    // Bank-mode tiles back to back. With the output held, both banks keep a
+    // pending record.
+    foreach (segments[s]) begin
+      small_cost_segment(segments[s]);
+      ready_block = 1;
+      cost_case('{3, 8});
+      cost_case('{5});
+      cost_case('{-6, -9});
+      cost_case('{-1});
+      repeat (300) @(posedge clk);
+      ready_block = 0;
+      ready_percent = 100 - 25 * s;
+      shaped_cases();
+      for (int i = 0; i < 8; i++)
+        cost_case(random_costs(stim.range(1, 12), (i % 2 == 0) ? 4 : 4000));
+      wait_idle();
+    end
+
+    // tiles over both banks
+    ready_percent = 70;
+    small_cost_segment(1);
+    cost_case(random_costs(300, 200));
+    cost_case(random_costs(2, 9));
+    wait_idle();
+    small_cost_segment(2);
+    cost_case(random_costs(700, 3000));
+    cost_case(random_costs(1, 9));
+    wait_idle();
+
+    // one-row bypass tiles
+    small_cost_segment(0);
+    ready_percent = 50;
+    cost_case('{-3, -9});
+    cost_case('{-4});
+    cost_case('{-8, -8, 0});
+    cost_case('{0, -2, -2});
+    cost_case(falling_costs(20, 0, 3));
+    for (int i = 0; i < 6; i++)
+      cost_case(random_costs(stim.range(1, 12), 6, 0));
+    wait_idle();
+    ready_percent = 100;
+
+    // Saturation: a cost above 0x7FFFFF or below -0x800000 ties with another
+    // that saturates the same way.
+    saturation_setup();
+    for (int pass = 0; pass < 2; pass++) begin
+      cost_case('{8388607, 8388607, 8388607}, "HHHHGG");
+      cost_case('{-8386560, -8388608, -8388608, -8388608, -8388608}, "ZZLLLLMM");
+      cost_case('{8288280, 8388607, 8388607}, "LHHHHG");
+      cost_case('{8388607, 8288280, -65520, -8388608, -8388608}, "HHHHLLLL");
+      cost_case('{8321040}, "HHZZ");
+      cost_case('{-8388608, -8388608}, "ZLLLL");
+      cost_case('{8388607, 8388607}, "GHHHH");
+      if (pass == 0)
+        cost_case('{-8386560}, "ZZLL");
+    end
+    wait_idle();
+
+    $display("second-best records from bank 0: %0d, bank 1: %0d; bits 88:64 seen high %h %h, low %h %h",
+             second_records[0], second_records[1], second_ones[0], second_ones[1], second_zeros[0] & 25'h1FF_FFFF,
+             second_zeros[1] & 25'h1FF_FFFF);
+    for (int b = 0; b < 2; b++)
+      if (second_ones[b] != 25'h1FF_FFFF || (second_zeros[b] & 25'h1FF_FFFF) != 25'h1FF_FFFF)
+        report_error($sformatf("records from bank %0d leave bits 88:64 %h never high or %h never low", b,
+                               ~second_ones[b] & 25'h1FF_FFFF, ~second_zeros[b] & 25'h1FF_FFFF));
+
+    reset_in_tile();
+  endtask
+
+  // A core reset cuts a tile whose second-best cost is set. The first tile
+  // after it has one position, so its record must carry bits 88:64 at 0.
+  task automatic reset_in_tile();
+    longint received_before;
+
+    small_cost_setup();
+    small_cost_segment(3);
+    ready_percent = 100;
+    received_before = beats_received;
+    cost_case(random_costs(400, 50));
+    while (tile_queue.size() > 150)
+      @(posedge clk);
+    if (beats_received != received_before)
+      report_error("the tile cut by the reset has sent results");
+    #0.41;
+    core_reset_pulse(6.3);
+    repeat (4) @(posedge ring_clk);
+    ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP after core reset");
+
+    small_cost_setup();
+    small_cost_segment(3);
+    cost_case('{1234});
+    cost_case('{-7, 2, 40});
+    wait_idle();
+    ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST after core reset");
+    ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS after core reset");
+    ring_expect(ADDRESS_TILES, 2, "TILES after core reset");
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     #0.1;
     start_up();
@@ -1655,6 +1938,7 @@
       "mbist": test_mbist(0);
       "mbist_fault": test_mbist(1);
       "widths": test_widths();
+      "second_best": test_second_best();
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(posedge clk);
