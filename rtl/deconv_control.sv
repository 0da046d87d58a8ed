// Deconvolver sequencing and source reads

module deconv_control
  import vostok_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_iterations,

  // Frame handshake
  input  logic        frame_start,
  input  logic [15:0] frame_number,
  input  logic        frame_incomplete,
  input  logic        frame_done,
  output logic        busy,
  output logic [15:0] header_frame,
  output logic        header_incomplete,

  // Highest readable bin plus one, per source memory
  input  logic [8:0]  estimate_limit,
  input  logic [8:0]  residual_limit,

  // Copy of y into the residual memories
  output logic        copy_start,
  output logic [1:0]  copy_pair,

  // Source read command, port A of the estimate or residual memories
  output logic        estimate_read,
  output logic [7:0]  estimate_address,
  output logic        residual_read,
  output logic [7:0]  residual_address,

  // Word tags aligned with the registered read data
  output logic        pattern_load,
  output logic        pattern_reverse,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic        word_correlation,

  // Shadow registers of the correlator
  input  logic        shadow_release,
  output logic        shadow_full,
  output logic        shadow_correlation,
  output logic [7:0]  shadow_base,
  output logic [7:0]  shadow_count,
  output logic [1:0]  shadow_pair,
  output logic        shadow_first_iteration,
  output logic        shadow_last_iteration,
  output logic        shadow_first_sweep
);

  localparam logic [7:0] LAST_WORD = 8'(BINS - 1);
  localparam logic [7:0] LAST_BASE = 8'((SWEEPS - 1) * LANES);
  localparam logic [7:0] LAST_COUNT = 8'(BINS - (SWEEPS - 1) * LANES);
  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  logic       busy_q;
  logic       issuing_q;
  logic [1:0] pair_q;
  logic [3:0] iteration_q;
  logic       correlation_q;
  logic [7:0] base_q;
  logic [7:0] word_q;
  logic [7:0] address_q;

  logic [8:0] limit;
  logic       start;
  logic       at_last_word;
  logic       at_last_sweep;
  logic       at_pass_end;
  logic       more_iterations;
  logic       more_pairs;
  logic       next_correlation;
  logic       issue;
  logic [7:0] next_base;

  // Tag pipeline, stages 0 to 2 travel with the read
  logic [2:0] valid_q;
  logic [2:0] first_q;
  logic [2:0] last_q;
  logic [2:0] pass_end_q;
  logic [2:0] next_reverse_q;
  logic [2:0] correlation_tag_q;
  logic [1:0] load_q;

  // Sweep waiting for its shadow load
  logic       pending_correlation_q;
  logic [7:0] pending_base_q;
  logic [7:0] pending_count_q;
  logic [1:0] pending_pair_q;
  logic       pending_first_iteration_q;
  logic       pending_last_iteration_q;

  // Decode the position
  assign start = frame_start & ~busy_q;
  assign limit = correlation_q ? residual_limit : estimate_limit;
  assign at_last_word = word_q == LAST_WORD;
  assign at_last_sweep = base_q == LAST_BASE;
  assign at_pass_end = at_last_word & at_last_sweep;
  assign more_iterations = iteration_q < cfg_iterations;
  assign more_pairs = pair_q != 2'd3;
  assign next_correlation = ~correlation_q | ~more_iterations;

  // Issue a source word when it has been written and, at the end of a sweep, when the shadows are free
  assign issue = issuing_q & ({1'b0, address_q} < limit) & ~(at_last_word & shadow_full);
  assign next_base = base_q + LANE_COUNT;

  // Start the copy for a new pair at once, so the residual limit drops before the next issue
  assign copy_start = start | (issue & at_pass_end & correlation_q & ~more_iterations & more_pairs);
  assign copy_pair = start ? 2'd0 : pair_q + 2'd1;

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      header_frame <= 16'd0;
      header_incomplete <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      header_frame <= frame_number;
      header_incomplete <= frame_incomplete;
    end else if (frame_done) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q | frame_start;

  // Step word, sweep, pass, iteration and pair. Each sweep reads from its own base and wraps at the
  // last bin, so the pattern ring is back at its pass start after every sweep and never has to jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      pair_q <= 2'd0;
      iteration_q <= 4'd1;
      correlation_q <= 1'b1;
      base_q <= 8'd0;
      word_q <= 8'd0;
      address_q <= 8'd0;
    end else if (start) begin
      issuing_q <= 1'b1;
      pair_q <= 2'd0;
      iteration_q <= 4'd1;
      correlation_q <= 1'b1;
      base_q <= 8'd0;
      word_q <= 8'd0;
      address_q <= 8'd0;
    end else if (issue) begin
      if (!at_last_word) begin
        word_q <= word_q + 8'd1;
        address_q <= (address_q == LAST_WORD) ? 8'd0 : address_q + 8'd1;
      end else begin
        word_q <= 8'd0;
        if (!at_last_sweep) begin
          base_q <= next_base;
          address_q <= next_base;
        end else begin
          base_q <= 8'd0;
          address_q <= 8'd0;
          if (!correlation_q) begin
            correlation_q <= 1'b1;
          end else if (more_iterations) begin
            correlation_q <= 1'b0;
            iteration_q <= iteration_q + 4'd1;
          end else if (more_pairs) begin
            pair_q <= pair_q + 2'd1;
            iteration_q <= 4'd1;
          end else begin
            issuing_q <= 1'b0;
          end
        end
      end
    end
  end

  // Drive the source reads from flops, one set beside each memory pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_read <= 1'b0;
      estimate_address <= 8'd0;
      residual_read <= 1'b0;
      residual_address <= 8'd0;
    end else begin
      estimate_read <= issue & ~correlation_q;
      residual_read <= issue & correlation_q;
      if (issue & ~correlation_q) begin
        estimate_address <= address_q;
      end
      if (issue & correlation_q) begin
        residual_address <= address_q;
      end
    end
  end

  // Carry the tags until the read data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      first_q <= 3'd0;
      last_q <= 3'd0;
      pass_end_q <= 3'd0;
      next_reverse_q <= 3'd0;
      correlation_tag_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], issue};
      first_q <= {first_q[1:0], issue & (word_q == 8'd0)};
      last_q <= {last_q[1:0], issue & at_last_word};
      pass_end_q <= {pass_end_q[1:0], issue & at_pass_end};
      next_reverse_q <= {next_reverse_q[1:0], next_correlation};
      correlation_tag_q <= {correlation_tag_q[1:0], correlation_q};
    end
  end

  // Reload the pattern ring after the last word of each pass
  assign pattern_load = start | pass_end_q[2];
  assign pattern_reverse = start | next_reverse_q[2];

  assign word_valid = valid_q[2];
  assign word_first = first_q[2];
  assign word_last = last_q[2];
  assign word_correlation = correlation_tag_q[2];

  // Follow the last word through the lanes to the shadow load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 2'd0;
    end else begin
      load_q <= {load_q[0], word_valid & word_last};
    end
  end

  // Note the sweep that the shadows will hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_correlation_q <= 1'b0;
      pending_base_q <= 8'd0;
      pending_count_q <= 8'd0;
      pending_pair_q <= 2'd0;
      pending_first_iteration_q <= 1'b0;
      pending_last_iteration_q <= 1'b0;
    end else if (issue & at_last_word) begin
      pending_correlation_q <= correlation_q;
      pending_base_q <= base_q;
      pending_count_q <= at_last_sweep ? LAST_COUNT : LANE_COUNT;
      pending_pair_q <= pair_q;
      pending_first_iteration_q <= iteration_q == 4'd1;
      pending_last_iteration_q <= ~more_iterations;
    end
  end

  // Hand the loaded shadows to a drain unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
      shadow_correlation <= 1'b0;
      shadow_base <= 8'd0;
      shadow_count <= 8'd0;
      shadow_pair <= 2'd0;
      shadow_first_iteration <= 1'b0;
      shadow_last_iteration <= 1'b0;
      shadow_first_sweep <= 1'b0;
    end else if (load_q[1]) begin
      shadow_full <= 1'b1;
      shadow_correlation <= pending_correlation_q;
      shadow_base <= pending_base_q;
      shadow_count <= pending_count_q;
      shadow_pair <= pending_pair_q;
      shadow_first_iteration <= pending_first_iteration_q;
      shadow_last_iteration <= pending_last_iteration_q;
      shadow_first_sweep <= pending_base_q == 8'd0;
    end else if (shadow_release) begin
      shadow_full <= 1'b0;
    end
  end

endmodule
