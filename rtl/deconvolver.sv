// Deconvolver

module deconvolver
  import vostok_pkg::*;
(
  input  logic                      clk,
  input  logic [LANE_GROUPS:0]      rst_n,
  input  logic                      test_mode,

  // Configuration, held while busy
  input  logic [BINS-1:0]           cfg_pattern,
  input  logic [CHANNELS-1:0][15:0] cfg_weight,
  input  logic [CHANNELS-1:0][4:0]  cfg_shift,
  input  logic [30:0]               cfg_ceiling,
  input  logic [3:0]                cfg_iterations,

  // Frame handshake
  input  logic                      frame_start,
  input  logic [15:0]               frame_number,
  input  logic                      frame_incomplete,
  output logic                      deconv_busy,

  // Frame store read port
  output logic                      y_req,
  output logic [1:0]                y_pair,
  output logic [7:0]                y_bin,
  input  logic                      y_gnt,
  input  logic                      y_valid,
  input  logic [63:0]               y_data,

  // Spectrum words
  output logic                      spec_valid,
  output logic [31:0]               spec_word,
  output logic                      spec_first,
  output logic                      spec_last,
  input  logic                      spec_ready,

  // Estimate memory, channel A
  output logic                      est0_a_men,
  output logic                      est0_a_wen,
  output logic                      est0_a_ren,
  output logic [7:0]                est0_a_addr,
  output logic [31:0]               est0_a_wdata,
  input  logic [31:0]               est0_a_rdata,
  output logic                      est0_b_men,
  output logic                      est0_b_wen,
  output logic                      est0_b_ren,
  output logic [7:0]                est0_b_addr,
  output logic [31:0]               est0_b_wdata,
  input  logic [31:0]               est0_b_rdata,

  // Estimate memory, channel B
  output logic                      est1_a_men,
  output logic                      est1_a_wen,
  output logic                      est1_a_ren,
  output logic [7:0]                est1_a_addr,
  output logic [31:0]               est1_a_wdata,
  input  logic [31:0]               est1_a_rdata,
  output logic                      est1_b_men,
  output logic                      est1_b_wen,
  output logic                      est1_b_ren,
  output logic [7:0]                est1_b_addr,
  output logic [31:0]               est1_b_wdata,
  input  logic [31:0]               est1_b_rdata,

  // Residual memory, channel A
  output logic                      res0_a_men,
  output logic                      res0_a_wen,
  output logic                      res0_a_ren,
  output logic [7:0]                res0_a_addr,
  output logic [31:0]               res0_a_wdata,
  input  logic [31:0]               res0_a_rdata,
  output logic                      res0_b_men,
  output logic                      res0_b_wen,
  output logic                      res0_b_ren,
  output logic [7:0]                res0_b_addr,
  output logic [31:0]               res0_b_wdata,
  input  logic [31:0]               res0_b_rdata,

  // Residual memory, channel B
  output logic                      res1_a_men,
  output logic                      res1_a_wen,
  output logic                      res1_a_ren,
  output logic [7:0]                res1_a_addr,
  output logic [31:0]               res1_a_wdata,
  input  logic [31:0]               res1_a_rdata,
  output logic                      res1_b_men,
  output logic                      res1_b_wen,
  output logic                      res1_b_ren,
  output logic [7:0]                res1_b_addr,
  output logic [31:0]               res1_b_wdata,
  input  logic [31:0]               res1_b_rdata
);

  localparam int QUEUE_DEPTH = 4;

  // Frame and header
  logic        frame_done;
  logic [15:0] header_frame;
  logic        header_incomplete;

  // Source reads and word tags
  logic        estimate_read;
  logic [7:0]  estimate_read_address;
  logic        residual_read;
  logic [7:0]  residual_read_address;
  logic        pattern_load;
  logic        pattern_reverse;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_correlation;
  logic [31:0] source_a;
  logic [31:0] source_b;
  logic [LANES-1:0] pattern_taps;

  // Shadows
  logic        shadow_full;
  logic        shadow_correlation;
  logic [7:0]  shadow_base;
  logic [7:0]  shadow_count;
  logic [1:0]  shadow_pair;
  logic        shadow_first_iteration;
  logic        shadow_last_iteration;
  logic        shadow_first_sweep;
  logic [31:0] shadow_a;
  logic [31:0] shadow_b;
  logic        residual_shift;
  logic        residual_release;
  logic        update_shift;
  logic        update_release;

  // Residual writer
  logic        copy_start;
  logic [1:0]  copy_pair;
  logic        residual_write;
  logic [7:0]  residual_address;
  logic [31:0] residual_a;
  logic [31:0] residual_b;
  logic [8:0]  residual_limit;

  // Estimate update
  logic        estimate_men_a;
  logic        estimate_ren_a;
  logic        estimate_wen_a;
  logic [7:0]  estimate_address_a;
  logic        estimate_men_b;
  logic        estimate_ren_b;
  logic        estimate_wen_b;
  logic [7:0]  estimate_address_b;
  logic [31:0] estimate_data;
  logic [8:0]  estimate_limit;

  // Spectrum queue
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic        push;
  logic        push_first;
  logic        push_last;
  logic        push_final;
  logic [31:0] push_word;

  // Sequence the frame
  deconv_control u_control (
    .clk                    (clk),
    .rst_n                  (rst_n[0]),
    .cfg_iterations         (cfg_iterations),
    .frame_start            (frame_start),
    .frame_number           (frame_number),
    .frame_incomplete       (frame_incomplete),
    .frame_done             (frame_done),
    .busy                   (deconv_busy),
    .header_frame           (header_frame),
    .header_incomplete      (header_incomplete),
    .estimate_limit         (estimate_limit),
    .residual_limit         (residual_limit),
    .copy_start             (copy_start),
    .copy_pair              (copy_pair),
    .estimate_read          (estimate_read),
    .estimate_address       (estimate_read_address),
    .residual_read          (residual_read),
    .residual_address       (residual_read_address),
    .pattern_load           (pattern_load),
    .pattern_reverse        (pattern_reverse),
    .word_valid             (word_valid),
    .word_first             (word_first),
    .word_last              (word_last),
    .word_correlation       (word_correlation),
    .shadow_release         (residual_release | update_release),
    .shadow_full            (shadow_full),
    .shadow_correlation     (shadow_correlation),
    .shadow_base            (shadow_base),
    .shadow_count           (shadow_count),
    .shadow_pair            (shadow_pair),
    .shadow_first_iteration (shadow_first_iteration),
    .shadow_last_iteration  (shadow_last_iteration),
    .shadow_first_sweep     (shadow_first_sweep)
  );

  // Read the source on port A
  assign est0_a_men = estimate_read;
  assign est0_a_ren = estimate_read;
  assign est0_a_wen = 1'b0;
  assign est0_a_addr = estimate_read_address;
  assign est0_a_wdata = 32'd0;
  assign est1_a_men = estimate_read;
  assign est1_a_ren = estimate_read;
  assign est1_a_wen = 1'b0;
  assign est1_a_addr = estimate_read_address;
  assign est1_a_wdata = 32'd0;
  assign res0_a_men = residual_read;
  assign res0_a_ren = residual_read;
  assign res0_a_wen = 1'b0;
  assign res0_a_addr = residual_read_address;
  assign res0_a_wdata = 32'd0;
  assign res1_a_men = residual_read;
  assign res1_a_ren = residual_read;
  assign res1_a_wen = 1'b0;
  assign res1_a_addr = residual_read_address;
  assign res1_a_wdata = 32'd0;

  // Select the broadcast source
  assign source_a = word_correlation ? res0_a_rdata : est0_a_rdata;
  assign source_b = word_correlation ? res1_a_rdata : est1_a_rdata;

  // Step the gate pattern
  pattern_ring u_ring (
    .clk          (clk),
    .pattern      (cfg_pattern),
    .load         (pattern_load),
    .load_reverse (pattern_reverse),
    .advance      (word_valid),
    .taps         (pattern_taps)
  );

  // Correlate
  correlator_array u_array (
    .clk          (clk),
    .rst_n        (rst_n[LANE_GROUPS:1]),
    .test_mode    (test_mode),
    .source_a     (source_a),
    .source_b     (source_b),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_last    (word_last),
    .pattern_taps (pattern_taps),
    .shadow_shift (residual_shift | update_shift),
    .shadow_a     (shadow_a),
    .shadow_b     (shadow_b)
  );

  // Form the residual
  residual_unit u_residual (
    .clk                (clk),
    .rst_n              (rst_n[0]),
    .copy_start         (copy_start),
    .copy_pair          (copy_pair),
    .shadow_full        (shadow_full),
    .shadow_correlation (shadow_correlation),
    .shadow_base        (shadow_base),
    .shadow_count       (shadow_count),
    .shadow_pair        (shadow_pair),
    .shadow_a           (shadow_a),
    .shadow_b           (shadow_b),
    .shadow_shift       (residual_shift),
    .shadow_release     (residual_release),
    .y_req              (y_req),
    .y_pair             (y_pair),
    .y_bin              (y_bin),
    .y_gnt              (y_gnt),
    .y_valid            (y_valid),
    .y_data             (y_data),
    .write              (residual_write),
    .write_address      (residual_address),
    .write_a            (residual_a),
    .write_b            (residual_b),
    .limit              (residual_limit)
  );

  // Write the residual on port B
  assign res0_b_men = residual_write;
  assign res0_b_wen = residual_write;
  assign res0_b_ren = 1'b0;
  assign res0_b_addr = residual_address;
  assign res0_b_wdata = residual_a;
  assign res1_b_men = residual_write;
  assign res1_b_wen = residual_write;
  assign res1_b_ren = 1'b0;
  assign res1_b_addr = residual_address;
  assign res1_b_wdata = residual_b;

  // Update the estimate
  update_unit #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_update (
    .clk                    (clk),
    .rst_n                  (rst_n[0]),
    .test_mode              (test_mode),
    .cfg_weight             (cfg_weight),
    .cfg_shift              (cfg_shift),
    .cfg_ceiling            (cfg_ceiling),
    .header_frame           (header_frame),
    .header_incomplete      (header_incomplete),
    .shadow_full            (shadow_full),
    .shadow_correlation     (shadow_correlation),
    .shadow_base            (shadow_base),
    .shadow_count           (shadow_count),
    .shadow_pair            (shadow_pair),
    .shadow_first_iteration (shadow_first_iteration),
    .shadow_last_iteration  (shadow_last_iteration),
    .shadow_first_sweep     (shadow_first_sweep),
    .shadow_a               (shadow_a),
    .shadow_b               (shadow_b),
    .shadow_shift           (update_shift),
    .shadow_release         (update_release),
    .men_a                  (estimate_men_a),
    .ren_a                  (estimate_ren_a),
    .wen_a                  (estimate_wen_a),
    .address_a              (estimate_address_a),
    .read_a                 (est0_b_rdata),
    .men_b                  (estimate_men_b),
    .ren_b                  (estimate_ren_b),
    .wen_b                  (estimate_wen_b),
    .address_b              (estimate_address_b),
    .read_b                 (est1_b_rdata),
    .write_data             (estimate_data),
    .limit                  (estimate_limit),
    .queue_count            (queue_count),
    .push                   (push),
    .push_first             (push_first),
    .push_last              (push_last),
    .push_final             (push_final),
    .push_word              (push_word)
  );

  // Read and write the estimate on port B
  assign est0_b_men = estimate_men_a;
  assign est0_b_ren = estimate_ren_a;
  assign est0_b_wen = estimate_wen_a;
  assign est0_b_addr = estimate_address_a;
  assign est0_b_wdata = estimate_data;
  assign est1_b_men = estimate_men_b;
  assign est1_b_ren = estimate_ren_b;
  assign est1_b_wen = estimate_wen_b;
  assign est1_b_addr = estimate_address_b;
  assign est1_b_wdata = estimate_data;

  // Stream the last iteration
  spectrum_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n[0]),
    .test_mode   (test_mode),
    .push        (push),
    .push_first  (push_first),
    .push_last   (push_last),
    .push_final  (push_final),
    .push_word   (push_word),
    .count       (queue_count),
    .spec_valid  (spec_valid),
    .spec_word   (spec_word),
    .spec_first  (spec_first),
    .spec_last   (spec_last),
    .spec_ready  (spec_ready),
    .frame_done  (frame_done)
  );

endmodule
