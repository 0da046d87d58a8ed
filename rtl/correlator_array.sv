// Correlator lane array

module correlator_array
  import vostok_pkg::*;
(
  input  logic             clk,
  input  logic [LANE_GROUPS-1:0] rst_n,
  input  logic             test_mode,

  // Source word and tags from the read pipeline
  input  logic [31:0]      source_a,
  input  logic [31:0]      source_b,
  input  logic             word_valid,
  input  logic             word_first,
  input  logic             word_last,
  input  logic [LANES-1:0] pattern_taps,

  // Drain port at lane 0
  input  logic             shadow_shift,
  output logic [31:0]      shadow_a,
  output logic [31:0]      shadow_b
);


  logic [LANES:0][31:0] chain_a;
  logic [LANES:0][31:0] chain_b;

  assign chain_a[LANES] = 32'd0;
  assign chain_b[LANES] = 32'd0;
  assign shadow_a = chain_a[0];
  assign shadow_b = chain_b[0];

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : group

    // One broadcast register and shadow load pipeline per group of eight lanes. Synthesis must not
    // merge the copies, because each one drives only its own group.
    logic [31:0] broadcast_a;
    logic [31:0] broadcast_b;
    logic        last_seen;
    logic        shadow_load;

    // Capture the broadcast word
    (* keep *)
    always_ff @(posedge clk) begin
      broadcast_a <= source_a;
      broadcast_b <= source_b;
    end

    // Load the shadows after the last word of a sweep
    (* keep *)
    always_ff @(posedge clk or negedge rst_n[g]) begin
      if (!rst_n[g]) begin
        last_seen <= 1'b0;
        shadow_load <= 1'b0;
      end else begin
        last_seen <= word_last & word_valid;
        shadow_load <= last_seen;
      end
    end

    for (genvar k = 0; k < 8; k++) begin : lane
      if (g * 8 + k < LANES) begin : used
        correlator_lane u_lane (
          .clk          (clk),
          .rst_n        (rst_n[g]),
          .test_mode    (test_mode),
          .word_valid   (word_valid),
          .word_first   (word_first),
          .pattern_bit  (pattern_taps[g * 8 + k]),
          .broadcast_a  (broadcast_a),
          .broadcast_b  (broadcast_b),
          .shadow_load  (shadow_load),
          .shadow_shift (shadow_shift),
          .shadow_in_a  (chain_a[g * 8 + k + 1]),
          .shadow_in_b  (chain_b[g * 8 + k + 1]),
          .shadow_a     (chain_a[g * 8 + k]),
          .shadow_b     (chain_b[g * 8 + k])
        );
      end
    end

  end

endmodule
