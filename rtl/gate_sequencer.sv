// Gate sequencer

module gate_sequencer
  import vostok_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run_level,
  output logic            in_run,

  input  logic [BINS-1:0] cfg_gate_pattern,
  input  logic [15:0]     cfg_bin_width,
  input  logic [3:0]      cfg_extractions,

  output logic            gate_open,
  output logic            gate_extract
);

  localparam int DIVIDE_STEPS = 4;

  logic        run_previous;
  logic        run_start;
  logic [15:0] cycle;
  logic [15:0] cycle_next;
  logic [7:0]  bin;
  logic [7:0]  bin_next;
  logic [15:0] spacing;
  logic [15:0] spacing_next;
  logic [3:0]  extraction;
  logic        bin_end;
  logic        spacing_end;
  logic        extract_next;

  logic [1:0]  divide_count;
  logic        divide_busy;
  logic [15:0] quotient;
  logic [3:0]  remainder;
  logic [4:0]  divisor;
  logic [15:0] quotient_step;
  logic [3:0]  remainder_step;

  // Detect the run start
  assign run_start = run_level & !run_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      in_run <= 1'b0;
    end else begin
      run_previous <= run_level;
      in_run <= run_start | (in_run & run_level);
    end
  end

  // Divide the bin width by the extractions per bin
  // Four restoring steps a cycle finish the quotient in four cycles, well before the second extraction of a
  // bin, which is at least 8 cycles in.
  assign divisor = {1'b0, cfg_extractions} + 5'd1;

  always_comb begin
    quotient_step = quotient;
    remainder_step = remainder;
    for (int step = 0; step < DIVIDE_STEPS; step++) begin
      logic [4:0] partial;
      partial = {remainder_step, quotient_step[15]};
      quotient_step = quotient_step << 1;
      if (partial >= divisor) begin
        partial = partial - divisor;
        quotient_step[0] = 1'b1;
      end
      remainder_step = partial[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      remainder <= '0;
      divide_count <= '0;
      divide_busy <= 1'b0;
    end else if (run_start) begin
      quotient <= cfg_bin_width;
      remainder <= '0;
      divide_count <= '0;
      divide_busy <= 1'b1;
    end else if (divide_busy) begin
      quotient <= quotient_step;
      remainder <= remainder_step;
      divide_count <= divide_count + 2'd1;
      divide_busy <= divide_count != 2'd3;
    end
  end

  // Step cycle, bin and extraction
  assign bin_end = cycle_next == cfg_bin_width;
  assign cycle_next = cycle + 16'd1;
  assign spacing_next = spacing + 16'd1;
  assign spacing_end = (spacing_next == quotient) & (extraction != cfg_extractions) & !divide_busy;
  assign bin_next = (bin == 8'(BINS - 1)) ? 8'd0 : bin + 8'd1;
  assign extract_next = bin_end | spacing_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      bin <= '0;
      spacing <= '0;
      extraction <= '0;
    end else if (run_start) begin
      cycle <= '0;
      bin <= '0;
      spacing <= '0;
      extraction <= '0;
    end else if (in_run) begin
      if (bin_end) begin
        cycle <= '0;
        bin <= bin_next;
        spacing <= '0;
        extraction <= '0;
      end else begin
        cycle <= cycle_next;
        spacing <= spacing_end ? 16'd0 : spacing_next;
        extraction <= extraction + 4'(spacing_end);
      end
    end
  end

  // Register the gate outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
      gate_extract <= 1'b0;
    end else if (run_start) begin
      gate_open <= cfg_gate_pattern[0];
      gate_extract <= 1'b1;
    end else if (in_run && run_level) begin
      gate_open <= cfg_gate_pattern[bin_end ? bin_next : bin];
      gate_extract <= extract_next;
    end else begin
      gate_open <= 1'b0;
      gate_extract <= 1'b0;
    end
  end

endmodule
