// Scan shift, or load, capture and unload, of every chain of a stitched netlist, responses written for the script
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 1 << 17;
  localparam int CAPTURES = 256;
  localparam int INPUT_BITS = 149;

  logic clk = 0;
  logic ring_clk = 0;
  logic [7:0] scan_in = '0;
  logic scan_en = 1;
  logic [127:0] tile_data = '0;
  logic tile_valid = 0;
  logic tile_last = 0;
  logic tile_coef = 0;
  logic result_ready = 0;
  logic [7:0] ring_node_id = 8'h2A;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  wire [7:0] scan_out;
  wire tile_ready;
  wire [127:0] result_data;
  wire result_valid;
  wire result_last;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire mbist_done;
  wire mbist_fail;

  // test mode with both resets held off and the self-test idle
  sweetpea dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_rst_n(1'b1),
    .ring_node_id(ring_node_id),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run options
  string stimulus_file;
  string inputs_file;
  string clk_file;
  string ring_file;
  int cycles = 0;
  int capture = 0;
  real clk_period_ns = 10.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.7;

  logic [7:0] stimulus [0:DEPTH-1];
  logic [INPUT_BITS-1:0] inputs [0:CAPTURES-1];
  int captures = 0;
  int clk_handle;
  int ring_handle;
  bit clk_done = 0;
  bit ring_done = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("clk_response=%s", clk_file) ||
        !$value$plusargs("ring_response=%s", ring_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift_tb: +stimulus, +clk_response, +ring_response and +cycles are required");
      $finish;
    end
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("capture=%d", capture));
    if (cycles < 1 || cycles > DEPTH) begin
      $error("scan_shift_tb: +cycles=%0d outside 1 to %0d", cycles, DEPTH);
      $finish;
    end
    if (capture < 0 || capture >= cycles) begin
      $error("scan_shift_tb: +capture=%0d outside 0 to %0d", capture, cycles - 1);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    if (capture > 0) begin
      if (!$value$plusargs("inputs=%s", inputs_file)) begin
        $error("scan_shift_tb: +capture needs +inputs");
        $finish;
      end
      captures = cycles / (capture + 1);
      if (captures > CAPTURES) begin
        $error("scan_shift_tb: %0d captures, more than %0d", captures, CAPTURES);
        $finish;
      end
      $readmemb(inputs_file, inputs, 0, captures - 1);
    end
    clk_handle = $fopen(clk_file, "w");
    ring_handle = $fopen(ring_file, "w");
    if (clk_handle == 0 || ring_handle == 0) begin
      $error("scan_shift_tb: cannot write the response files");
      $finish;
    end
  end

  // clocks
  initial begin
    #(clk_period_ns);
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    #(clk_period_ns + ring_phase_ns);
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  // Capture
  // With +capture=K, every edge K, 2K+1, 3K+2 and so on captures, so that the
  // unload of one pattern is the load of the next. For each, scan_en drops just
  // after both domains have recorded the line before it and rises just after
  // that edge of both clocks. The checks below refuse a clock phase for which
  // that window misses an edge or takes in a record.
  // The stream and ring inputs take line n of +inputs as scan_en drops for
  // capture n, while both clocks are low, and hold it until the next capture.
  // Each value is printed by name so that the script can check the field order.
  int clk_edges = 0;
  int ring_edges = 0;
  int clk_records = 0;
  int ring_records = 0;

  function automatic bit capture_edge(int edge_number);
    return capture > 0 && (edge_number + 1) % (capture + 1) == 0;
  endfunction

  initial if (capture > 0) begin
    for (int edge_number = capture, n = 0; edge_number < cycles; edge_number += capture + 1, n++) begin
      wait (clk_records >= edge_number && ring_records >= edge_number);
      #0.1 scan_en = 0;
      {ring_node_id, ring_in_valid, ring_in_data, result_ready, tile_coef, tile_last, tile_valid, tile_data} =
        inputs[n];
      $display("scan_shift_tb: capture %0d inputs", n, " tile_data=%h", tile_data, " tile_valid=%h", tile_valid,
               " tile_last=%h", tile_last, " tile_coef=%h", tile_coef, " result_ready=%h", result_ready,
               " ring_node_id=%h", ring_node_id, " ring_in_data=%h", ring_in_data, " ring_in_valid=%h", ring_in_valid);
      wait (clk_edges > edge_number && ring_edges > edge_number);
      #0.1 scan_en = 1;
    end
  end

  always @(posedge clk) begin
    if (clk_edges < cycles && scan_en == capture_edge(clk_edges))
      $error("scan_shift_tb: scan_en %b at clk edge %0d", scan_en, clk_edges);
    clk_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_edges < cycles && scan_en == capture_edge(ring_edges))
      $error("scan_shift_tb: scan_en %b at ring_clk edge %0d", scan_en, ring_edges);
    ring_edges++;
  end

  // Each domain presents bit n before rising edge n and records scan_out at the
  // falling edge after it, so line n of a response is the output after edge n.
  initial begin
    #(clk_period_ns / 4);
    scan_in[6:0] = stimulus[0][6:0];
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (!scan_en)
        $error("scan_shift_tb: scan_en low at the clk record after edge %0d", n);
      $fwrite(clk_handle, "%b\n", scan_out[6:0]);
      clk_records++;
      if (n + 1 < cycles)
        scan_in[6:0] = stimulus[n + 1][6:0];
    end
    clk_done = 1;
  end

  initial begin
    #(clk_period_ns / 4);
    scan_in[7] = stimulus[0][7];
    for (int n = 0; n < cycles; n++) begin
      @(negedge ring_clk);
      if (!scan_en)
        $error("scan_shift_tb: scan_en low at the ring_clk record after edge %0d", n);
      $fwrite(ring_handle, "%b\n", scan_out[7]);
      ring_records++;
      if (n + 1 < cycles)
        scan_in[7] = stimulus[n + 1][7];
    end
    ring_done = 1;
  end

  initial begin
    wait (clk_done && ring_done);
    $fwrite(clk_handle, "end\n");
    $fwrite(ring_handle, "end\n");
    $fclose(clk_handle);
    $fclose(ring_handle);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule

// Known SRAM contents
// The macro model starts with unknown words and read data, which reach flops in
// capture. Every instance starts from random words instead, so that an unknown
// scan output points at the netlist.
module scan_shift_sram_fill;
  initial begin
    for (int address = 0; address < 256; address++)
      fakeram_256x64.mem[address] = {$urandom, $urandom};
    fakeram_256x64.rd_out = {$urandom, $urandom};
  end
endmodule

bind fakeram_256x64 scan_shift_sram_fill sram_fill ();
