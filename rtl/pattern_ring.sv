// Gate pattern ring

module pattern_ring
  import vostok_pkg::*;
(
  input  logic             clk,
  input  logic [BINS-1:0]  pattern,

  // Load at frame start and after the last word of a pass
  input  logic             load,
  input  logic             load_reverse,

  // Rotate by one bin per broadcast word
  input  logic             advance,

  output logic [LANES-1:0] taps
);

  logic [BINS-1:0] ring;
  logic [BINS-1:0] oriented;
  logic [BINS-1:0] shifted;

  // Orient the pattern for correlation or re-modulation
  for (genvar k = 0; k < BINS; k++) begin : position
    assign oriented[k] = load_reverse ? pattern[(BINS - k) % BINS] : pattern[k];
    assign shifted[k] = ring[(k + BINS - 1) % BINS];
  end

  // Step the ring
  always_ff @(posedge clk) begin
    if (load) begin
      ring <= oriented;
    end else if (advance) begin
      ring <= shifted;
    end
  end

  assign taps = ring[LANES-1:0];

endmodule
