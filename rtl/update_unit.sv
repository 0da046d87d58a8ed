// Estimate update

module update_unit
  import vostok_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  input  logic [CHANNELS-1:0][15:0]        cfg_weight,
  input  logic [CHANNELS-1:0][4:0]         cfg_shift,
  input  logic [30:0]                      cfg_ceiling,
  input  logic [15:0]                      header_frame,
  input  logic                             header_incomplete,

  // Correlation sweep held in the shadows
  input  logic                             shadow_full,
  input  logic                             shadow_correlation,
  input  logic [7:0]                       shadow_base,
  input  logic [7:0]                       shadow_count,
  input  logic [1:0]                       shadow_pair,
  input  logic                             shadow_first_iteration,
  input  logic                             shadow_last_iteration,
  input  logic                             shadow_first_sweep,
  input  logic [31:0]                      shadow_a,
  input  logic [31:0]                      shadow_b,
  output logic                             shadow_shift,
  output logic                             shadow_release,

  // Port B of the estimate memories, channel A and channel B
  output logic                             men_a,
  output logic                             ren_a,
  output logic                             wen_a,
  output logic [7:0]                       address_a,
  input  logic [31:0]                      read_a,
  output logic                             men_b,
  output logic                             ren_b,
  output logic                             wen_b,
  output logic [7:0]                       address_b,
  input  logic [31:0]                      read_b,
  output logic [31:0]                      write_data,
  output logic [8:0]                       limit,

  // Spectrum queue, one word per entry
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  output logic                             push,
  output logic                             push_first,
  output logic                             push_last,
  output logic                             push_final,
  output logic [31:0]                      push_word
);

  localparam int STAGES = 5;
  localparam logic [7:0] LAST_BIN = 8'(BINS - 1);

  // Drain state
  logic        active_q;
  logic        header_pending_q;
  logic        second_pending_q;
  logic        stream_q;
  logic        zero_q;
  logic        phase_q;
  logic [7:0]  bin_q;
  logic [7:0]  left_q;
  logic [1:0]  pair_q;
  logic [15:0] weight_a_q;
  logic [15:0] weight_b_q;
  logic [4:0]  shift_a_q;
  logic [4:0]  shift_b_q;

  // Tags per stage, one item per channel
  logic [STAGES-1:0]      valid_q;
  logic [STAGES-1:0]      channel_q;
  logic [STAGES-1:0]      header_q;
  logic [STAGES-1:0]      stream_tag_q;
  logic [STAGES-1:0][7:0] bin_tag_q;

  // Data per stage
  logic [31:0]        correlation_b_q;
  logic [31:0]        operand_q;
  logic [15:0]        weight_q;
  logic [4:0]         shift_q;
  logic [31:0]        product_low_q;
  logic signed [31:0] product_high_q;
  logic signed [47:0] delta_q;
  logic signed [48:0] sum_q;
  logic [30:0]        estimate_q;

  logic                             drain_start;
  logic [2:0]                       in_flight;
  logic                             room;
  logic                             slot;
  logic                             issue_header;
  logic                             issue_a;
  logic                             issue_b;
  logic                             write_a_now;
  logic                             write_b_now;
  logic signed [47:0]               product;
  logic signed [48:0]               old;
  logic [31:0]                      header_word;
  logic                             weights_clk;
  logic                             correlation_clk;

  // Take a correlation sweep once the previous one has left the pipeline
  assign drain_start = ~active_q & ~(|valid_q) & shadow_full & shadow_correlation;

  // Count streamed words that will still enter the queue
  always_comb begin
    in_flight = 3'd0;
    for (int stage = 0; stage < STAGES; stage++) begin
      in_flight = in_flight + {2'd0, valid_q[stage] & stream_tag_q[stage]};
    end
  end

  assign room = ({1'b0, queue_count} + {1'b0, in_flight}) <= 4'(QUEUE_DEPTH - 2);

  // Start a bin on even cycles with channel A and follow with channel B. Each estimate memory then reads
  // on one parity and, five stages later, writes on the other, so its port B never takes both at once.
  assign slot = active_q & ~phase_q & (~stream_q | room);
  assign issue_header = slot & header_pending_q;
  assign issue_a = slot & ~header_pending_q;
  assign issue_b = second_pending_q;
  assign shadow_shift = issue_a;
  assign shadow_release = issue_a & (left_q == 8'd1);
  assign write_a_now = valid_q[STAGES-1] & ~channel_q[STAGES-1] & ~header_q[STAGES-1];
  assign write_b_now = valid_q[STAGES-1] & channel_q[STAGES-1];

  // Alternate the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Step through the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      header_pending_q <= 1'b0;
      second_pending_q <= 1'b0;
      stream_q <= 1'b0;
      zero_q <= 1'b0;
      bin_q <= 8'd0;
      left_q <= 8'd0;
      pair_q <= 2'd0;
    end else begin
      second_pending_q <= issue_a;
      if (drain_start) begin
        active_q <= 1'b1;
        header_pending_q <= shadow_last_iteration & shadow_first_sweep;
        stream_q <= shadow_last_iteration;
        zero_q <= shadow_first_iteration;
        bin_q <= shadow_base;
        left_q <= shadow_count;
        pair_q <= shadow_pair;
      end else if (issue_header) begin
        header_pending_q <= 1'b0;
      end else if (issue_a) begin
        left_q <= left_q - 8'd1;
        if (left_q == 8'd1) begin
          active_q <= 1'b0;
        end
      end
      if (issue_b) begin
        bin_q <= bin_q + 8'd1;
      end
    end
  end

  // Select the pair's weights and shifts
  clock_gate u_cg_weights (
    .clk        (clk),
    .enable     (drain_start),
    .test_enable(test_mode),
    .gclk       (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (drain_start) begin
      weight_a_q <= cfg_weight[{shadow_pair, 1'b0}];
      weight_b_q <= cfg_weight[{shadow_pair, 1'b1}];
      shift_a_q <= cfg_shift[{shadow_pair, 1'b0}];
      shift_b_q <= cfg_shift[{shadow_pair, 1'b1}];
    end
  end

  // Move the tags along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      channel_q <= '0;
      header_q <= '0;
      stream_tag_q <= '0;
      bin_tag_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], slot | issue_b};
      channel_q <= {channel_q[STAGES-2:0], issue_b};
      header_q <= {header_q[STAGES-2:0], issue_header};
      stream_tag_q <= {stream_tag_q[STAGES-2:0], stream_q};
      bin_tag_q <= {bin_tag_q[STAGES-2:0], bin_q};
    end
  end

  // Stage 0, take the correlations from lane 0, channel B one cycle later
  clock_gate u_cg_correlation (
    .clk        (clk),
    .enable     (issue_a),
    .test_enable(test_mode),
    .gclk       (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    if (issue_a) begin
      correlation_b_q <= shadow_b;
    end
  end

  always_ff @(posedge clk) begin
    operand_q <= issue_b ? correlation_b_q : shadow_a;
    weight_q <= issue_b ? weight_b_q : weight_a_q;
  end

  // Stage 1, multiply the two halves of the correlation
  always_ff @(posedge clk) begin
    product_low_q <= weight_q * operand_q[15:0];
    product_high_q <= 32'($signed({1'b0, weight_q}) * $signed(operand_q[31:16]));
    shift_q <= channel_q[0] ? shift_b_q : shift_a_q;
  end

  // Stage 2, join the halves and shift
  assign product = {product_high_q, 16'd0} + $signed({16'd0, product_low_q});

  always_ff @(posedge clk) begin
    delta_q <= product >>> shift_q;
  end

  // Stage 3, add the old estimate, which is zero in the first iteration
  always_comb begin
    if (zero_q) begin
      old = 49'sd0;
    end else if (channel_q[2]) begin
      old = 49'($signed(read_b));
    end else begin
      old = 49'($signed(read_a));
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= old + 49'(delta_q);
  end

  // Stage 4, clip to zero and the ceiling
  always_ff @(posedge clk) begin
    if (sum_q[48]) begin
      estimate_q <= 31'd0;
    end else if (sum_q[47:0] > {17'd0, cfg_ceiling}) begin
      estimate_q <= cfg_ceiling;
    end else begin
      estimate_q <= sum_q[30:0];
    end
  end

  // Drive port B from flops, reads at stage 0 and writes after stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_a <= 1'b0;
      ren_a <= 1'b0;
      wen_a <= 1'b0;
      address_a <= 8'd0;
      men_b <= 1'b0;
      ren_b <= 1'b0;
      wen_b <= 1'b0;
      address_b <= 8'd0;
      limit <= 9'd0;
    end else begin
      men_a <= issue_a | write_a_now;
      ren_a <= issue_a;
      wen_a <= write_a_now;
      if (issue_a) begin
        address_a <= bin_q;
      end else if (write_a_now) begin
        address_a <= bin_tag_q[STAGES-1];
      end
      men_b <= issue_b | write_b_now;
      ren_b <= issue_b;
      wen_b <= write_b_now;
      if (issue_b) begin
        address_b <= bin_q;
      end else if (write_b_now) begin
        address_b <= bin_tag_q[STAGES-1];
      end
      if (write_b_now) begin
        limit <= {1'b0, bin_tag_q[STAGES-1]} + 9'd1;
      end
    end
  end

  // Both memories share the write data, because channel A and B write on alternate cycles
  always_ff @(posedge clk) begin
    write_data <= {1'b0, estimate_q};
  end

  // Queue the spectrum words of the last iteration
  assign header_word = {1'b1, PACKET_SPECTRUM, header_incomplete, pair_q, 9'd0, header_frame};
  assign push = valid_q[STAGES-1] & stream_tag_q[STAGES-1];
  assign push_first = header_q[STAGES-1];
  assign push_last = channel_q[STAGES-1] & (bin_tag_q[STAGES-1] == LAST_BIN);
  assign push_final = push_last & (pair_q == 2'd3);
  assign push_word = header_q[STAGES-1] ? header_word : {1'b0, estimate_q};

endmodule
