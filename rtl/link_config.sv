// Link configuration, run control and status

module link_config
  import vostok_pkg::*;
(
  input  logic                      clk,
  input  logic                      por_n,
  input  logic                      test_mode,

  // Whole packets from the parser
  input  logic                      commit_valid,
  input  logic [3:0]                commit_opcode,
  input  logic [26:0]               commit_operand,
  input  logic [62:0]               commit_payload,
  input  logic [1:0]                error_count,

  // Events and status words for the framer
  input  logic                      event_valid,
  input  logic [3:0]                event_code,
  input  logic [27:0]               event_value,
  output logic                      status_request,
  input  logic [4:0]                status_select,
  output logic [30:0]               status_word,

  // Run levels and acknowledges
  output logic                      run_core,
  output logic                      run_acq,
  output logic                      run_gate,
  output logic                      core_busy,
  input  logic                      ack_core,
  input  logic                      ack_acq,
  input  logic                      ack_gate,
  input  logic                      core_active,
  input  logic                      core_released,
  input  logic                      acq_released,
  input  logic                      gate_released,
  input  logic                      acq_stop_ack,
  input  logic [RUN_END_COUNT_WIDTH-1:0] run_end_base,

  // Held configuration bus
  output logic [BINS-1:0]           cfg_pattern,
  output logic [CHANNELS-1:0][15:0] cfg_weight,
  output logic [CHANNELS-1:0][4:0]  cfg_shift,
  output logic [30:0]               cfg_ceiling,
  output logic [3:0]                cfg_iterations,
  output logic [15:0]               cfg_bin_width,
  output logic [3:0]                cfg_epb
);

  typedef enum logic [2:0] {
    IDLE,
    START_CORE,
    START_ACQ,
    START_GATE,
    RUNNING,
    DRAIN
  } run_state_t;

  run_state_t                state_q;
  run_state_t                state_next;
  logic                      run_core_q;
  logic                      run_acq_q;
  logic                      run_gate_q;
  logic                      core_busy_q;
  logic [3:0]                cause_q;
  logic [RUN_END_COUNT_WIDTH-1:0] run_end_base_q;
  logic [RUN_END_COUNT_WIDTH-1:0] run_end_taken_q;
  logic                      ack_acq_q;
  logic                      acq_left;

  logic [ELEMENTS-1:0]       sequence_q;
  logic [15:0]               bin_width_q;
  logic [3:0]                epb_q;
  logic [3:0]                stretch_q;
  logic [CHANNELS-1:0][15:0] weight_q;
  logic [CHANNELS-1:0][4:0]  shift_q;
  logic [30:0]               ceiling_q;
  logic [3:0]                iterations_q;

  logic [BINS-1:0]           pattern_q;
  logic                      expanding_q;
  logic                      warming_q;
  logic [5:0]                element_q;
  logic [1:0]                quarter_q;
  logic [4:0]                remaining_q;

  logic [30:0]               frames_completed_q;
  logic [30:0]               frames_discarded_q;
  logic [30:0]               frames_incomplete_q;
  logic [30:0]               extractions_dropped_q;
  logic [30:0]               packet_errors_q;

  logic                      idle;
  logic                      active;
  logic                      is_set;
  logic                      is_run;
  logic                      run_start;
  logic                      host_stop;
  logic [4:0]                epb_count;
  logic                      timing_short;
  logic                      iterations_zero;
  logic                      rejected;
  logic                      write_pattern;
  logic                      write_timing;
  logic                      write_weight;
  logic                      write_ceiling;
  logic                      write_iterations;
  logic                      start;
  logic                      run_end_taken;
  logic                      run_end_event;
  logic                      end_run;
  logic [3:0]                end_cause;
  logic                      element_open;
  logic                      bin_open;
  logic [2:0]                channel;
  logic [1:0]                state_code;
  logic [2:0]                status_channel;
  logic [30:0]               event_count;
  logic [30:0]               event_increment;
  logic [30:0]               event_sum;
  logic                      pattern_shift;
  logic                      sequence_clk;
  logic                      timing_clk;
  logic                      weight_clk;
  logic                      ceiling_clk;
  logic                      pattern_clk;

  function automatic logic [30:0] saturating_add(input logic [30:0] count, input logic [30:0] increment);
    logic [31:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[31] ? 31'h7FFF_FFFF : sum[30:0];
  endfunction

  // Decode the committed packet
  assign idle = (state_q == IDLE);
  assign active = (state_q != IDLE) & (state_q != DRAIN);
  assign is_set = (commit_opcode >= OP_SET_PATTERN) & (commit_opcode <= OP_SET_ITERATIONS);
  assign is_run = (commit_opcode == OP_RUN);
  assign run_start = is_run & commit_operand[0];
  assign host_stop = commit_valid & is_run & !commit_operand[0];

  // Check the settings against the run state and their ranges
  assign epb_count = {1'b0, commit_operand[19:16]} + 5'd1;
  assign timing_short = (commit_operand[15:0] < {8'd0, epb_count, 3'd0});
  assign iterations_zero = (commit_operand[3:0] == 4'd0);
  assign rejected = commit_valid & ((is_set & !idle)
                                    | ((commit_opcode == OP_SET_TIMING) & timing_short)
                                    | ((commit_opcode == OP_SET_ITERATIONS) & iterations_zero)
                                    | (run_start & !idle));

  assign write_pattern = commit_valid & idle & (commit_opcode == OP_SET_PATTERN);
  assign write_timing = commit_valid & idle & (commit_opcode == OP_SET_TIMING) & !timing_short;
  assign write_weight = commit_valid & idle & (commit_opcode == OP_SET_WEIGHT);
  assign write_ceiling = commit_valid & idle & (commit_opcode == OP_SET_CEILING);
  assign write_iterations = commit_valid & idle & (commit_opcode == OP_SET_ITERATIONS) & !iterations_zero;
  assign start = commit_valid & idle & run_start;
  assign status_request = commit_valid & (commit_opcode == OP_READ_STATUS);
  assign channel = commit_operand[26:24];

  // Store committed settings
  // Each setting is clocked only by the commit that writes it. Each gate also opens in reset, because
  // simulation takes a clear that is low from time zero only on an edge.
  clock_gate u_cg_sequence (
    .clk        (clk),
    .enable     (write_pattern | !por_n),
    .test_enable(test_mode),
    .gclk       (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge por_n) begin
    if (!por_n) begin
      sequence_q <= '0;
    end else if (write_pattern) begin
      sequence_q <= commit_payload;
    end
  end

  clock_gate u_cg_timing (
    .clk        (clk),
    .enable     (write_timing | !por_n),
    .test_enable(test_mode),
    .gclk       (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge por_n) begin
    if (!por_n) begin
      bin_width_q <= RESET_BIN_WIDTH;
      epb_q <= 4'd0;
      stretch_q <= 4'd0;
    end else if (write_timing) begin
      bin_width_q <= commit_operand[15:0];
      epb_q <= commit_operand[19:16];
      stretch_q <= commit_operand[23:20];
    end
  end

  clock_gate u_cg_weight (
    .clk        (clk),
    .enable     (write_weight | !por_n),
    .test_enable(test_mode),
    .gclk       (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge por_n) begin
    if (!por_n) begin
      weight_q <= {CHANNELS{16'd1}};
      shift_q <= '0;
    end else if (write_weight) begin
      weight_q[channel] <= commit_operand[15:0];
      shift_q[channel] <= commit_operand[20:16];
    end
  end

  clock_gate u_cg_ceiling (
    .clk        (clk),
    .enable     (write_ceiling | !por_n),
    .test_enable(test_mode),
    .gclk       (ceiling_clk)
  );

  always_ff @(posedge ceiling_clk or negedge por_n) begin
    if (!por_n) begin
      ceiling_q <= RESET_CEILING;
    end else if (write_ceiling) begin
      ceiling_q <= commit_payload[30:0];
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      iterations_q <= RESET_ITERATIONS;
    end else if (write_iterations) begin
      iterations_q <= commit_operand[3:0];
    end
  end

  // Expand the sequence into the gate pattern
  // One bin per cycle, first the last four elements without storing, so that a
  // stretched pulse wraps into bin 0, then bins 0 to 251 shifted in from the top.
  assign element_open = (quarter_q == 2'd0) & sequence_q[element_q];
  assign bin_open = element_open | (remaining_q != 5'd0);

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      expanding_q <= 1'b0;
      warming_q <= 1'b0;
      element_q <= 6'd0;
      quarter_q <= 2'd0;
      remaining_q <= 5'd0;
    end else if (write_pattern | write_timing) begin
      expanding_q <= 1'b1;
      warming_q <= 1'b1;
      element_q <= 6'(ELEMENTS - 4);
      quarter_q <= 2'd0;
      remaining_q <= 5'd0;
    end else if (expanding_q) begin
      quarter_q <= quarter_q + 2'd1;
      if (element_open) begin
        remaining_q <= 5'd3 + {1'b0, stretch_q};
      end else if (remaining_q != 5'd0) begin
        remaining_q <= remaining_q - 5'd1;
      end
      if (quarter_q == 2'd3) begin
        if (element_q == 6'(ELEMENTS - 1)) begin
          element_q <= 6'd0;
          warming_q <= 1'b0;
          expanding_q <= warming_q;
        end else begin
          element_q <= element_q + 6'd1;
        end
      end
    end
  end

  // Shift the pattern in, one bin a cycle after the warm-up
  assign pattern_shift = !(write_pattern | write_timing) & expanding_q & !warming_q;

  clock_gate u_cg_pattern (
    .clk        (clk),
    .enable     (pattern_shift | !por_n),
    .test_enable(test_mode),
    .gclk       (pattern_clk)
  );

  always_ff @(posedge pattern_clk or negedge por_n) begin
    if (!por_n) begin
      pattern_q <= '0;
    end else if (pattern_shift) begin
      pattern_q <= {bin_open, pattern_q[BINS-1:1]};
    end
  end

  // Match a RUN_END to the run in progress
  // An event of an ended run can still wait in the transmit crossing. The core's count of RUN_END events
  // written before the run is taken with the start acknowledge, and the run ends only on the event that
  // follows exactly that many. The run's own core writes none before the acquisition side has joined.
  assign run_end_taken = event_valid & (event_code == EVENT_RUN_END);
  assign run_end_event = run_end_taken & (run_end_taken_q == run_end_base_q)
                         & ((state_q == START_ACQ) | (state_q == START_GATE) | (state_q == RUNNING));

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      run_end_base_q <= '0;
      run_end_taken_q <= '0;
    end else begin
      if ((state_q == START_CORE) & ack_core) begin
        run_end_base_q <= run_end_base;
      end
      if (run_end_taken) begin
        run_end_taken_q <= run_end_taken_q + 1'b1;
      end
    end
  end

  // Pick the end cause
  // Several causes in one cycle record the first in this order.

  // Note an acquisition side that has left the run
  // It leaves on its own clock after a stop, and its acknowledge stays low, so a stop too short for the
  // acknowledge synchronizer still ends the run. Two low samples let a reset's status, which changes with
  // the acknowledge, arrive first.
  assign acq_left = ((state_q == START_GATE) | (state_q == RUNNING)) & !ack_acq & !ack_acq_q;

  always_comb begin
    end_cause = 4'd0;
    if (host_stop) begin
      end_cause = CAUSE_HOST_STOP;
    end else if (!core_released) begin
      end_cause = CAUSE_CORE_RESET;
    end else if (!acq_released) begin
      end_cause = CAUSE_ACQ_RESET;
    end else if (!gate_released) begin
      end_cause = CAUSE_GATE_RESET;
    end else if (acq_stop_ack | acq_left) begin
      end_cause = CAUSE_ACQ_STOP;
    end else if (run_end_event) begin
      end_cause = event_value[3:0];
    end
  end

  assign end_run = active & (host_stop | !core_released | !acq_released | !gate_released
                             | acq_stop_ack | acq_left | run_end_event);

  // Step the run state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = START_CORE;
        end
      end
      START_CORE: begin
        if (ack_core) begin
          state_next = START_ACQ;
        end
      end
      START_ACQ: begin
        if (ack_acq) begin
          state_next = START_GATE;
        end
      end
      START_GATE: begin
        if (ack_gate) begin
          state_next = RUNNING;
        end
      end
      DRAIN: begin
        if (!ack_core & !ack_acq & !ack_gate & !core_active) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = state_q;
      end
    endcase
    if (end_run) begin
      state_next = DRAIN;
    end
  end

  // Register the run levels from the next state
  // run_core waits for the pattern expansion, so no domain reads a half-built pattern.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      state_q <= IDLE;
      run_core_q <= 1'b0;
      run_acq_q <= 1'b0;
      run_gate_q <= 1'b0;
      core_busy_q <= 1'b0;
      cause_q <= CAUSE_POR;
      ack_acq_q <= 1'b0;
    end else begin
      ack_acq_q <= ack_acq;
      state_q <= state_next;
      run_core_q <= ((state_next == START_CORE) & !expanding_q) | (state_next == START_ACQ)
                    | (state_next == START_GATE) | (state_next == RUNNING);
      run_acq_q <= (state_next == START_ACQ) | (state_next == START_GATE) | (state_next == RUNNING);
      run_gate_q <= (state_next == START_GATE) | (state_next == RUNNING);
      core_busy_q <= (state_next != IDLE);
      if (end_run) begin
        cause_q <= end_cause;
      end
    end
  end

  // Add an event to its counter
  // At most one event arrives per cycle, so the four event counters share one adder.
  always_comb begin
    case (event_code)
      EVENT_FRAME_DONE: event_count = frames_completed_q;
      EVENT_FRAME_DISCARDED: event_count = frames_discarded_q;
      EVENT_DROPPED: event_count = extractions_dropped_q;
      default: event_count = frames_incomplete_q;
    endcase
  end

  assign event_increment = (event_code == EVENT_DROPPED) ? {3'd0, event_value} : 31'd1;
  assign event_sum = saturating_add(event_count, event_increment);

  // Count events and receive errors
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      frames_completed_q <= '0;
      frames_discarded_q <= '0;
      frames_incomplete_q <= '0;
      extractions_dropped_q <= '0;
      packet_errors_q <= '0;
    end else begin
      if (event_valid & (event_code == EVENT_FRAME_DONE)) begin
        frames_completed_q <= event_sum;
      end
      if (event_valid & (event_code == EVENT_FRAME_DISCARDED)) begin
        frames_discarded_q <= event_sum;
      end
      if (event_valid & (event_code == EVENT_FRAME_INCOMPLETE)) begin
        frames_incomplete_q <= event_sum;
      end
      if (event_valid & (event_code == EVENT_DROPPED)) begin
        extractions_dropped_q <= event_sum;
      end
      packet_errors_q <= saturating_add(packet_errors_q, 31'(error_count) + 31'(rejected));
    end
  end

  // Select a status word
  always_comb begin
    case (state_q)
      IDLE: state_code = RUN_STATE_IDLE;
      RUNNING: state_code = RUN_STATE_RUNNING;
      DRAIN: state_code = RUN_STATE_DRAINING;
      default: state_code = RUN_STATE_STARTING;
    endcase
  end

  assign status_channel = 3'(status_select - 5'd13);

  always_comb begin
    status_word = '0;
    case (status_select)
      5'd0: status_word = {22'd0, core_busy_q, cause_q, 2'd0, state_code};
      5'd1: status_word = frames_completed_q;
      5'd2: status_word = frames_discarded_q;
      5'd3: status_word = frames_incomplete_q;
      5'd4: status_word = extractions_dropped_q;
      5'd5: status_word = packet_errors_q;
      5'd6: status_word = 31'(LANES);
      5'd7: status_word = sequence_q[30:0];
      5'd8: status_word = sequence_q[61:31];
      5'd9: status_word = {30'd0, sequence_q[62]};
      5'd10: status_word = {7'd0, stretch_q, epb_q, bin_width_q};
      5'd11: status_word = ceiling_q;
      5'd12: status_word = {27'd0, iterations_q};
      5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20: begin
        status_word = {10'd0, shift_q[status_channel], weight_q[status_channel]};
      end
      default: status_word = '0;
    endcase
  end

  // Drive the outputs
  assign run_core = run_core_q;
  assign run_acq = run_acq_q;
  assign run_gate = run_gate_q;
  assign core_busy = core_busy_q;
  assign cfg_pattern = pattern_q;
  assign cfg_weight = weight_q;
  assign cfg_shift = shift_q;
  assign cfg_ceiling = ceiling_q;
  assign cfg_iterations = iterations_q;
  assign cfg_bin_width = bin_width_q;
  assign cfg_epb = epb_q;

endmodule
