// Frame store controller

module frame_store
  import vostok_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       in_run,
  input  logic                       flush,
  input  logic [3:0]                 cfg_extractions,
  input  logic                       event_room,
  output logic                       fifo_empty,
  output logic                       store_busy,

  input  logic                       ext_valid,
  input  logic [EXT_WIDTH-1:0]       ext_data,
  output logic                       ext_pop,

  output logic                       drop_valid,
  output logic [DROP_WIDTH-1:0]      drop_count,
  output logic                       drop_limit,
  output logic                       discard_overrun,
  output logic                       discard_open,
  output logic                       discard_skipped,
  output logic                       handoff_incomplete,

  input  logic                       deconv_busy,
  output logic                       frame_start,
  output logic [15:0]                frame_number,
  output logic                       frame_incomplete,
  input  logic                       y_req,
  input  logic [1:0]                 y_pair,
  input  logic [7:0]                 y_bin,
  output logic                       y_gnt,
  output logic                       y_valid,
  output logic [63:0]                y_data,

  output logic [3:0]                 ram_men,
  output logic [3:0]                 ram_wen,
  output logic [3:0]                 ram_ren,
  output logic [3:0][8:0]            ram_addr,
  output logic [3:0][63:0]           ram_wdata,
  input  logic [3:0][63:0]           ram_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ADVANCE,
    STATE_ACCESS,
    STATE_WAIT_READ,
    STATE_WAIT_DATA,
    STATE_WRITE
  } state_t;

  state_t                state;
  state_t                state_next;

  logic                  pop_previous;
  logic                  halted;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic [DROP_WIDTH-1:0] beat_drops;
  logic                  beat_limit;
  logic                  beat_dropped;
  logic                  beat_load;
  logic                  beat_clk;
  logic                  y_data_clk;

  logic [7:0]            bin;
  logic [3:0]            slot;
  logic                  bin_written;
  logic                  frame_open;
  logic                  frame_dropped;
  logic [15:0]           frame_count;
  logic                  fill_buffer;
  logic                  read_buffer;
  logic [11:0]           frame_length;
  logic [4:0]            extractions;
  logic [12:0]           remaining;
  logic [13:0]           remaining_frame;
  logic [13:0]           remaining_bin;

  logic                  last_slot;
  logic                  last_bin;
  logic                  skip_frame;
  logic                  skip_bin;
  logic                  advance_done;
  logic                  beat_finish;
  logic                  close_frame;
  logic                  close_incomplete;
  logic                  close_open;
  logic                  close_handoff;

  logic                  ingest_claim;
  logic                  ingest_read;
  logic                  ingest_write;
  logic                  ingest_access;
  logic [3:0]            y_select;
  logic [2:0]            y_stage_valid;
  logic [2:0][1:0]       y_stage_pair;

  // Pop the extraction FIFO
  // A flush pops and drops stale beats ahead of a run. The FIFO itself holds rd_valid low in the cycle after a
  // pop, so a pop is never repeated on the same beat.
  assign ext_pop = ext_valid & (flush | (in_run & !halted & !beat_valid & event_room));
  assign fifo_empty = !ext_valid & !pop_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_previous <= 1'b0;
    end else begin
      pop_previous <= ext_pop;
    end
  end

  // Hold the popped beat
  // Each gate of this unit also opens in reset, because simulation takes a clear that is low from time zero
  // only on an edge.
  assign beat_load = ext_pop & !flush;

  clock_gate u_cg_beat (
    .clk        (clk),
    .enable     (beat_load | !rst_n),
    .test_enable(test_mode),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_drops <= '0;
    end else if (beat_load) begin
      beat_data <= ext_data[127:0];
      beat_drops <= ext_data[EXT_WIDTH-1:128];
    end
  end

  assign beat_limit = beat_drops == DROP_MAX;
  assign beat_dropped = beat_drops != '0;

  // Derive the frame length
  assign extractions = {1'b0, cfg_extractions} + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= 12'(BINS);
    end else begin
      frame_length <= 12'({extractions, 8'd0} - 13'({extractions, 2'd0}));
    end
  end

  // Step over dropped extractions
  // The count of extractions still to skip includes the slot already reached in the current bin. A frame that
  // has no extraction yet is skipped whole in one step. Otherwise one bin is passed a cycle.
  assign remaining_frame = {1'b0, remaining} - {2'd0, frame_length};
  assign remaining_bin = {1'b0, remaining} - {9'd0, extractions};
  assign skip_frame = (bin == 8'd0) & !frame_open & !remaining_frame[13];
  assign skip_bin = !skip_frame & !remaining_bin[13];
  assign advance_done = !skip_frame & !skip_bin;

  // Mark the last slot and bin
  assign last_slot = slot == cfg_extractions;
  assign last_bin = bin == 8'(BINS - 1);

  // Sequence one beat
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (beat_valid && !beat_limit && beat_dropped) begin
          state_next = STATE_ADVANCE;
        end else if (beat_valid && !beat_limit) begin
          state_next = STATE_ACCESS;
        end
      end
      STATE_ADVANCE: begin
        if (advance_done) begin
          state_next = STATE_ACCESS;
        end
      end
      STATE_ACCESS: begin
        if (bin_written) begin
          state_next = STATE_WAIT_READ;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_WAIT_READ: begin
        state_next = STATE_WAIT_DATA;
      end
      STATE_WAIT_DATA: begin
        state_next = STATE_WRITE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Decide the memory operation
  // A bin that dropped extractions pass over unwritten gets zeros, so no sum from an earlier frame in the same
  // buffer can show through in an incomplete frame.
  assign beat_finish = ((state == STATE_ACCESS) & !bin_written) | (state == STATE_WRITE);
  assign ingest_read = (state == STATE_ACCESS) & bin_written;
  assign ingest_write = beat_finish | ((state == STATE_ADVANCE) & skip_bin & !bin_written);
  assign ingest_access = ingest_read | ingest_write;

  // Close the frame
  // A frame closes after its last extraction or when skipped extractions pass its end. The deconvolver raises
  // its busy flag one cycle after frame_start, so the pulse itself also counts as busy.
  assign close_frame = (beat_finish & last_slot & last_bin) | ((state == STATE_ADVANCE) & skip_bin & last_bin);
  assign close_incomplete = frame_dropped | (state == STATE_ADVANCE);
  assign close_open = frame_open | beat_finish;
  assign close_handoff = close_open & !deconv_busy & !frame_start;

  // Track the beat register and the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      halted <= 1'b0;
      remaining <= '0;
      bin <= '0;
      slot <= '0;
      bin_written <= 1'b0;
      frame_open <= 1'b0;
      frame_dropped <= 1'b0;
      frame_count <= '0;
    end else if (flush) begin
      beat_valid <= 1'b0;
      halted <= 1'b0;
      remaining <= '0;
      bin <= '0;
      slot <= '0;
      bin_written <= 1'b0;
      frame_open <= 1'b0;
      frame_dropped <= 1'b0;
      frame_count <= '0;
    end else begin
      if (ext_pop) begin
        beat_valid <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (beat_valid && beat_limit) begin
            beat_valid <= 1'b0;
            halted <= 1'b1;
          end else if (beat_valid) begin
            remaining <= {1'b0, beat_drops} + {9'd0, slot};
          end else if (!in_run && frame_open) begin
            bin <= '0;
            slot <= '0;
            bin_written <= 1'b0;
            frame_open <= 1'b0;
            frame_dropped <= 1'b0;
          end
        end

        STATE_ADVANCE: begin
          if (skip_frame) begin
            remaining <= remaining_frame[12:0];
            frame_count <= frame_count + 16'd1;
          end else if (skip_bin) begin
            remaining <= remaining_bin[12:0];
            slot <= '0;
            bin_written <= 1'b0;
            frame_dropped <= 1'b1;
            if (last_bin) begin
              bin <= '0;
              frame_open <= 1'b0;
              frame_dropped <= 1'b0;
              frame_count <= frame_count + 16'd1;
            end else begin
              bin <= bin + 8'd1;
            end
          end else begin
            slot <= remaining[3:0];
            if (remaining != '0) begin
              frame_dropped <= 1'b1;
            end
          end
        end

        default: begin
          if (beat_finish) begin
            beat_valid <= 1'b0;
            frame_open <= 1'b1;
            if (!last_slot) begin
              slot <= slot + 4'd1;
              bin_written <= 1'b1;
            end else begin
              slot <= '0;
              bin_written <= 1'b0;
              if (last_bin) begin
                bin <= '0;
                frame_open <= 1'b0;
                frame_dropped <= 1'b0;
                frame_count <= frame_count + 16'd1;
              end else begin
                bin <= bin + 8'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // Hand the closed frame over
  // An overrun keeps the fill buffer, so the next frame overwrites the discarded one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      read_buffer <= 1'b1;
      frame_start <= 1'b0;
      frame_number <= '0;
      frame_incomplete <= 1'b0;
    end else begin
      frame_start <= close_frame & close_handoff;
      if (close_frame && close_handoff) begin
        fill_buffer <= !fill_buffer;
        read_buffer <= fill_buffer;
        frame_number <= frame_count;
        frame_incomplete <= close_incomplete;
      end
    end
  end

  // Report frame and drop events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_count <= '0;
      drop_limit <= 1'b0;
      discard_overrun <= 1'b0;
      discard_open <= 1'b0;
      discard_skipped <= 1'b0;
      handoff_incomplete <= 1'b0;
    end else begin
      drop_valid <= (state == STATE_IDLE) & beat_valid & beat_dropped & !flush;
      drop_count <= beat_drops;
      drop_limit <= (state == STATE_IDLE) & beat_valid & beat_limit & !flush;
      discard_overrun <= close_frame & close_open & !close_handoff & !flush;
      discard_open <= (state == STATE_IDLE) & !beat_valid & !in_run & frame_open & !flush;
      discard_skipped <= (((state == STATE_ADVANCE) & skip_frame) | (close_frame & !close_open)) & !flush;
      handoff_incomplete <= close_frame & close_handoff & close_incomplete & !flush;
    end
  end

  assign store_busy = (state != STATE_IDLE) | beat_valid | frame_open | frame_start | drop_valid | drop_limit
                    | discard_overrun | discard_open | discard_skipped | handoff_incomplete;

  // Grant deconvolver reads
  // Ingest updates win the memories. A deconvolver read waits while a beat is being placed, read or written.
  assign ingest_claim = (state == STATE_ADVANCE) | (state == STATE_ACCESS) | (state == STATE_WRITE);
  assign y_gnt = y_req & !ingest_claim;

  for (genvar pair = 0; pair < 4; pair++) begin : g_ram
    logic [31:0] channel_low;
    logic [31:0] channel_high;
    logic [63:0] write_word;
    logic        wdata_clk;
    logic [63:0] wdata;

    // Form the write word
    // The first extraction of a bin writes it, later ones add to the value read back.
    assign y_select[pair] = y_gnt & (y_pair == 2'(pair));
    assign channel_low = {16'd0, beat_data[32*pair+:16]};
    assign channel_high = {16'd0, beat_data[32*pair+16+:16]};

    always_comb begin
      if (state == STATE_WRITE) begin
        write_word = {ram_rdata[pair][63:32] + channel_high, ram_rdata[pair][31:0] + channel_low};
      end else if (state == STATE_ACCESS) begin
        write_word = {channel_high, channel_low};
      end else begin
        write_word = '0;
      end
    end

    // Register the memory inputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_men[pair] <= 1'b0;
        ram_wen[pair] <= 1'b0;
        ram_ren[pair] <= 1'b0;
        ram_addr[pair] <= '0;
      end else begin
        ram_men[pair] <= ingest_access | y_select[pair];
        ram_wen[pair] <= ingest_write;
        ram_ren[pair] <= ingest_read | y_select[pair];
        if (ingest_access) begin
          ram_addr[pair] <= {fill_buffer, bin};
        end else if (y_select[pair]) begin
          ram_addr[pair] <= {read_buffer, y_bin};
        end
      end
    end

    clock_gate u_cg_wdata (
      .clk        (clk),
      .enable     (ingest_write | !rst_n),
      .test_enable(test_mode),
      .gclk       (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata <= '0;
      end else if (ingest_write) begin
        wdata <= write_word;
      end
    end

    assign ram_wdata[pair] = wdata;
  end

  // Return y in request order
  // Every read has the same latency: input register, macro, wrapper register, then this output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_stage_valid <= '0;
      y_stage_pair <= '0;
      y_valid <= 1'b0;
    end else begin
      y_stage_valid <= {y_stage_valid[1:0], y_gnt};
      y_stage_pair <= {y_stage_pair[1:0], y_pair};
      y_valid <= y_stage_valid[2];
    end
  end

  clock_gate u_cg_y_data (
    .clk        (clk),
    .enable     (y_stage_valid[2] | !rst_n),
    .test_enable(test_mode),
    .gclk       (y_data_clk)
  );

  always_ff @(posedge y_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_data <= '0;
    end else if (y_stage_valid[2]) begin
      y_data <= ram_rdata[y_stage_pair[2]];
    end
  end

endmodule
