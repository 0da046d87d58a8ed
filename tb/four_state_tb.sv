// Four-state check after reset

`timescale 1ns/1ps

module four_state_tb;

  // Clock half periods
  localparam realtime CORE_HALF = 4.255;
  localparam realtime ACQ_HALF = 6.25;
  localparam realtime GATE_HALF = 12.5;
  localparam realtime LINK_HALF = 10.0;
  localparam realtime CLOCK_START = 2.0;

  // Stimulus moved off the clock edges
  // Every clock edge falls on a multiple of 5 ps, so an input that changes 1 ps later never meets
  // an edge in the same time step, where zero-delay evaluation order would decide the outcome.
  localparam realtime OFF_EDGE = 0.001;

  // Reset timing
  // All inputs stay unknown for a few cycles first, as at power-up. Each reset is then held for its
  // minimum length. The domains leave reset within four cycles of the slowest clock.
  localparam realtime POWER_UP = 30.0;
  localparam realtime POR_LOW = 100.0;
  localparam realtime CORE_LOW = 80.0;
  localparam realtime ACQ_LOW = 80.0;
  localparam realtime GATE_LOW = 100.0;
  localparam realtime LINK_LOW = 80.0;
  localparam realtime SETTLE = 8.0 * GATE_HALF;

  // Check window
  localparam int WINDOW_GATE_CYCLES = 400;

  // Control outputs
  localparam int OUTPUTS = 17;

  logic clk_core = 1'bx;
  logic clk_acq = 1'bx;
  logic clk_gate = 1'bx;
  logic clk_link = 1'bx;
  logic rst_por_n = 1'bx;
  logic rst_core_n = 1'bx;
  logic rst_acq_n = 1'bx;
  logic rst_gate_n = 1'bx;
  logic rst_link_n = 1'bx;
  logic [31:0] ing_data = 'x;
  logic ing_valid = 1'bx;
  logic ing_last = 1'bx;
  logic [31:0] lnk_rx_data = 'x;
  logic lnk_rx_valid = 1'bx;
  logic lnk_tx_ready = 1'bx;
  logic stop_req_core = 1'bx;
  logic stop_req_acq = 1'bx;
  logic stop_req_gate = 1'bx;
  logic stop_req_link = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [7:0] scan_in = 'x;
  wire lnk_rx_ready;
  wire [31:0] lnk_tx_data;
  wire lnk_tx_valid;
  wire gate_open;
  wire gate_extract;
  wire stop_ack_core;
  wire stop_ack_acq;
  wire stop_ack_gate;
  wire stop_ack_link;
  wire core_busy;
  wire [7:0] scan_out;

  vostok_dcv dut (
    .clk_core     (clk_core),
    .clk_acq      (clk_acq),
    .clk_gate     (clk_gate),
    .clk_link     (clk_link),
    .rst_por_n    (rst_por_n),
    .rst_core_n   (rst_core_n),
    .rst_acq_n    (rst_acq_n),
    .rst_gate_n   (rst_gate_n),
    .rst_link_n   (rst_link_n),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_last     (ing_last),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready),
    .gate_open    (gate_open),
    .gate_extract (gate_extract),
    .stop_req_core(stop_req_core),
    .stop_req_acq (stop_req_acq),
    .stop_req_gate(stop_req_gate),
    .stop_req_link(stop_req_link),
    .stop_ack_core(stop_ack_core),
    .stop_ack_acq (stop_ack_acq),
    .stop_ack_gate(stop_ack_gate),
    .stop_ack_link(stop_ack_link),
    .core_busy    (core_busy),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  wire [OUTPUTS-1:0] control = {
    scan_out,
    gate_extract,
    gate_open,
    lnk_tx_valid,
    lnk_rx_ready,
    core_busy,
    stop_ack_link,
    stop_ack_gate,
    stop_ack_acq,
    stop_ack_core
  };

  string names [OUTPUTS];
  string clocks [OUTPUTS];

  initial begin
    names[0] = "stop_ack_core";
    names[1] = "stop_ack_acq";
    names[2] = "stop_ack_gate";
    names[3] = "stop_ack_link";
    names[4] = "core_busy";
    names[5] = "lnk_rx_ready";
    names[6] = "lnk_tx_valid";
    names[7] = "gate_open";
    names[8] = "gate_extract";
    clocks[0] = "clk_core";
    clocks[1] = "clk_acq";
    clocks[2] = "clk_gate";
    clocks[3] = "clk_link";
    clocks[4] = "clk_link";
    clocks[5] = "clk_link";
    clocks[6] = "clk_link";
    clocks[7] = "clk_gate";
    clocks[8] = "clk_gate";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      names[9 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
      clocks[9 + bit_index] = "scan chain";
    end
  end

  // Annotate the flip-flop delays
  // The kit's flip-flops have zero clock-to-output delay, so a flip-flop behind a deeper clock
  // tree or a clock gate takes the value that its neighbour launched on the same edge. The
  // driver writes one call per flip-flop that gives it 0.1 ns, longer than any zero-time skew.
  initial begin
`include "four_state_annotate.vh"
  end

  // Clocks
  initial begin
    #(CLOCK_START);
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(CLOCK_START);
    clk_acq = 1'b0;
    forever #(ACQ_HALF) clk_acq = ~clk_acq;
  end

  initial begin
    #(CLOCK_START);
    clk_gate = 1'b0;
    forever #(GATE_HALF) clk_gate = ~clk_gate;
  end

  initial begin
    #(CLOCK_START);
    clk_link = 1'b0;
    forever #(LINK_HALF) clk_link = ~clk_link;
  end

  // Record what each output shows
  bit checking = 1'b0;
  int zeros [OUTPUTS];
  int ones [OUTPUTS];
  int unknowns [OUTPUTS];
  real first_unknown [OUTPUTS];
  logic first_value [OUTPUTS];
  int samples = 0;
  int data_samples = 0;
  int data_unknowns = 0;
  int data_idle_unknowns = 0;

  task automatic inspect(input bit count_sample);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (control[index] === 1'b0) begin
        if (count_sample) zeros[index]++;
      end else if (control[index] === 1'b1) begin
        if (count_sample) ones[index]++;
      end else begin
        unknowns[index]++;
        if (first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          first_value[index] = control[index];
        end
      end
    end
  endtask

  // Sample after every core edge
  // The core clock is the fastest, so every output is seen in each cycle of its own clock.
  always @(posedge clk_core) begin
    if (checking) begin
      #(2.0 * OFF_EDGE);
      inspect(1'b1);
      samples++;
      if ($isunknown(lnk_tx_data)) data_idle_unknowns++;
      if (lnk_tx_valid === 1'b1) begin
        data_samples++;
        if ($isunknown(lnk_tx_data)) data_unknowns++;
      end
    end
  end

  // Catch an unknown between samples
  always @(control) begin
    if (checking && $isunknown(control)) inspect(1'b0);
  end

  // Report progress at once
  // The driver reads the simulator through a pipe, which would hold the lines back until the end.
  task automatic progress(input string text);
    $display("[four-state] %s", text);
    $fflush();
  endtask

  // Stimulus and report
  string state;
  int passed = 0;
  int failed = 0;
  realtime window_start;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      zeros[index] = 0;
      ones[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = -1.0;
    end

    // Set the static inputs once the clocks run
    // Data buses stay unknown, since nothing may read them while their valid is low.
    #(CLOCK_START + OFF_EDGE);
    test_mode = 1'b0;
    scan_en = 1'b0;
    stop_req_core = 1'b0;
    stop_req_acq = 1'b0;
    stop_req_gate = 1'b0;
    stop_req_link = 1'b0;
    ing_valid = 1'b0;
    ing_last = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_tx_ready = 1'b1;
    progress($sformatf("%0.3f ns: clocks running, resets and data buses unknown", $realtime));

    // Assert every reset together
    #(POWER_UP);
    rst_por_n = 1'b0;
    rst_core_n = 1'b0;
    rst_acq_n = 1'b0;
    rst_gate_n = 1'b0;
    rst_link_n = 1'b0;
    progress($sformatf("%0.3f ns: all five resets asserted", $realtime));

    // Release each after its minimum length
    fork
      begin #(POR_LOW) rst_por_n = 1'b1; end
      begin #(CORE_LOW) rst_core_n = 1'b1; end
      begin #(ACQ_LOW) rst_acq_n = 1'b1; end
      begin #(GATE_LOW) rst_gate_n = 1'b1; end
      begin #(LINK_LOW) rst_link_n = 1'b1; end
    join
    progress($sformatf("%0.3f ns: all resets released", $realtime));

    // Check the window after the settling time
    #(SETTLE);
    window_start = $realtime;
    checking = 1'b1;
    inspect(1'b0);
    progress($sformatf("%0.3f ns: checking %0d outputs for %0d clk_gate cycles", $realtime,
             OUTPUTS, WINDOW_GATE_CYCLES));
    for (int quarter = 1; quarter <= 4; quarter++) begin
      #(WINDOW_GATE_CYCLES / 4 * 2.0 * GATE_HALF);
      progress($sformatf("%0.3f ns: %0d of %0d cycles checked", $realtime,
                         quarter * WINDOW_GATE_CYCLES / 4, WINDOW_GATE_CYCLES));
    end
    checking = 1'b0;
    progress($sformatf("%0.3f ns: window closed after %0d samples", $realtime, samples));

    // Report every output
    $display("");
    $display("%-16s %-11s %-22s %s", "output", "clock", "state", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        state = $sformatf("%b from %0.3f ns", first_value[index], first_unknown[index]);
        failed++;
      end else if (zeros[index] != 0 && ones[index] != 0) begin
        state = "toggles 0/1";
        passed++;
      end else if (ones[index] != 0) begin
        state = "1";
        passed++;
      end else begin
        state = "0";
        passed++;
      end
      $display("%-16s %-11s %-22s %s", names[index], clocks[index], state,
               (unknowns[index] != 0) ? "FAIL" : "PASS");
    end

    // Judge the transmit data only while it is valid
    if (data_unknowns != 0) begin
      state = $sformatf("unknown in %0d", data_unknowns);
      failed++;
    end else if (data_samples != 0) begin
      state = $sformatf("known in %0d", data_samples);
      passed++;
    end else if (data_idle_unknowns != 0) begin
      state = "never valid, holds x";
    end else begin
      state = "never valid, known";
    end
    $display("%-16s %-11s %-22s %s", "lnk_tx_data", "clk_link", state,
             (data_unknowns != 0) ? "FAIL" : (data_samples != 0) ? "PASS" : "not judged");
    $display("");

    if (failed == 0 && samples != 0) begin
      $display("FOUR-STATE PASS: no control output unknown from %0.3f to %0.3f ns", window_start,
               $realtime);
    end else if (samples == 0) begin
      $display("FOUR-STATE FAIL: no sample taken");
    end else begin
      $display("FOUR-STATE FAIL: %0d outputs unknown after reset", failed);
    end
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
