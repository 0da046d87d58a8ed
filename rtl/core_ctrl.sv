// Core run control and transmit arbiter

module core_ctrl
  import vostok_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          por_n,
  input  logic                          test_mode,

  input  logic                          run_level,
  output logic                          in_run,
  output logic                          core_active,

  input  logic [BINS-1:0]               held_pattern,
  input  logic [3:0]                    held_extractions,
  input  logic [CHANNELS-1:0][15:0]     held_weight,
  input  logic [CHANNELS-1:0][4:0]      held_shift,
  input  logic [30:0]                   held_ceiling,
  input  logic [3:0]                    held_iterations,

  output logic [BINS-1:0]               cfg_pattern,
  output logic [3:0]                    cfg_extractions,
  output logic [CHANNELS-1:0][15:0]     cfg_weight,
  output logic [CHANNELS-1:0][4:0]      cfg_shift,
  output logic [30:0]                   cfg_ceiling,
  output logic [3:0]                    cfg_iterations,

  output logic                          flush,
  output logic                          event_room,
  input  logic                          fifo_empty,
  input  logic                          store_busy,
  input  logic                          drop_valid,
  input  logic [DROP_WIDTH-1:0]         drop_count,
  input  logic                          drop_limit,
  input  logic                          discard_overrun,
  input  logic                          discard_open,
  input  logic                          discard_skipped,
  input  logic                          handoff_incomplete,
  input  logic                          frame_start,

  input  logic                          deconv_busy,
  input  logic                          spec_valid,
  input  logic [31:0]                   spec_word,
  input  logic                          spec_first,
  input  logic                          spec_last,
  output logic                          spec_ready,

  output logic                          tx_push,
  output logic [TX_WIDTH-1:0]           tx_data,
  input  logic                          tx_full,
  input  logic                          tx_written,
  input  logic [TX_WIDTH-1:0]           tx_written_data,
  output logic [RUN_END_COUNT_WIDTH-1:0] run_end_base
);

  localparam int COUNTERS = 5;
  localparam int OVERRUN = 0;
  localparam int OPEN = 1;
  localparam int SKIPPED = 2;
  localparam int INCOMPLETE = 3;
  localparam int DONE = 4;

  logic                           run_previous;
  logic                           run_start;
  logic                           starting;
  logic                           start_done;
  logic                           pattern_clk;
  logic                           settings_clk;
  logic                           drop_load;
  logic                           drop_clk;
  logic                           event_clk;
  logic                           run_end_written;
  logic [RUN_END_COUNT_WIDTH-1:0] run_end_count;

  logic                           run_end_pending;
  logic                           drop_pending;
  logic [27:0]                    drop_total;
  logic [COUNTERS-1:0]            count_up;
  logic [COUNTERS-1:0]            count_take;
  logic [COUNTERS-1:0][7:0]       event_count;
  logic [COUNTERS-1:0]            count_nonzero;
  logic [COUNTERS-1:0]            count_high;

  logic                           event_valid;
  logic [31:0]                    event_word;
  logic                           event_load;
  logic [31:0]                    event_next;
  logic                           take_run_end;
  logic                           take_drop;
  logic                           event_send;
  logic                           spec_send;
  logic [1:0]                     pair_count;

  // Detect the run start
  // The previous level resets high, so a core reset never rejoins a run already in progress.
  assign run_start = run_level & !run_previous;

  // Empty the extraction FIFO before the run
  // Beats left from an earlier run are popped and dropped, and the acknowledge rises only once the FIFO is
  // empty and the frame store has settled.
  assign start_done = starting & run_level & fifo_empty & !store_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      starting <= 1'b0;
      in_run <= 1'b0;
    end else begin
      run_previous <= run_level;
      if (!run_level) begin
        starting <= 1'b0;
        in_run <= 1'b0;
      end else if (run_start) begin
        starting <= 1'b1;
      end else if (start_done) begin
        starting <= 1'b0;
        in_run <= 1'b1;
      end
    end
  end

  assign flush = starting;

  // Capture the configuration at the run start
  // The settings hold for the whole run, so their clocks pass only the capturing edge. Each gate also opens
  // in reset, because simulation takes a clear that is low from time zero only on an edge.
  clock_gate u_cg_pattern (
    .clk        (clk),
    .enable     (start_done | !rst_n),
    .test_enable(test_mode),
    .gclk       (pattern_clk)
  );

  clock_gate u_cg_settings (
    .clk        (clk),
    .enable     (start_done | !rst_n),
    .test_enable(test_mode),
    .gclk       (settings_clk)
  );

  always_ff @(posedge pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pattern <= '0;
    end else if (start_done) begin
      cfg_pattern <= held_pattern;
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_extractions <= '0;
      cfg_ceiling <= RESET_CEILING;
      cfg_iterations <= RESET_ITERATIONS;
      run_end_base <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        cfg_weight[channel] <= 16'd1;
        cfg_shift[channel] <= '0;
      end
    end else if (start_done) begin
      cfg_extractions <= held_extractions;
      cfg_weight <= held_weight;
      cfg_shift <= held_shift;
      cfg_ceiling <= held_ceiling;
      cfg_iterations <= held_iterations;
      run_end_base <= run_end_count;
    end
  end

  // Count the pairs of a frame
  assign spec_send = spec_valid & spec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (frame_start) begin
      pair_count <= '0;
    end else if (spec_send && spec_last) begin
      pair_count <= pair_count + 2'd1;
    end
  end

  // Queue frame events
  assign count_up[OVERRUN] = discard_overrun;
  assign count_up[OPEN] = discard_open;
  assign count_up[SKIPPED] = discard_skipped;
  assign count_up[INCOMPLETE] = handoff_incomplete;
  assign count_up[DONE] = spec_send & spec_last & (pair_count == 2'd3);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[index] <= '0;
      end else if (count_up[index] != count_take[index]) begin
        event_count[index] <= count_up[index] ? event_count[index] + 8'd1 : event_count[index] - 8'd1;
      end
    end

    assign count_nonzero[index] = event_count[index] != '0;
    assign count_high[index] = event_count[index][7];
  end

  // Select the next event
  // A fixed order starves no source, because the throttle below bounds every queue.
  always_comb begin
    take_run_end = 1'b0;
    take_drop = 1'b0;
    count_take = '0;
    event_next = '0;
    if (run_end_pending) begin
      take_run_end = 1'b1;
      event_next = {EVENT_RUN_END, 24'd0, CAUSE_DROP_LIMIT};
    end else if (drop_pending) begin
      take_drop = 1'b1;
      event_next = {EVENT_DROPPED, drop_total};
    end else if (count_nonzero[OVERRUN]) begin
      count_take[OVERRUN] = 1'b1;
      event_next = {EVENT_FRAME_DISCARDED, 28'd1};
    end else if (count_nonzero[OPEN]) begin
      count_take[OPEN] = 1'b1;
      event_next = {EVENT_FRAME_DISCARDED, 28'd0};
    end else if (count_nonzero[SKIPPED]) begin
      count_take[SKIPPED] = 1'b1;
      event_next = {EVENT_FRAME_DISCARDED, 28'd2};
    end else if (count_nonzero[INCOMPLETE]) begin
      count_take[INCOMPLETE] = 1'b1;
      event_next = {EVENT_FRAME_INCOMPLETE, 28'd0};
    end else if (count_nonzero[DONE]) begin
      count_take[DONE] = 1'b1;
      event_next = {EVENT_FRAME_DONE, 28'd0};
    end
    if (event_valid) begin
      take_run_end = 1'b0;
      take_drop = 1'b0;
      count_take = '0;
    end
  end

  assign event_load = take_run_end | take_drop | (count_take != '0);

  // Hold the single-event flags and the drop total
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_end_pending <= 1'b0;
    end else begin
      if (drop_limit) begin
        run_end_pending <= 1'b1;
      end else if (take_run_end) begin
        run_end_pending <= 1'b0;
      end
    end
  end

  assign drop_load = take_drop | drop_valid;

  clock_gate u_cg_drop (
    .clk        (clk),
    .enable     (drop_load | !rst_n),
    .test_enable(test_mode),
    .gclk       (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_total <= '0;
    end else if (take_drop) begin
      drop_pending <= drop_valid;
      drop_total <= drop_valid ? 28'(drop_count) : 28'd0;
    end else if (drop_valid) begin
      drop_pending <= 1'b1;
      drop_total <= drop_total + 28'(drop_count);
    end
  end

  // Throttle the frame store before a queue can overflow
  // One beat adds at most 17 frame events and 4,095 drops, far below the headroom left by these bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_room <= 1'b0;
    end else begin
      event_room <= (count_high == '0) & !drop_total[27];
    end
  end

  // Register the selected event
  // The register resets to the restart event, so exactly one restart event follows every core reset, and it
  // is pushed at the first edge out of reset. It then clears the transmit FIFO's write stages within the
  // edges that a held core clock passes after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b1;
    end else if (event_load) begin
      event_valid <= 1'b1;
    end else if (event_send) begin
      event_valid <= 1'b0;
    end
  end

  clock_gate u_cg_event (
    .clk        (clk),
    .enable     (event_load | !rst_n),
    .test_enable(test_mode),
    .gclk       (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_word <= {EVENT_CORE_RESTART, 28'd0};
    end else if (event_load) begin
      event_word <= event_next;
    end
  end

  // Arbitrate the transmit FIFO
  // A waiting event goes first. Events may fall between the words of a spectrum packet because the framer
  // consumes them without sending anything.
  assign event_send = event_valid & !tx_full;
  assign spec_ready = !event_valid & !tx_full;
  assign tx_push = event_send | spec_send;

  always_comb begin
    if (event_valid) begin
      tx_data = {1'b1, 1'b0, 1'b0, event_word};
    end else begin
      tx_data = {1'b0, spec_last, spec_first, spec_word};
    end
  end

  // Count RUN_END events as they are written to the transmit crossing
  // The count is copied at the run start, and the link side takes the copy behind the start acknowledge and
  // matches it against the events that it consumes, so a RUN_END that waits in the crossing past the end of
  // its run ends no later run. Only power-on reset clears the count, like the crossing's pointers, and it
  // steps with the pointer write.
  assign run_end_written = tx_written & tx_written_data[TX_EVENT]
                           & (tx_written_data[31:28] == EVENT_RUN_END);

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      run_end_count <= '0;
    end else if (run_end_written) begin
      run_end_count <= run_end_count + 1'b1;
    end
  end

  // Report core activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= in_run | starting | store_busy | deconv_busy | event_valid
                   | run_end_pending | drop_pending | (count_nonzero != '0);
    end
  end

endmodule
