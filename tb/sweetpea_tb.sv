// Self-checking testbench of the block
`timescale 1ns/1ps

module sweetpea_tb;

  import sweetpea_model::*;
  import sweetpea_stimulus::*;

  localparam logic [7:0] NODE = 8'h2A;
  localparam int CMD_WRITE = 8'h01;
  localparam int CMD_READ = 8'h02;
  localparam int CMD_POLL = 8'h03;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_OK = 2;
  localparam int STATUS_ERROR = 3;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic [127:0] tile_data = '0;
  logic tile_valid = 0;
  logic tile_last = 0;
  logic tile_coef = 0;
  wire tile_ready;
  wire [127:0] result_data;
  wire result_valid;
  wire result_last;
  logic result_ready = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_en = 0;
  wire mbist_done;
  wire mbist_fail;

  sweetpea dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_data(tile_data),
    .tile_valid(tile_valid),
    .tile_last(tile_last),
    .tile_coef(tile_coef),
    .tile_ready(tile_ready),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_ready(result_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(NODE),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  engine model = new;
  stimulus stim = new(1);
  stimulus traffic = new(2);

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real watchdog_us = 200.0;

  // Clocks. The high phase is rounded down to the picosecond so that the
  // two phases add up to the exact period.
  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against the core clock.
  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // failure handling
  int error_count = 0;

  task automatic finish_fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
  endfunction

  always @(posedge clk)
    if (error_count >= 5)
      finish_fail("too many errors");

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    finish_fail("watchdog");
  end

  // reset gating of the stream handshakes
  always @(posedge clk)
    if (!rst_n && (tile_ready || result_valid))
      report_error($sformatf("tile_ready=%0d result_valid=%0d while rst_n is low", tile_ready, result_valid));

  always @(negedge rst_n) begin
    #0.01;
    if (!rst_n && (tile_ready || result_valid))
      report_error("tile_ready or result_valid high just after rst_n fell");
  end

  // Tile driver. A presented beat stays until it is taken.
  typedef struct {
    logic [127:0] data;
    bit last;
    bit coef;
  } tile_beat_t;

  tile_beat_t tile_queue [$];
  int tile_valid_percent = 100;
  bit idle_noise = 0;
  longint tile_beats_taken = 0;
  longint tile_blocked_cycles = 0;
  real first_beat_time = -1.0;

  always @(posedge clk) begin
    bit hold;
    hold = tile_valid && !tile_ready;
    if (tile_valid && tile_ready) begin
      if (tile_queue.size() > 0)
        void'(tile_queue.pop_front());
      tile_beats_taken++;
      if (first_beat_time < 0)
        first_beat_time = $realtime;
    end
    if (hold && rst_n)
      tile_blocked_cycles++;
    if (tile_queue.size() > 0 && (hold || traffic.chance(tile_valid_percent))) begin
      tile_valid <= 1;
      tile_data <= tile_queue[0].data;
      tile_last <= tile_queue[0].last;
      tile_coef <= tile_queue[0].coef;
    end else begin
      tile_valid <= 0;
      if (idle_noise) begin
        tile_data <= {traffic.next(), traffic.next(), traffic.next(), traffic.next()};
        tile_last <= traffic.next() % 2;
        tile_coef <= traffic.next() % 2;
      end else begin
        tile_data <= '0;
        tile_last <= 0;
        tile_coef <= 0;
      end
    end
  end

  // Result monitor. Every beat is compared with the model's beats in order.
  beat_t expect_queue [$];
  logic [127:0] received [$];
  longint beat_cycles [$];
  longint last_cycles [$];
  real last_times [$];
  longint beats_received = 0;
  int ready_percent = 100;
  bit ready_block = 0;

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      beats_received++;
      beat_cycles.push_back(cycle);
      received.push_back(result_data);
      if (result_last) begin
        last_cycles.push_back(cycle);
        last_times.push_back($realtime);
      end
      if (expect_queue.size() == 0)
        report_error($sformatf("unexpected result beat %h last %0d", result_data, result_last));
      else begin
        beat_t expected;
        expected = expect_queue.pop_front();
        if (result_data !== expected.data || result_last !== expected.last)
          report_error($sformatf("result beat %0d: got %h last %0d, expected %h last %0d",
                                 beats_received - 1, result_data, result_last, expected.data, expected.last));
      end
    end
    result_ready <= !ready_block && traffic.chance(ready_percent);
  end

  // Ring driver. Entries carry the valid bit in bit 8; every packet is
  // followed by at least one idle entry.
  logic [8:0] ring_queue [$];
  bit ring_background = 0;

  function automatic void ring_push(logic [7:0] packet[$], int gap);
    foreach (packet[i])
      ring_queue.push_back({1'b1, packet[i]});
    for (int i = 0; i < gap; i++)
      ring_queue.push_back(9'h000);
  endfunction

  function automatic void push_other_packet();
    logic [7:0] packet[$];
    logic [7:0] node;
    int length = traffic.range(2, 10);
    do
      node = traffic.next();
    while (node == NODE);
    packet.push_back(node);
    for (int i = 1; i < length; i++)
      packet.push_back(traffic.next());
    ring_push(packet, traffic.range(1, 3));
  endfunction

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0)
      {ring_in_valid, ring_in_data} <= ring_queue.pop_front();
    else begin
      ring_in_valid <= 0;
      ring_in_data <= idle_noise ? traffic.next() : 0;
    end
    if (ring_background && ring_queue.size() == 0)
      push_other_packet();
  end

  // Ring monitor. Every byte must leave one ring cycle later, unchanged
  // except for the five answer bytes of a POLL to this node.
  bit ring_check = 0;
  logic previous_valid = 0;
  logic [7:0] previous_data = 0;
  bit previous_answer = 0;
  int previous_index = 0;
  int ring_index = 0;
  logic [7:0] packet_node = 0;
  logic [7:0] packet_command = 0;
  logic [7:0] answer [5];
  int poll_count = 0;
  longint ring_bytes_checked = 0;

  always @(posedge ring_clk) begin
    int index;
    if (ring_check) begin
      if (ring_out_valid !== previous_valid)
        report_error($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, previous_valid));
      else if (previous_valid) begin
        if (previous_answer) begin
          answer[previous_index - 2] = ring_out_data;
          if (previous_index == 6)
            poll_count++;
        end else if (ring_out_data !== previous_data)
          report_error($sformatf("ring byte %h forwarded as %h", previous_data, ring_out_data));
        else
          ring_bytes_checked++;
      end
    end

    index = (ring_in_valid && previous_valid) ? ring_index + 1 : 0;
    if (ring_in_valid && index == 0)
      packet_node = ring_in_data;
    if (ring_in_valid && index == 1)
      packet_command = ring_in_data;
    ring_index = index;
    previous_answer = ring_in_valid && packet_node == NODE && packet_command == CMD_POLL && index >= 2 && index <= 6;
    previous_index = index;
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    ring_check = 1;
  end

  // ring accesses
  task automatic ring_wait_sent();
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  // One process serves every access to this node: it sends the packet and
  // polls until the answer is no longer BUSY.
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_POLL = 2;
  localparam int REQUEST_FINISH = 3;

  typedef struct {
    int kind;
    int address;
    int unsigned data;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_requests_made = 0;
  int ring_requests_done = 0;
  int ring_answer_status = 0;
  int unsigned ring_answer_data = 0;

  initial forever begin
    ring_request_t request;
    logic [7:0] packet[$];
    int polls;
    int polls_seen;
    while (ring_requests.size() == 0)
      @(posedge ring_clk);
    request = ring_requests.pop_front();
    if (request.kind == REQUEST_WRITE) begin
      packet = '{NODE, CMD_WRITE, 8'(request.address), request.data[7:0], request.data[15:8], request.data[23:16],
                 request.data[31:24]};
      ring_push(packet, 1);
    end else if (request.kind == REQUEST_READ) begin
      packet = '{NODE, CMD_READ, 8'(request.address)};
      ring_push(packet, 1);
    end
    polls = 0;
    do begin
      polls_seen = poll_count;
      packet = '{NODE, CMD_POLL, 8'(traffic.next()), 8'(traffic.next()), 8'(traffic.next()), 8'(traffic.next()),
                 8'(traffic.next())};
      ring_push(packet, 1);
      while (poll_count == polls_seen)
        @(posedge ring_clk);
      polls++;
    end while (request.kind != REQUEST_POLL && answer[0] == STATUS_BUSY && polls < 40);
    ring_answer_status = answer[0];
    ring_answer_data = {answer[4], answer[3], answer[2], answer[1]};
    ring_requests_done++;
  end

  task automatic ring_request(int kind, int address, int unsigned data, output int status, output int unsigned answer_data);
    ring_request_t request;
    int number;
    request.kind = kind;
    request.address = address;
    request.data = data;
    ring_requests_made++;
    number = ring_requests_made;
    ring_requests.push_back(request);
    while (ring_requests_done < number)
      @(posedge ring_clk);
    status = ring_answer_status;
    answer_data = ring_answer_data;
  endtask

  task automatic ring_poll(output int status, output int unsigned data);
    ring_request(REQUEST_POLL, 0, 0, status, data);
  endtask

  task automatic ring_finish(output int status, output int unsigned data);
    ring_request(REQUEST_FINISH, 0, 0, status, data);
  endtask

  task automatic ring_write_raw(int address, int unsigned data, output int status);
    int unsigned answer_data;
    ring_request(REQUEST_WRITE, address, data, status, answer_data);
    if (status == STATUS_OK && answer_data != 0)
      report_error($sformatf("POLL after WRITE %h gave data %h", address, answer_data));
  endtask

  task automatic ring_write(int address, int unsigned data);
    int status;
    ring_write_raw(address, data, status);
    if (status != STATUS_OK)
      report_error($sformatf("WRITE %h answered status %0d", address, status));
    model.write_register(address, data);
  endtask

  task automatic ring_read(int address, output int unsigned data);
    int status;
    ring_request(REQUEST_READ, address, 0, status, data);
    if (status != STATUS_OK)
      report_error($sformatf("READ %h answered status %0d", address, status));
  endtask

  task automatic ring_expect(int address, int unsigned expected, string what);
    int unsigned data;
    ring_read(address, data);
    if (data != expected)
      report_error($sformatf("%s (address %h): read %h, expected %h", what, address, data, expected));
  endtask

  // register values
  function automatic int unsigned op_value(int map, int reduce, int segment, int kind, bit best, int shift, int span);
    return map | (reduce << 4) | (segment << 8) | (kind << 12) | (int'(best) << 16) | (shift << 20) | (span << 24);
  endfunction

  function automatic int unsigned slot_value(int offset, bit stride, int half, bit magnitude, int reference,
                                             logic [7:0] mask, logic [7:0] alternative);
    return offset | (int'(stride) << 5) | (half << 6) | (int'(magnitude) << 7) | (reference << 8) |
           (int'(mask) << 16) | (int'(alternative) << 24);
  endfunction

  task automatic set_register(int address, int unsigned value);
    if (model.read_register(address) != value)
      ring_write(address, value);
  endtask

  task automatic set_slots(int unsigned slots[5]);
    for (int s = 0; s < 5; s++)
      set_register(ADDRESS_SLOT + s, slots[s]);
  endtask

  // tiles
  function automatic void push_coefficient_beats();
    for (int c = 0; c < 8; c++) begin
      tile_beat_t beat;
      beat.data = stim.coefficient_column(c);
      beat.last = 0;
      beat.coef = 1;
      tile_queue.push_back(beat);
      model.coefficient_beat(beat.data);
    end
  endfunction

  // Result banks as seen from the stream. Each tile with 2- to 8-row
  // segments fills words from the bank after the previous tile's last one,
  // and closes a bank when it is full or when the tile ends.
  int fill_bank = 0;
  int record_bank = 0;

  function automatic void follow_banks();
    int words = (model.results.size() + 3) / 4;
    int banks = (words + 255) / 256;
    if (model.segment_rows() == 1 || words == 0)
      return;
    record_bank = (fill_bank + banks - 1) % 2;
    fill_bank = (fill_bank + banks) % 2;
  endfunction

  function automatic void push_tile(columns_t columns);
    foreach (columns[t]) begin
      tile_beat_t beat;
      beat.data = columns[t];
      beat.last = (t == columns.size() - 1);
      beat.coef = 0;
      tile_queue.push_back(beat);
    end
    model.run_tile(columns);
    follow_banks();
    while (model.produced.size() > 0)
      expect_queue.push_back(model.produced.pop_front());
  endfunction

  task automatic wait_drained();
    while (tile_queue.size() > 0 || expect_queue.size() > 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_idle();
    int unsigned status;
    int polls = 0;
    wait_drained();
    do begin
      ring_read(ADDRESS_STATUS, status);
      model.coef_write_ignored = 0;
      polls++;
    end while (status[1] && polls < 20);
    if (status[1])
      report_error("STATUS.busy stays high after the last result");
  endtask

  task automatic check_status(int unsigned expected_low, string what);
    int unsigned status;
    ring_read(ADDRESS_STATUS, status);
    if (status != expected_low)
      report_error($sformatf("%s: STATUS %h, expected %h", what, status, expected_low));
    model.coef_write_ignored = 0;
  endtask

  // Measuring rule for the bank-mode figures: results leave in bursts when a
  // bank drains, so the rate comes from the steady-state tile period (the
  // cycles between successive result_last beats of tiles sent back to back).
  // Two tile widths give rate = (period(W2) - period(W1)) / (results(W2) -
  // results(W1)), which cancels the fixed per-tile overhead, printed as a
  // second figure.
  function automatic real steady_rate(int w1_first, int w2_first, int results1, int results2, output real overhead);
    real period1 = real'(last_cycles[w1_first + 1] - last_cycles[w1_first]);
    real period2 = real'(last_cycles[w2_first + 1] - last_cycles[w2_first]);
    real rate = (period2 - period1) / real'(results2 - results1);
    overhead = period1 - rate * real'(results1);
    $display("periods %0.1f cycles for %0d results, %0.1f cycles for %0d results", period1, results1, period2, results2);
    return rate;
  endfunction

  // resets
  task automatic start_up();
    model.reset();
    fill_bank = 0;
    stim = new(seed);
    traffic = new(seed + 1000);
    ring_rst_n = 0;
    rst_n = 0;
    #21.3;
    ring_rst_n = 1;
    #7.9;
    rst_n = 1;
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic core_reset_pulse(real width_ns);
    rst_n = 0;
    tile_queue.delete();
    expect_queue.delete();
    model.reset();
    fill_bank = 0;
    #(width_ns);
    rst_n = 1;
  endtask

  // ------------------------------------------------------------------
  // workload: continuous 8x8 SAD search
  // ------------------------------------------------------------------
  task automatic test_workload();
    columns_t columns;
    int widths[$] = '{576, 576, 576, 1024, 1024, 1024, 1024, 576};
    int positions[$];
    real overhead;
    real rate;
    real peak_start;
    real peak_end;
    real idle_start;
    real idle_end;
    int unsigned value;

    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 8));
    set_register(ADDRESS_SLOT + 0, slot_value(12, 0, 0, 0, 0, 8'hFF, 8'h00));
    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(0);
    push_coefficient_beats();

    // tiles back to back; the block changes ahead of tile 6
    first_beat_time = -1.0;
    last_cycles.delete();
    received.delete();
    foreach (widths[i]) begin
      int position = stim.range(0, widths[i] - 8);
      if (i == 6) begin
        stim.random_coefficients(0);
        push_coefficient_beats();
      end
      columns = stim.textured_tile(widths[i], position);
      push_tile(columns);
      positions.push_back(position);
    end
    wait_drained();
    peak_start = first_beat_time;
    peak_end = last_times[last_times.size() - 1];

    // each record names its own block's position
    begin
      int tile = 0;
      foreach (received[i])
        if (received[i][127]) begin
          if (received[i][41:32] != positions[tile] || received[i][23:0] != 0)
            report_error($sformatf("tile %0d: best candidate %0d cost %0d, block placed at %0d",
                                   tile, received[i][41:32], received[i][23:0], positions[tile]));
          tile++;
        end
      if (tile != widths.size())
        report_error($sformatf("%0d records for %0d tiles", tile, widths.size()));
    end

    // steady-state rate
    rate = steady_rate(1, 4, widths[1] - 7, widths[4] - 7, overhead);
    $display("FIGURE sad_cycles_per_candidate %0.4f", rate);
    $display("FIGURE sad_tile_overhead_cycles %0.1f", overhead);
    $display("FIGURE peak_start_ns %0.3f", peak_start);
    $display("FIGURE peak_end_ns %0.3f", peak_end);

    ring_expect(ADDRESS_TILES, model.read_register(ADDRESS_TILES), "TILES");
    ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST");
    ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS");

    // idle: core clock running, ring traffic, no tile in flight
    idle_start = $realtime;
    ring_background = 1;
    while ($realtime < idle_start + 2200.0) begin
      ring_read(ADDRESS_ID, value);
      if (value != ID_VALUE)
        report_error($sformatf("ID read %h during idle", value));
      repeat (100) @(posedge ring_clk);
    end
    ring_background = 0;
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    check_status(0, "STATUS after the idle stretch");

    inexact_searches();
    best_update();
  endtask

  // Best-candidate update latency. In a one-row tile the record beat follows
  // the last data beat by exactly the update's latency. The block sits at
  // the last position, so a record taken before its update would name an
  // earlier one.
  task automatic best_update();
    columns_t columns;
    longint gap = 0;

    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_PAIR, 1, 0, 8));
    stim.random_coefficients(0);
    push_coefficient_beats();
    ready_percent = 100;
    beat_cycles.delete();
    received.delete();
    for (int i = 0; i < 3; i++) begin
      int width = stim.range(24, 64);
      columns = stim.textured_tile(width, width - 8);
      push_tile(columns);
      if (model.best_position != width - 8)
        report_error($sformatf("best position %0d, not the last position %0d", model.best_position, width - 8));
    end
    wait_drained();

    foreach (received[i])
      if (received[i][127] && i > 0 && beat_cycles[i] - beat_cycles[i - 1] > gap)
        gap = beat_cycles[i] - beat_cycles[i - 1];
    if (gap == 0)
      report_error("no record beat follows a data beat");
    else
      $display("FIGURE best_update_cycles %0d", gap);
  endtask

  // Searches whose block is disturbed or missing, so that record costs take
  // many values, and multiply searches, whose negative and saturated costs
  // set the upper cost bits. Records leave from both result banks, and
  // BEST_COST and BEST_POS are read after each tile that runs alone.
  int unsigned cost_ones[2];
  int unsigned cost_zeros[2];
  int bank_records[2];

  task automatic search_tile(columns_t columns, bit alone);
    push_tile(columns);
    bank_records[record_bank]++;
    cost_ones[record_bank] |= model.best_cost_register;
    cost_zeros[record_bank] |= ~model.best_cost_register & 32'hFF_FFFF;
    if (alone) begin
      wait_drained();
      ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST");
      ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS");
    end
  endtask

  task automatic inexact_searches();
    columns_t columns;
    int noise[$] = '{1, 3, 6, 12, 25, 50, 100, 200, 400, 800, 1600, 3200};

    cost_ones = '{0, 0};
    cost_zeros = '{0, 0};
    bank_records = '{0, 0};

    // SAD with a noisy block, then with none
    for (int i = 0; i < 16; i++) begin
      int width = stim.range(9, 160);
      int position = (i < noise.size()) ? stim.range(0, width - 8) : -1;
      ready_percent = (i % 3 == 2) ? 45 : 100;
      columns = stim.textured_tile(width, position, -1, (i < noise.size()) ? noise[i] : 0);
      search_tile(columns, 1);
    end

    // four-row segments give two results a position, so these tiles span
    // both banks, and the second pair runs back to back
    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 2, KIND_PAIR, 1, 0, 8));
    for (int i = 0; i < 4; i++) begin
      int width = stim.range(530, 1024);
      ready_percent = (i % 2 == 1) ? 60 : 100;
      columns = stim.textured_tile(width, stim.range(0, width - 8), -1, noise[2 * i + 3]);
      search_tile(columns, i < 2);
    end
    wait_drained();
    ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST after tiles back to back");
    ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS after tiles back to back");

    // multiply searches with signed coefficients, alone and back to back
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 1, 0, 8));
    stim.random_coefficients(1);
    push_coefficient_beats();
    for (int i = 0; i < 12; i++) begin
      if (i % 4 == 0)
        set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 1, 3 * (i / 4), 8));
      ready_percent = (i % 2 == 0) ? 70 : 100;
      columns = (i % 3 == 0) ? stim.random_tile(stim.range(8, 90)) : stim.textured_tile(stim.range(8, 90), -1);
      search_tile(columns, i % 4 != 1);
    end
    ready_percent = 100;

    $display("records from bank 0: %0d, bank 1: %0d; cost bits seen high %h %h, low %h %h", bank_records[0],
             bank_records[1], cost_ones[0], cost_ones[1], cost_zeros[0], cost_zeros[1]);
    for (int b = 0; b < 2; b++)
      if (cost_ones[b] != 32'hFF_FFFF || cost_zeros[b] != 32'hFF_FFFF)
        report_error($sformatf("records from bank %0d leave cost bits %h never high or %h never low", b,
                               ~cost_ones[b] & 32'hFF_FFFF, ~cost_zeros[b] & 32'hFF_FFFF));
  endtask

  // ------------------------------------------------------------------
  // filter: 8x4 kernel with up steps
  // ------------------------------------------------------------------
  task automatic test_filter();
    columns_t columns;
    int widths[$] = '{576, 576, 576, 1024, 1024, 1024};
    int upsteps[$] = '{32'h0001_000A, 32'h0003_0014, 32'h0007_0000, 32'h0002_0005, 32'h0001_0100, 32'h0005_0003};
    real overhead;
    real rate;

    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 0, 7, 4));
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();

    // up steps in mid-tile
    foreach (upsteps[i]) begin
      set_register(ADDRESS_UPSTEP, upsteps[i]);
      if (i == 3)
        set_register(ADDRESS_SLOT + 0, slot_value(2, 1, 1, 0, 0, 8'hFF, 8'h00));
      columns = stim.random_tile(stim.range(20, 90));
      push_tile(columns);
      wait_idle();
    end

    // steady state
    set_register(ADDRESS_UPSTEP, 0);
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();
    last_cycles.delete();
    foreach (widths[i]) begin
      columns = stim.random_tile(widths[i]);
      push_tile(columns);
    end
    wait_drained();
    rate = steady_rate(1, 4, widths[1] - 3, widths[4] - 3, overhead);
    $display("FIGURE kernel_cycles_per_output %0.4f", rate);
    $display("FIGURE kernel_tile_overhead_cycles %0.1f", overhead);
  endtask

  // ------------------------------------------------------------------
  // segments: every segment size and reduce operation
  // ------------------------------------------------------------------
  int segment_cases = 24;

  task automatic test_segments();
    columns_t columns;
    int unsigned slots[5];
    longint first;
    longint last;
    int beats;

    stim.random_coefficients(1);
    push_coefficient_beats();

    // segment sizes in the outer order, then reduce operations, then single
    // and pair kinds
    for (int count = 0; count < segment_cases; count++) begin
      int segment = count / 6;
      int reduce = (count / 2) % 3;
      int variant = count % 2;
      int map = (variant == 0) ? (reduce == REDUCE_SUM ? MAP_MULTIPLY : stim.range(0, 3)) : (count % 4);
      int kind = (variant == 1) ? KIND_PAIR : KIND_SINGLE;
      int shift = (map == MAP_MULTIPLY) ? stim.range(0, 9) : stim.range(0, 2);
      for (int s = 0; s < 5; s++)
        slots[s] = slot_value(stim.range(0, 22), stim.next() % 2, stim.next() % 2, (count + s) % 3 == 0,
                              stim.range(0, 21), (stim.next() % 4 == 0) ? 8'(stim.next()) : 8'hFF, 8'h00);
      set_register(ADDRESS_OP, op_value(map, reduce, segment, kind, 0, shift, stim.range(1, 20)));
      if (count % 5 == 4)
        set_register(ADDRESS_CLAMP, {16'(stim.range(0, 3000)), 16'(stim.range(-3000, 100))});
      else if (count % 5 == 2)
        set_register(ADDRESS_CLAMP, {16'(stim.range(-50, 50)), 16'(stim.range(0, 200))});
      else
        set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
      set_slots(slots);
      if (count % 6 == 5) begin
        stim.random_coefficients(1);
        push_coefficient_beats();
      end
      columns = stim.random_tile(stim.range(21, 48));
      push_tile(columns);
      wait_idle();
    end

    // one-row steps, measured directly
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 4, 4));
    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    columns = stim.random_tile(600);
    beat_cycles.delete();
    push_tile(columns);
    wait_drained();
    beats = beat_cycles.size();
    first = beat_cycles[0];
    last = beat_cycles[beats - 1];
    $display("FIGURE row_cycles_per_step %0.4f", real'(last - first) / real'(beats - 1));

    sweep_lanes();
  endtask

  // Every lane reads every window column it can reach, as operand and as
  // reference, with one-row segments so that each row's result shows. Slot 0
  // steps by one column and slot 1 by two. Subtract checks the selects bit
  // for bit. Compare runs on clustered samples, and slot 0's reference is the
  // column of lane offset % 4, so that every lane meets A > REF, A = REF and
  // A < REF. A last pass takes the minimum of close differences.
  task automatic sweep_lanes();
    columns_t columns;

    set_register(ADDRESS_CLAMP, 32'h7FFF_8000);
    set_register(ADDRESS_UPSTEP, 0);
    for (int pass = 0; pass < 3; pass++) begin
      int map = (pass == 1) ? MAP_COMPARE : MAP_SUBTRACT;
      int reduce = (pass == 2) ? REDUCE_MIN : REDUCE_SUM;
      set_register(ADDRESS_OP, op_value(map, reduce, 0, KIND_PAIR, 0, 0, 1));
      for (int offset = 0; offset < 20; offset++) begin
        int reference0 = (map == MAP_SUBTRACT) ? 19 - offset : offset + offset % 4;
        int reference1 = (map == MAP_SUBTRACT) ? (3 * offset + 5) % 24 : offset + 2 * ((offset + 1) % 4);
        logic [7:0] mask = (offset % 5 == 4) ? 8'(stim.next()) : 8'hFF;
        set_register(ADDRESS_SLOT + 0, slot_value(offset, 0, 0, 0, reference0, 8'hFF, 8'h00));
        set_register(ADDRESS_SLOT + 1, slot_value(offset, 1, 1, offset % 2, reference1, mask, 8'h00));
        columns = (pass == 0) ? stim.random_tile(24) : stim.clustered_tile(24);
        push_tile(columns);
        wait_idle();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // demosaic: steering on edges of both polarities in both directions
  // ------------------------------------------------------------------
  function automatic int sample_of(columns_t columns, int row, int column);
    return columns[column][16 * row +: 12];
  endfunction

  // gradients in coefficient half 0, interpolation in half 1
  task automatic demosaic_setup();
    stim.clear_coefficients();
    stim.coefficients[3][0] = 1;
    stim.coefficients[3][2] = -1;
    stim.coefficients[2][0] = 1;
    stim.coefficients[4][0] = -1;
    stim.coefficients[3][4] = 1;
    stim.coefficients[3][6] = 1;
    stim.coefficients[2][5] = 1;
    stim.coefficients[4][5] = 1;
    push_coefficient_beats();

    // The center pixel x sits in window column 17 (span 5). Slot 0 gives
    // |G(3,x-1) - G(3,x+1)|, slot 2 gives |G(2,x) - G(4,x)|, and slot 4 averages
    // the pair of the flatter direction.
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_STEER, 0, 1, 5));
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 1, 0, 8'h08, 8'h00));
    set_register(ADDRESS_SLOT + 1, slot_value(0, 0, 0, 0, 0, 8'h00, 8'h00));
    set_register(ADDRESS_SLOT + 2, slot_value(17, 0, 0, 1, 0, 8'h14, 8'h00));
    set_register(ADDRESS_SLOT + 3, slot_value(0, 0, 0, 0, 0, 8'h00, 8'h00));
    set_register(ADDRESS_SLOT + 4, slot_value(16, 0, 1, 0, 0, 8'h08, 8'h14));
  endtask

  task automatic test_demosaic();
    columns_t columns;
    int edge_column = 18;

    demosaic_setup();

    // shapes 0 to 3 are edges, shape 4 is noise
    for (int shape = 0; shape < 5; shape++) begin
      bit vertical_edge = (shape < 2);
      if (shape < 4)
        columns = stim.edge_tile(36, shape, edge_column);
      else
        columns = stim.random_tile(36);
      received.delete();
      push_tile(columns);
      wait_idle();
      if (shape < 4)
        check_directions(columns, vertical_edge, edge_column);
    end

    // Random slots with one-row segments. The sink takes few beats, so that
    // stalls hold the pipeline while gradients and decisions are in flight.
    stim.random_coefficients(1);
    push_coefficient_beats();
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_STEER, 0, 4, 5));
    for (int s = 0; s < 5; s++)
      set_register(ADDRESS_SLOT + s, slot_value(stim.range(0, 19), stim.next() % 2, stim.next() % 2, stim.next() % 2,
                                                stim.range(0, 19), 8'(stim.next()) | 8'h01, 8'(stim.next())));
    ready_percent = 4;
    for (int i = 0; i < 3; i++) begin
      columns = stim.random_tile(stim.range(20, 40));
      push_tile(columns);
    end
    wait_idle();
    ready_percent = 100;

    steer_latency();
  endtask

  // A steer position takes its latency plus five cycles. Slot 3 issues three
  // cycles after slot 0, slot 4 one cycle after slot 3's result is in the
  // result register, and the next slot 0 one cycle after slot 4.
  localparam int STEER_ISSUE_CYCLES = 5;
  localparam int STEER_CHANGES = 150;

  // Positions of a demosaic_setup tile whose steering direction differs from
  // the position before, counting only those whose two interpolations differ.
  function automatic int direction_changes(columns_t columns);
    int changes = 0;
    bit previous;
    for (int p = 0; p + 5 <= columns.size(); p++) begin
      int x = p + 2;
      int horizontal_gradient = sample_of(columns, 3, x - 1) - sample_of(columns, 3, x + 1);
      int vertical_gradient = sample_of(columns, 2, x) - sample_of(columns, 4, x);
      int horizontal = (sample_of(columns, 3, x - 1) + sample_of(columns, 3, x + 1) + 1) >> 1;
      int vertical = (sample_of(columns, 2, x) + sample_of(columns, 4, x) + 1) >> 1;
      bit horizontal_chosen;
      horizontal_gradient = (horizontal_gradient < 0) ? -horizontal_gradient : horizontal_gradient;
      vertical_gradient = (vertical_gradient < 0) ? -vertical_gradient : vertical_gradient;
      horizontal_chosen = ((horizontal_gradient + 1) >> 1) < ((vertical_gradient + 1) >> 1);
      if (p > 0 && horizontal_chosen != previous && horizontal != vertical)
        changes++;
      previous = horizontal_chosen;
    end
    return changes;
  endfunction

  // Steer latency from the position period. The flatter direction changes at
  // about half the positions of these tiles, so a slot 4 that ran on an
  // earlier position's decision would give wrong results.
  task automatic steer_latency();
    columns_t columns;
    int widths[$] = '{36, 36, 36, 100, 100, 100};
    int changes = 0;
    int pairs = 0;
    real position_cycles;
    real overhead;

    demosaic_setup();
    last_cycles.delete();
    foreach (widths[i]) begin
      columns = stim.direction_tile(widths[i]);
      changes += direction_changes(columns);
      pairs += widths[i] - 5;
      push_tile(columns);
    end
    wait_drained();

    $display("steering changes direction at %0d of %0d consecutive positions", changes, pairs);
    if (changes < STEER_CHANGES)
      report_error($sformatf("steering changes direction only %0d times, at least %0d needed", changes,
                             STEER_CHANGES));

    position_cycles = steady_rate(1, 4, widths[1] - 4, widths[4] - 4, overhead);
    if (position_cycles != $floor(position_cycles))
      report_error($sformatf("steer position period %0.4f is not a whole number of cycles", position_cycles));
    else begin
      $display("FIGURE steer_position_cycles %0d", int'(position_cycles));
      $display("FIGURE steer_latency_cycles %0d", int'(position_cycles) - STEER_ISSUE_CYCLES);
    end
  endtask

  // Each position whose gradients see the edge must interpolate along it.
  task automatic check_directions(columns_t columns, bit vertical_edge, int edge_column);
    for (int p = 0; p + 5 <= columns.size(); p++) begin
      int x = p + 2;
      int horizontal = (sample_of(columns, 3, x - 1) + sample_of(columns, 3, x + 1) + 1) >> 1;
      int vertical = (sample_of(columns, 2, x) + sample_of(columns, 4, x) + 1) >> 1;
      bit crosses = (x - 1 < edge_column) && (edge_column <= x + 1);
      int got = $signed(received[p / 8][16 * (p % 8) +: 16]);
      if (vertical_edge && !crosses)
        continue;
      if (horizontal == vertical)
        report_error($sformatf("position %0d: both directions give %0d", p, horizontal));
      else if (got != (vertical_edge ? vertical : horizontal))
        report_error($sformatf("position %0d: result %0d, %s interpolation gives %0d", p, got,
                               vertical_edge ? "vertical" : "horizontal", vertical_edge ? vertical : horizontal));
    end
  endtask

  // ------------------------------------------------------------------
  // stalls on both streams
  // ------------------------------------------------------------------
  task automatic test_stalls();
    columns_t columns;

    stim.random_coefficients(1);
    push_coefficient_beats();
    set_register(ADDRESS_SLOT + 0, slot_value(15, 0, 0, 0, 0, 8'hFF, 8'h00));
    set_register(ADDRESS_SLOT + 1, slot_value(11, 1, 1, 0, 0, 8'hFF, 8'h00));

    // bank mode with random stalls
    tile_valid_percent = 60;
    ready_percent = 50;
    idle_noise = 1;
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 2, KIND_SINGLE, 0, 5, 5));
    for (int i = 0; i < 5; i++) begin
      columns = stim.random_tile(stim.range(30, 300));
      push_tile(columns);
    end
    wait_idle();

    // both result banks full
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 1, KIND_SINGLE, 0, 6, 4));
    ready_block = 1;
    tile_valid_percent = 90;
    columns = stim.random_tile(1024);
    push_tile(columns);
    columns = stim.random_tile(200);
    push_tile(columns);
    repeat (3500) @(posedge clk);
    if (result_valid !== 1'b1)
      report_error("no result offered while the banks are full");
    ready_block = 0;
    ready_percent = 40;
    wait_idle();

    // pair kind with stalls
    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 8));
    stim.random_coefficients(0);
    push_coefficient_beats();
    for (int i = 0; i < 3; i++) begin
      columns = stim.random_tile(stim.range(40, 160));
      push_tile(columns);
    end
    wait_idle();

    // one-row bypass with stalls
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 3, 2));
    ready_percent = 35;
    tile_valid_percent = 70;
    for (int i = 0; i < 4; i++) begin
      columns = stim.random_tile(stim.range(20, 200));
      push_tile(columns);
    end
    wait_idle();

    // One-row tiles with records, back to back. Each record must leave
    // ahead of the next tile's beats, and stalls in mid-tile must keep the
    // positions in step.
    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 0, KIND_SINGLE, 1, 0, 3));
    ready_percent = 30;
    tile_valid_percent = 90;
    for (int i = 0; i < 4; i++) begin
      columns = stim.random_tile(stim.range(10, 80));
      push_tile(columns);
    end
    wait_idle();

    // A one-row tile right after a bank-mode tile must wait for the banks.
    ready_block = 1;
    tile_valid_percent = 100;
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 0, 5, 4));
    columns = stim.random_tile(120);
    push_tile(columns);
    repeat (600) @(posedge clk);
    begin
      int unsigned status;
      ring_read(ADDRESS_STATUS, status);
      $display("STATUS %h with a bank-mode tile's results held back", status);
    end
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 3, 2));
    columns = stim.random_tile(40);
    push_tile(columns);
    repeat (400) @(posedge clk);
    ready_block = 0;
    ready_percent = 60;
    wait_idle();

    reader_stalls();
    if (beats_received == 0)
      report_error("no results");
  endtask

  // Output back-pressure in bursts stops the engine while the column reader
  // holds two fetched words. Odd widths and spans put the stops at every
  // column of a word and across tile boundaries, with the next tile's words
  // already waiting. One-row tiles stall at once, pair tiles take a column
  // every other cycle, and bank-mode tiles stall while the bank that they
  // must fill next still drains.
  task automatic reader_stalls();
    columns_t columns;
    int widths[$] = '{1, 2, 3, 5, 6, 7, 9, 11, 13, 17, 23, 31, 37, 45, 63, 101};
    int operations[3] = '{op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_SINGLE, 0, 4, 3),
                          op_value(MAP_SUBTRACT, REDUCE_SUM, 0, KIND_PAIR, 0, 0, 2),
                          op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 0, 6, 5)};

    ready_percent = 100;
    tile_valid_percent = 100;
    idle_noise = 0;
    foreach (operations[o]) begin
      set_register(ADDRESS_OP, operations[o]);
      for (int i = 0; i < widths.size(); i++) begin
        columns = stim.random_tile((o == 2) ? 8 * widths[i] + 5 : widths[i]);
        push_tile(columns);
      end
      while (tile_queue.size() > 0 || expect_queue.size() > 0) begin
        ready_block = traffic.chance(60);
        repeat (traffic.range(1, 13)) @(posedge clk);
      end
      ready_block = 0;
      wait_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // core reset alone in mid-traffic
  // ------------------------------------------------------------------
  task automatic test_core_reset();
    columns_t columns;
    columns_t short_columns;
    longint release_cycle;
    longint taken_before;

    ring_background = 1;
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 2, KIND_SINGLE, 0, 4, 4));
    set_register(ADDRESS_SLOT + 0, slot_value(14, 0, 0, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();
    ready_percent = 70;
    tile_valid_percent = 80;
    for (int i = 0; i < 3; i++) begin
      columns = stim.random_tile(400);
      push_tile(columns);
    end
    while (beats_received < 40)
      @(posedge clk);
    #0.317;

    // The tile that follows the reset uses the reset configuration: one-row
    // segments, span 1 and empty row masks, so every result is zero.
    rst_n = 0;
    tile_queue.delete();
    expect_queue.delete();
    model.reset();
    fill_bank = 0;
    tile_valid_percent = 100;
    repeat (3) @(negedge clk);
    short_columns = stim.random_tile(3);
    push_tile(short_columns);
    #4.41;
    rst_n = 1;
    release_cycle = cycle;
    taken_before = tile_beats_taken;
    while (tile_beats_taken == taken_before)
      @(posedge clk);
    $display("first tile beat after the reset taken %0d cycles after rst_n rose", cycle - release_cycle);
    wait_drained();
    repeat (4) @(posedge ring_clk);

    // registers are back at their reset values
    ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP after core reset");
    ring_expect(ADDRESS_CLAMP, 32'h7FFF_8000, "CLAMP after core reset");
    ring_expect(ADDRESS_SLOT + 0, 0, "SLOT0 after core reset");
    ring_expect(ADDRESS_TILES, 1, "TILES after core reset");

    // Ring coefficients without COEF_COMMIT stay in the shadow copy, so
    // this tile multiplies by the cleared active copy.
    stim.random_coefficients(1);
    for (int r = 0; r < 8; r++)
      ring_write(ADDRESS_COEF + 2 * r, stim.coefficient_word(r, 0));
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 2, KIND_SINGLE, 0, 0, 4));
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    columns = stim.random_tile(12);
    push_tile(columns);
    wait_idle();

    // After the commit, half 1 holds the zeros of the reset.
    ring_write(ADDRESS_COMMIT, 0);
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_PAIR, 0, 6, 4));
    set_register(ADDRESS_SLOT + 1, slot_value(13, 1, 1, 0, 0, 8'hFF, 8'h00));
    columns = stim.random_tile(12);
    push_tile(columns);
    wait_idle();

    // reprogram
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 1, KIND_SINGLE, 0, 2, 3));
    set_register(ADDRESS_SLOT + 0, slot_value(9, 1, 1, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();
    columns = stim.random_tile(5);
    push_tile(columns);
    columns = stim.random_tile(150);
    push_tile(columns);
    wait_idle();
    ring_background = 0;

    // With test_mode high the pin drives the reset directly.
    test_mode = 1;
    repeat (3) @(negedge clk);
    rst_n = 0;
    tile_queue.delete();
    expect_queue.delete();
    model.reset();
    fill_bank = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    repeat (4) @(posedge ring_clk);
    ring_expect(ADDRESS_TILES, 0, "TILES after a reset in test mode");
    ring_expect(ADDRESS_SLOT + 1, 0, "SLOT1 after a reset in test mode");
    scan_capture();
    test_mode = 0;

    // back in functional mode
    columns = stim.random_tile(40);
    push_tile(columns);
    wait_idle();
    ring_expect(ADDRESS_TILES, 3, "TILES after leaving test mode");
  endtask

  // Scan capture (test_mode high, scan_en low) must leave the block working
  // as in functional mode. The configuration registers and the port control
  // sit behind the always-open gate, which would stop here if its enable
  // followed test_mode instead of scan_en.
  task automatic scan_capture();
    columns_t columns;
    int unsigned patterns[2] = '{32'h3C96_A55A, 32'hC369_5AA5};

    for (int i = 0; i < 2; i++) begin
      ring_write(ADDRESS_CLAMP, patterns[i]);
      ring_expect(ADDRESS_CLAMP, patterns[i], "CLAMP in scan capture");
      ring_write(ADDRESS_UPSTEP, ~patterns[i]);
      ring_expect(ADDRESS_UPSTEP, ~patterns[i] & UPSTEP_MASK, "UPSTEP in scan capture");
      ring_write(ADDRESS_SLOT + 2, patterns[i]);
      ring_expect(ADDRESS_SLOT + 2, patterns[i] & SLOT_MASK, "SLOT2 in scan capture");
    end
    ring_expect(ADDRESS_ID, ID_VALUE, "ID in scan capture");

    // a filter tile and a search tile with its record
    ring_write(ADDRESS_CLAMP, 32'h7FFF_8000);
    ring_write(ADDRESS_UPSTEP, 32'h0002_0006);
    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 1, KIND_SINGLE, 0, 3, 4));
    set_register(ADDRESS_SLOT + 0, slot_value(15, 0, 1, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();
    ready_percent = 60;
    columns = stim.random_tile(37);
    push_tile(columns);
    wait_idle();
    ring_write(ADDRESS_UPSTEP, 0);
    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 8));
    set_register(ADDRESS_SLOT + 0, slot_value(12, 0, 0, 0, 0, 8'hFF, 8'h00));
    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(0);
    push_coefficient_beats();
    columns = stim.textured_tile(45, 20, -1, 30);
    push_tile(columns);
    wait_idle();
    ready_percent = 100;
    ring_expect(ADDRESS_TILES, 2, "TILES in scan capture");
    ring_expect(ADDRESS_BEST_COST, model.read_register(ADDRESS_BEST_COST), "BEST_COST in scan capture");
    ring_expect(ADDRESS_BEST_POS, model.read_register(ADDRESS_BEST_POS), "BEST_POS in scan capture");
    check_status(0, "STATUS in scan capture");
  endtask

  // ------------------------------------------------------------------
  // ring reset alone in mid-traffic
  // ------------------------------------------------------------------
  task automatic ring_reset_at(int edges_low, real offset_ns);
    ring_rst_n = 0;
    repeat (edges_low) @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1;
  endtask

  task automatic test_ring_reset();
    columns_t columns;
    logic [7:0] packet[$];
    int status;
    int unsigned data;
    int unsigned upstep = 32'h0000_0200;

    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 3, KIND_SINGLE, 0, 6, 4));
    set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    set_register(ADDRESS_UPSTEP, upstep);
    stim.random_coefficients(1);
    push_coefficient_beats();
    ready_percent = 30;
    tile_valid_percent = 40;
    columns = stim.random_tile(1024);
    push_tile(columns);
    ring_background = 1;
    repeat (30) @(posedge ring_clk);

    // reset in the middle of other nodes' packets
    #2.3;
    ring_reset_at(7, 1.9);
    repeat (20) @(posedge ring_clk);
    ring_background = 0;
    ring_wait_sent();
    @(posedge ring_clk);
    ring_poll(status, data);
    if (status != STATUS_IDLE || data != 0)
      report_error($sformatf("POLL after a ring reset: status %0d data %h", status, data));

    // A packet cut by the reset whose tail looks like a WRITE to this node.
    // The release moves by one edge each time so that the tail reaches the
    // decoder first whatever its synchronizer depth.
    for (int m = 1; m <= 3; m++) begin
      @(negedge ring_clk);
      ring_rst_n = 0;
      packet = '{8'h51, 8'h01, 8'h00, NODE, CMD_WRITE, ADDRESS_UPSTEP, 8'h55, 8'h00, 8'h01, 8'h00, 8'h00};
      ring_push(packet, 2);
      repeat (m) @(posedge ring_clk);
      #3.0;
      ring_rst_n = 1;
      ring_wait_sent();
      repeat (4) @(posedge ring_clk);
    end

    // An access in the first ring cycle after the reset ends: ring_rst_n
    // rises, two edges reach the decoder, and the READ starts at the third.
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    packet = '{NODE, CMD_READ, ADDRESS_ID};
    ring_push(packet, 1);
    ring_finish(status, data);
    if (status != STATUS_OK || data != ID_VALUE)
      report_error($sformatf("READ ID in the first cycle after a ring reset: status %0d data %h", status, data));

    // the cut packets wrote nothing, and the engine ran on
    ring_expect(ADDRESS_UPSTEP, upstep, "UPSTEP after cut packets");
    ready_percent = 100;
    tile_valid_percent = 100;
    wait_idle();
    ring_write(ADDRESS_SLOT + 3, 32'h1234_5678 & SLOT_MASK);
    ring_expect(ADDRESS_SLOT + 3, 32'h1234_5678 & SLOT_MASK, "SLOT3 after ring resets");
    columns = stim.random_tile(64);
    push_tile(columns);
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // registers over the ring
  // ------------------------------------------------------------------
  task automatic test_ring_regs();
    columns_t columns;
    int status;
    int unsigned data;
    int unsigned patterns[2] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5};
    int unsigned op_patterns[2];
    int read_only[$] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_MBIST_FAIL, ADDRESS_BEST_COST, ADDRESS_BEST_POS,
                         ADDRESS_TILES};
    real offsets[6] = '{-25.0, -9.0, 2.0, 14.0, 21.0, 12.5};
    real widths[6] = '{12.0, 14.0, 4.0, 15.0, 30.0, 3.0};
    logic [7:0] unknown_commands[$] = '{8'h00, 8'h04, 8'h41, 8'h42, 8'h43, 8'h81, 8'h82, 8'h83, 8'hFF};
    bit listed[int];

    // every single-bit variant of the three codes that is not a code itself
    foreach (unknown_commands[i])
      listed[int'(unknown_commands[i])] = 1;
    for (int code = CMD_WRITE; code <= CMD_POLL; code++)
      for (int b = 0; b < 8; b++) begin
        int variant = code ^ (1 << b);
        if ((variant < CMD_WRITE || variant > CMD_POLL) && !listed.exists(variant)) begin
          unknown_commands.push_back(8'(variant));
          listed[variant] = 1;
        end
      end

    // first POLL after the ring reset
    ring_poll(status, data);
    if (status != STATUS_IDLE || data != 0)
      report_error($sformatf("first POLL: status %0d data %h", status, data));

    // reset values
    ring_expect(ADDRESS_ID, ID_VALUE, "ID");
    ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP reset");
    ring_expect(ADDRESS_CLAMP, 32'h7FFF_8000, "CLAMP reset");
    ring_expect(ADDRESS_UPSTEP, 0, "UPSTEP reset");
    for (int s = 0; s < 5; s++)
      ring_expect(ADDRESS_SLOT + s, 0, "SLOT reset");
    ring_expect(ADDRESS_STATUS, 0, "STATUS reset");
    ring_expect(ADDRESS_MBIST_FAIL, 0, "MBIST_FAIL reset");
    ring_expect(ADDRESS_BEST_COST, 0, "BEST_COST reset");
    ring_expect(ADDRESS_BEST_POS, 0, "BEST_POS reset");
    ring_expect(ADDRESS_TILES, 0, "TILES reset");
    ring_expect(8'h04, 0, "unused address");
    ring_expect(8'hFF, 0, "unused address");

    // read and write, with every unused bit set
    op_patterns[0] = op_value(3, 2, 3, 2, 1, 15, 20) | ~OP_MASK;
    op_patterns[1] = op_value(2, 1, 2, 1, 0, 9, 13) | ~OP_MASK;
    for (int i = 0; i < 2; i++) begin
      ring_write(ADDRESS_OP, op_patterns[i]);
      ring_expect(ADDRESS_OP, op_patterns[i] & OP_MASK, "OP");
      ring_write(ADDRESS_OP, op_value(i, 3, 1, 3, 0, 2, 31 * i));
      ring_expect(ADDRESS_OP, model.read_register(ADDRESS_OP), "OP with reserved codes");
      ring_write(ADDRESS_CLAMP, patterns[i]);
      ring_expect(ADDRESS_CLAMP, patterns[i], "CLAMP");
      ring_write(ADDRESS_UPSTEP, ~patterns[i]);
      ring_expect(ADDRESS_UPSTEP, ~patterns[i] & UPSTEP_MASK, "UPSTEP");
      for (int s = 0; s < 5; s++) begin
        ring_write(ADDRESS_SLOT + s, patterns[i] ^ (32'h0101_0101 << s));
        ring_expect(ADDRESS_SLOT + s, (patterns[i] ^ (32'h0101_0101 << s)) & SLOT_MASK, "SLOT");
      end
    end

    // read-only and unused addresses take a write as a no-op
    foreach (read_only[i]) begin
      ring_write_raw(read_only[i], 32'hFFFF_FFFF, status);
      if (status != STATUS_OK)
        report_error($sformatf("WRITE to read-only %h answered %0d", read_only[i], status));
    end
    ring_write_raw(8'h30, 32'hFFFF_FFFF, status);
    if (status != STATUS_OK)
      report_error($sformatf("WRITE to an unused address answered %0d", status));
    ring_expect(ADDRESS_ID, ID_VALUE, "ID after write");
    ring_expect(ADDRESS_STATUS, 0, "STATUS after write");
    ring_expect(ADDRESS_MBIST_FAIL, 0, "MBIST_FAIL after write");
    ring_expect(ADDRESS_BEST_COST, 0, "BEST_COST after write");
    ring_expect(ADDRESS_BEST_POS, 0, "BEST_POS after write");
    ring_expect(ADDRESS_TILES, 0, "TILES after write");
    ring_expect(8'h30, 0, "unused address after write");

    // Unknown command codes, shaped as a WRITE, must start nothing. The POLL
    // answer keeps the last read, so a stray READ or WRITE would change it.
    ring_expect(ADDRESS_ID, ID_VALUE, "ID before unknown commands");
    foreach (unknown_commands[i]) begin
      logic [7:0] packet[$];
      int address = (i % 2 == 0) ? ADDRESS_CLAMP : ADDRESS_UPSTEP;
      packet = '{NODE, unknown_commands[i], 8'(address), 8'h11, 8'h22, 8'h33, 8'h44};
      ring_push(packet, 1);
      ring_poll(status, data);
      if (status != STATUS_OK || data != ID_VALUE)
        report_error($sformatf("command %h: POLL gave status %0d data %h, expected %0d and %h",
                               unknown_commands[i], status, data, STATUS_OK, ID_VALUE));
    end
    ring_expect(ADDRESS_CLAMP, model.read_register(ADDRESS_CLAMP), "CLAMP after unknown commands");
    ring_expect(ADDRESS_UPSTEP, model.read_register(ADDRESS_UPSTEP), "UPSTEP after unknown commands");

    // coefficients over the ring, then writes while the shadow is full
    stim.random_coefficients(1);
    for (int r = 0; r < 8; r++)
      for (int h = 0; h < 2; h++)
        ring_write(ADDRESS_COEF + 2 * r + h, stim.coefficient_word(r, h));
    check_status(0, "STATUS with a partial shadow");

    // Without a commit the first tile keeps the cleared active copy.
    ring_write(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 2, KIND_SINGLE, 0, 0, 4));
    ring_write(ADDRESS_CLAMP, 32'h7FFF_8000);
    ring_write(ADDRESS_UPSTEP, 0);
    ring_write(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
    columns = stim.random_tile(12);
    push_tile(columns);
    wait_idle();

    ring_write(ADDRESS_COMMIT, 0);
    check_status(1, "STATUS after COEF_COMMIT");
    ring_write(ADDRESS_COEF + 5, 32'h7F7F_7F7F);
    check_status(32'h11, "STATUS after a COEF write to a full shadow");
    check_status(1, "STATUS read again");
    ring_write(ADDRESS_COMMIT, 0);
    check_status(32'h11, "STATUS after a second COEF_COMMIT");

    // the tile swaps in the ring coefficients; beats for the next tile wait
    ring_write(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 0, KIND_PAIR, 0, 6, 6));
    ring_write(ADDRESS_CLAMP, 32'h7FFF_8000);
    ring_write(ADDRESS_UPSTEP, 0);
    ring_write(ADDRESS_SLOT + 0, slot_value(14, 0, 1, 0, 0, 8'hFF, 8'h00));
    ring_write(ADDRESS_SLOT + 1, slot_value(9, 1, 0, 0, 0, 8'hFF, 8'h00));
    columns = stim.random_tile(50);
    push_tile(columns);
    stim.random_coefficients(1);
    push_coefficient_beats();
    columns = stim.random_tile(50);
    push_tile(columns);
    wait_idle();
    check_status(0, "STATUS after the swaps");
    ring_expect(ADDRESS_TILES, 3, "TILES");

    // The swap left the shadow copy as it was, so one ring word and a
    // commit change only that word.
    ring_write(ADDRESS_COEF + 3, stim.next());
    ring_write(ADDRESS_COMMIT, 0);
    columns = stim.random_tile(30);
    push_tile(columns);
    wait_idle();

    // core reset pulses against an open WRITE
    foreach (offsets[i]) begin
      logic [7:0] packet[$];
      int unsigned value = 32'h1234_5678 + i;
      ring_wait_sent();
      @(negedge ring_clk);
      packet = '{NODE, CMD_WRITE, ADDRESS_CLAMP, value[7:0], value[15:8], value[23:16], value[31:24]};
      ring_push(packet, 1);
      // the last byte is sampled 75 ns after this point
      fork
        begin
          #(75.0 + offsets[i]);
          core_reset_pulse(widths[i]);
        end
        begin
          ring_wait_sent();
        end
      join
      repeat (5) @(posedge ring_clk);
      ring_finish(status, data);
      if (status != STATUS_ERROR || data != 0)
        report_error($sformatf("WRITE with a core reset at %0.1f ns (%0.1f ns wide): status %0d data %h",
                               offsets[i], widths[i], status, data));
      ring_expect(ADDRESS_CLAMP, 32'h7FFF_8000, "CLAMP after a reset against its WRITE");
      ring_expect(ADDRESS_TILES, 0, "TILES after core reset");
    end
    ring_write(ADDRESS_CLAMP, 32'h0123_FEDC);
    ring_expect(ADDRESS_CLAMP, 32'h0123_FEDC, "CLAMP after the resets");
  endtask

  // ------------------------------------------------------------------
  // memory self-test
  // ------------------------------------------------------------------
  task automatic test_mbist(bit fault);
    columns_t columns;
    longint start = cycle;
    int unsigned expected_bits = fault ? 32'h3FF : 0;

    @(posedge clk);
    mbist_en <= 1;
    while (mbist_done !== 1'b1 && cycle < start + 60000)
      @(posedge clk);
    if (mbist_done !== 1'b1)
      report_error("mbist_done never rose");
    $display("self-test took %0d cycles", cycle - start);
    if (cycle - start < 2560 || cycle - start > 2600)
      report_error($sformatf("self-test took %0d cycles, expected 2,560 and the drain", cycle - start));
    if (mbist_fail !== fault)
      report_error($sformatf("mbist_fail %0d, expected %0d", mbist_fail, fault));
    ring_expect(ADDRESS_MBIST_FAIL, expected_bits, "MBIST_FAIL");
    ring_expect(ADDRESS_STATUS, fault ? 32'hC : 32'h4, "STATUS during the self-test");
    if (mbist_done !== 1'b1)
      report_error("mbist_done fell while mbist_en is high");
    @(posedge clk);
    mbist_en <= 0;
    repeat (20) @(posedge clk);
    if (mbist_done !== 1'b0)
      report_error("mbist_done stays high after mbist_en fell");

    // the engine runs after the self-test
    if (!fault) begin
      set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 2, KIND_SINGLE, 0, 4, 4));
      set_register(ADDRESS_SLOT + 0, slot_value(16, 0, 0, 0, 0, 8'hFF, 8'h00));
      stim.random_coefficients(1);
      push_coefficient_beats();
      columns = stim.random_tile(100);
      push_tile(columns);
      wait_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // tile widths and per-tile coefficients
  // ------------------------------------------------------------------
  task automatic test_widths();
    columns_t columns;
    int widths[$] = '{1, 3, 5, 61, 62, 63, 1024};
    int positions[$];

    set_register(ADDRESS_OP, op_value(MAP_MULTIPLY, REDUCE_SUM, 1, KIND_SINGLE, 0, 5, 3));
    set_register(ADDRESS_SLOT + 0, slot_value(17, 0, 1, 0, 0, 8'hFF, 8'h00));
    stim.random_coefficients(1);
    push_coefficient_beats();

    // output blocked until the input fills
    ready_block = 1;
    tile_blocked_cycles = 0;
    foreach (widths[i]) begin
      columns = stim.random_tile(widths[i]);
      push_tile(columns);
    end
    repeat (5000) @(posedge clk);
    if (tile_blocked_cycles == 0)
      report_error("tile_ready never fell with the output blocked");
    $display("tile_ready low for %0d cycles with beats waiting", tile_blocked_cycles);
    ready_block = 0;
    ready_percent = 80;
    wait_idle();

    // SAD blocks, each with its own coefficient beats; block 2 appears twice
    // and the earlier copy must win
    ready_percent = 100;
    set_register(ADDRESS_OP, op_value(MAP_ABSDIFF, REDUCE_SUM, 3, KIND_PAIR, 1, 0, 8));
    set_register(ADDRESS_SLOT + 0, slot_value(12, 0, 0, 0, 0, 8'hFF, 8'h00));
    set_register(ADDRESS_SLOT + 1, slot_value(16, 0, 1, 0, 0, 8'hFF, 8'h00));
    received.delete();
    for (int i = 0; i < 6; i++) begin
      int position = (i * 11 + 3) % 57;
      stim.random_coefficients(0);
      push_coefficient_beats();
      columns = stim.textured_tile(64, position, (i == 2) ? position + 30 : -1);
      push_tile(columns);
      positions.push_back(position);
    end
    wait_idle();
    begin
      int tile = 0;
      foreach (received[i])
        if (received[i][127]) begin
          if (received[i][41:32] != positions[tile])
            report_error($sformatf("block %0d: best position %0d, placed at %0d", tile, received[i][41:32],
                                   positions[tile]));
          tile++;
        end
      if (tile != 6)
        report_error($sformatf("%0d records for 6 blocks", tile));
    end
  endtask

  // ------------------------------------------------------------------
  initial begin
    #0.1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "filter": test_filter();
      "segments": test_segments();
      "demosaic": test_demosaic();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_regs": test_ring_regs();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      "widths": test_widths();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    if (expect_queue.size() != 0)
      report_error($sformatf("%0d result beats never arrived", expect_queue.size()));
    if (error_count != 0)
      finish_fail($sformatf("%0d errors", error_count));
    $display("ring bytes checked %0d, result beats %0d, cycles %0d", ring_bytes_checked, beats_received, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
