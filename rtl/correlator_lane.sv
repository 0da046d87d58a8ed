// Correlator lane

module correlator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Broadcast word and its tags, one stage ahead of the accumulators
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        pattern_bit,
  input  logic [31:0] broadcast_a,
  input  logic [31:0] broadcast_b,

  // Shadow chain toward lane 0
  input  logic        shadow_load,
  input  logic        shadow_shift,
  input  logic [31:0] shadow_in_a,
  input  logic [31:0] shadow_in_b,
  output logic [31:0] shadow_a,
  output logic [31:0] shadow_b
);

  logic        add_enable;
  logic        clear;
  logic [31:0] accumulator_a;
  logic [31:0] accumulator_b;
  logic [31:0] addend_a;
  logic [31:0] addend_b;
  logic [31:0] base_a;
  logic [31:0] base_b;
  logic        shadow_enable;
  logic        shadow_clk;

  // Register pattern bit and sweep start. Every lane keeps its own clear flop, so that its fanout
  // stays inside the lane.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      add_enable <= pattern_bit & word_valid;
      clear <= word_first & word_valid;
    end
  end

  // Accumulate where the pattern is open
  assign addend_a = add_enable ? broadcast_a : 32'd0;
  assign addend_b = add_enable ? broadcast_b : 32'd0;
  assign base_a = clear ? 32'd0 : accumulator_a;
  assign base_b = clear ? 32'd0 : accumulator_b;

  always_ff @(posedge clk) begin
    accumulator_a <= base_a + addend_a;
    accumulator_b <= base_b + addend_b;
  end

  // Hold the finished sweep while the next one accumulates
  assign shadow_enable = shadow_load | shadow_shift;

  clock_gate u_cg_shadow (
    .clk        (clk),
    .enable     (shadow_enable),
    .test_enable(test_mode),
    .gclk       (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow_a <= accumulator_a;
      shadow_b <= accumulator_b;
    end else if (shadow_shift) begin
      shadow_a <= shadow_in_a;
      shadow_b <= shadow_in_b;
    end
  end

endmodule
