// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 40.0;

  // Ports
  // The reset ports are held released. test_mode masks every synchronized reset, but the release and
  // replica flip-flops of each reset synchronizer clear straight from their port and sit on the chains.
  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vostok_dcv dut (
    .clk_core     (clock),
    .clk_acq      (clock),
    .clk_gate     (clock),
    .clk_link     (clock),
    .rst_por_n    (reset_n),
    .rst_core_n   (reset_n),
    .rst_acq_n    (reset_n),
    .rst_gate_n   (reset_n),
    .rst_link_n   (reset_n),
    .ing_data     (32'd0),
    .ing_valid    (1'b0),
    .ing_last     (1'b0),
    .lnk_rx_data  (32'd0),
    .lnk_rx_valid (1'b0),
    .lnk_rx_ready (),
    .lnk_tx_data  (),
    .lnk_tx_valid (),
    .lnk_tx_ready (1'b0),
    .gate_open    (),
    .gate_extract (),
    .stop_req_core(1'b0),
    .stop_req_acq (1'b0),
    .stop_req_gate(1'b0),
    .stop_req_link(1'b0),
    .stop_ack_core(),
    .stop_ack_acq (),
    .stop_ack_gate(),
    .stop_ack_link(),
    .core_busy    (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Reset and scan-enable pins of each chain, generated from the netlist trace
  `include "scan_shift_probes.svh"

  // Chain settings from the netlist trace
  int length [CHAINS];
  logic invert [CHAINS];
  int phase;
  int longest;
  int failures;

  // Stimulus and what came out, one word of all chains per cycle
  logic [CHAINS-1:0] stream [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [CHAINS-1:0] held [MAX_CYCLES];

  // Advance a chain's 16-bit Galois LFSR
  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
  endfunction

  initial begin
    int margin;
    int cycles;
    logic [15:0] lfsr [CHAINS];

    // Read the chain lengths and polarities
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL setup: +length%0d is not given", chain);
        $fatal(1);
      end
      length[chain] = value;
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain)) ? 1'b1 : 1'b0;
      if (value > longest) begin
        longest = value;
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 16;
    end

    // Build the four phases: flush 0, flush 1, pattern, flush 0
    // Each phase is longer than every chain, so each chain is full of the phase's bits before the next.
    phase = longest + margin;
    cycles = 4 * phase;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL setup: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'h1D0F + 16'(chain) * 16'h3A75;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / phase)
          0, 3: stream[cycle][chain] = 1'b0;
          1: stream[cycle][chain] = 1'b1;
          default: begin
            stream[cycle][chain] = lfsr[chain][0];
            lfsr[chain] = lfsr_next(lfsr[chain]);
          end
        endcase
      end
    end
    $display("Scan shift: %0d cycles of %0.1f ns, 4 phases of %0d, longest chain %0d", cycles, PERIOD, phase,
             longest);

    // Shift with scan_in set at the falling edge and scan_out sampled before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      #(PERIOD / 2);
      seen[cycle] = scan_out;
      held[cycle] = reset_released & scan_enabled;
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      if (cycle % phase == phase - 1) begin
        $display("Scan shift: phase %0d of 4 shifted", cycle / phase + 1);
      end
    end

    // Compare each chain with its stimulus delayed by its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int wrong;
      int unknown;
      int first_wrong;
      int not_held;
      measured = -1;
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      not_held = 0;

      // Count cycles in which a flip-flop of the chain saw its reset or lost its scan enable
      // The Liberty flop models ignore an unknown reset, so it is caught here instead.
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (held[cycle][chain] !== 1'b1) begin
          not_held++;
        end
      end

      // Measure the length at the first 1 of the flush of 1s
      for (int cycle = phase; cycle < 2 * phase; cycle++) begin
        if (measured < 0 && (seen[cycle][chain] ^ invert[chain]) === 1'b1) begin
          measured = cycle - phase;
        end
      end

      // Check every cycle after the chain has filled
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        logic actual;
        expected = stream[cycle - length[chain]][chain] ^ invert[chain];
        actual = seen[cycle][chain];
        if (actual !== 1'b0 && actual !== 1'b1) begin
          unknown++;
        end else if (actual !== expected) begin
          wrong++;
        end
        if (actual !== expected && first_wrong < 0) begin
          first_wrong = cycle;
        end
      end

      if (measured == length[chain] && wrong == 0 && unknown == 0 && not_held == 0) begin
        $display("CHAIN %0d length %0d measured %0d checked %0d PASS", chain, length[chain], measured,
                 cycles - length[chain]);
      end else begin
        string causes;
        causes = $sformatf("wrong %0d unknown %0d", wrong, unknown);
        if (first_wrong >= 0) begin
          causes = {causes, $sformatf(" from cycle %0d", first_wrong)};
        end
        if (not_held > 0) begin
          causes = {causes, $sformatf(", reset or scan enable lost in %0d cycles", not_held)};
        end
        failures++;
        $display("CHAIN %0d length %0d measured %0d checked %0d %s FAIL", chain, length[chain], measured,
                 cycles - length[chain], causes);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d chains", failures);
    $fatal(1);
  end

endmodule
