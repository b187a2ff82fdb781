// Outputs of the block known from reset on, four states and no random start
`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  wire tile_ready;
  wire [127:0] result_data;
  wire result_valid;
  wire result_last;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  // every input known from time 0, the block idle
  sweetpea dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_data(128'b0),
    .tile_valid(1'b0),
    .tile_last(1'b0),
    .tile_coef(1'b0),
    .tile_ready(tile_ready),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(8'h2A),
    .ring_in_data(8'h00),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run options
  real period_ns = 0.943;
  real ring_period_ns = 10.0;
  int reset_ring_cycles = 4;
  int watch_ring_cycles = 20;

  // outputs and their domains
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"tile_ready", "result_valid", "result_last", "mbist_done",
                                        "mbist_fail", "scan_out", "result_data", "ring_out_valid",
                                        "ring_out_data"};
  localparam int RING_FIRST = 7;

  bit core_watch = 0;
  bit ring_watch = 0;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int core_samples = 0;
  int ring_samples = 0;
  int reset_errors = 0;

  function automatic bit unknown_at(int index);
    case (index)
      0: return $isunknown(tile_ready);
      1: return $isunknown(result_valid);
      2: return $isunknown(result_last);
      3: return $isunknown(mbist_done);
      4: return $isunknown(mbist_fail);
      5: return $isunknown(scan_out);
      6: return $isunknown(result_data);
      7: return $isunknown(ring_out_valid);
      default: return $isunknown(ring_out_data);
    endcase
  endfunction

  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", tile_ready);
      1: return $sformatf("%b", result_valid);
      2: return $sformatf("%b", result_last);
      3: return $sformatf("%b", mbist_done);
      4: return $sformatf("%b", mbist_fail);
      5: return $sformatf("%b", scan_out);
      6: return $sformatf("%h", result_data);
      7: return $sformatf("%b", ring_out_valid);
      default: return $sformatf("%h", ring_out_data);
    endcase
  endfunction

  function automatic void sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (unknown_at(index)) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
    end
  endfunction

  // clocks, the ring's started off the core clock's edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("test_mode=%d", test_mode));
    void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
    void'($value$plusargs("watch_ring_cycles=%d", watch_ring_cycles));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #(ring_period_ns * 0.37);
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  // While rst_n is low the handshakes are forced low ahead of any clock edge.
  always @(negedge clk) begin
    if (!rst_n && (tile_ready !== 1'b0 || result_valid !== 1'b0)) begin
      if (reset_errors == 0)
        $display("reset_x_tb: at %.3f ns tile_ready=%b result_valid=%b while rst_n is low",
                 $realtime, tile_ready, result_valid);
      reset_errors++;
    end
    if (core_watch) begin
      sample(0, RING_FIRST - 1);
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      sample(RING_FIRST, OUTPUTS - 1);
      ring_samples++;
    end
  end

  // Both resets are held for some ring cycles and released apart, away from
  // either clock's edges. Sampling starts at the release.
  initial begin
    #(reset_ring_cycles * ring_period_ns + 0.31);
    rst_n = 1;
    core_watch = 1;
    #(ring_period_ns * 0.29);
    ring_rst_n = 1;
    ring_watch = 1;
    #(watch_ring_cycles * ring_period_ns);
    core_watch = 0;
    ring_watch = 0;

    $display("reset_x_tb: test_mode=%0d, %0d core and %0d ring samples after release",
             test_mode, core_samples, ring_samples);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("known    %s", NAMES[index]);
      end else begin
        $display("UNKNOWN  %s  in %0d samples, first at %.3f ns, at the end %s", NAMES[index],
                 unknown_count[index], first_unknown[index], value_text(index));
      end
    end
    if (reset_errors == 0)
      $display("known    handshakes_in_reset");
    else
      $display("UNKNOWN  handshakes_in_reset  in %0d samples", reset_errors);
    if (core_samples == 0 || ring_samples == 0)
      $error("reset_x_tb: no samples taken");
    $display("reset_x_tb: done");
    $finish;
  end

endmodule
