// Vostok-DCV testbench reference model

package dcv_reference;

  // Frame geometry
  localparam int BINS = 252;
  localparam int ELEMENTS = 63;
  localparam int CHANNELS = 8;
  localparam int PAIRS = 4;
  localparam int SPECTRUM_WORDS = 2 * BINS;
  localparam int STATUS_WORDS = 21;

  // Receive opcodes
  localparam int OP_SET_PATTERN = 1;
  localparam int OP_SET_TIMING = 2;
  localparam int OP_SET_WEIGHT = 3;
  localparam int OP_SET_CEILING = 4;
  localparam int OP_SET_ITERATIONS = 5;
  localparam int OP_RUN = 6;
  localparam int OP_READ_STATUS = 7;

  // Run end causes
  localparam int CAUSE_HOST_STOP = 1;
  localparam int CAUSE_CORE_RESET = 2;
  localparam int CAUSE_ACQ_RESET = 3;
  localparam int CAUSE_GATE_RESET = 4;
  localparam int CAUSE_ACQ_STOP = 5;
  localparam int CAUSE_DROP_LIMIT = 6;
  localparam int CAUSE_POR = 7;

  // Transmit words
  localparam logic [31:0] STATUS_HEADER = 32'hA000_0015;
  localparam logic [31:0] TRAILER = 32'hB000_0000;
  localparam logic [31:0] ABORT_TRAILER = 32'hB000_0001;

  // Run states in status word 0
  localparam int STATE_IDLE = 0;
  localparam int STATE_STARTING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_DRAINING = 3;

  // Settings held by the link domain
  typedef struct packed {
    logic [62:0] gate_sequence;
    logic [15:0] bin_width;
    logic [4:0] per_bin;
    logic [3:0] stretch;
    logic [7:0][15:0] weight;
    logic [7:0][4:0] shift;
    logic [30:0] ceiling;
    logic [3:0] iterations;
  } config_t;

  typedef int bins_t[BINS];
  typedef logic [31:0] words_t[$];

  function automatic config_t default_config();
    config_t settings;
    settings.gate_sequence = '0;
    settings.bin_width = 16'd400;
    settings.per_bin = 5'd1;
    settings.stretch = 4'd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      settings.weight[channel] = 16'd1;
      settings.shift[channel] = 5'd0;
    end
    settings.ceiling = 31'h7FFF_FFFF;
    settings.iterations = 4'd8;
    return settings;
  endfunction

  // Maximal-length sequence of 63 elements
  function automatic logic [62:0] m_sequence();
    logic [62:0] bits = '0;
    bits[0] = 1'b1;
    for (int index = 6; index < ELEMENTS; index++)
      bits[index] = bits[index - 6] ^ bits[index - 5];
    return bits;
  endfunction

  // Expand the sequence to the gate pattern
  function automatic logic [BINS-1:0] expand_pattern(logic [62:0] gate_sequence, int stretch);
    logic [BINS-1:0] pattern = '0;
    for (int element = 0; element < ELEMENTS; element++)
      if (gate_sequence[element])
        for (int offset = 0; offset < 4 + stretch; offset++)
          pattern[(4 * element + offset) % BINS] = 1'b1;
    return pattern;
  endfunction

  // Deconvolve one channel
  // Sums are int, so they wrap at 32 bits exactly as the datapath does.
  function automatic void deconvolve(input bins_t measured, input logic [BINS-1:0] pattern,
                                     input int weight, input int shift, input int ceiling,
                                     input int iterations, output bins_t estimate);
    int open[$];
    bins_t residual;
    int modulated;
    int correlation;
    longint delta;
    longint total;

    for (int bin = 0; bin < BINS; bin++) begin
      if (pattern[bin])
        open.push_back(bin);
      estimate[bin] = 0;
    end

    for (int iteration = 1; iteration <= iterations; iteration++) begin
      // Re-modulate and form the residual
      for (int bin = 0; bin < BINS; bin++) begin
        if (iteration == 1) begin
          residual[bin] = measured[bin];
        end else begin
          modulated = 0;
          foreach (open[index])
            modulated += estimate[(bin - open[index] + BINS) % BINS];
          residual[bin] = measured[bin] - modulated;
        end
      end

      // Correlate with the open bins and update
      for (int bin = 0; bin < BINS; bin++) begin
        correlation = 0;
        foreach (open[index])
          correlation += residual[(bin + open[index]) % BINS];
        delta = (longint'(weight) * longint'(correlation)) >>> shift;
        total = longint'(estimate[bin]) + delta;
        if (total < 0)
          estimate[bin] = 0;
        else if (total > longint'(ceiling))
          estimate[bin] = ceiling;
        else
          estimate[bin] = int'(total);
      end
    end
  endfunction

  // Receive packets
  function automatic logic [31:0] header(int opcode, int operand);
    return {1'b1, 4'(opcode), 27'(operand)};
  endfunction

  function automatic logic [31:0] timing_operand(int bin_width, int per_bin, int stretch);
    return {8'd0, 4'(stretch), 4'(per_bin - 1), 16'(bin_width)};
  endfunction

  function automatic logic [31:0] weight_operand(int weight, int shift);
    return {11'd0, 5'(shift), 16'(weight)};
  endfunction

  function automatic words_t config_packets(config_t settings);
    words_t words;
    words.push_back(header(OP_SET_PATTERN, 0));
    words.push_back({1'b0, settings.gate_sequence[30:0]});
    words.push_back({1'b0, settings.gate_sequence[61:31]});
    words.push_back({31'd0, settings.gate_sequence[62]});
    words.push_back(header(OP_SET_TIMING, timing_operand(settings.bin_width, settings.per_bin, settings.stretch)));
    for (int channel = 0; channel < CHANNELS; channel++)
      words.push_back(header(OP_SET_WEIGHT, {channel[2:0], 24'(weight_operand(settings.weight[channel], settings.shift[channel]))}));
    words.push_back(header(OP_SET_CEILING, 0));
    words.push_back({1'b0, settings.ceiling});
    words.push_back(header(OP_SET_ITERATIONS, settings.iterations));
    return words;
  endfunction

  // Configuration words of the status packet (words 7 to 20)
  function automatic logic [31:0] status_config_word(config_t settings, int index);
    case (index)
      7: return {1'b0, settings.gate_sequence[30:0]};
      8: return {1'b0, settings.gate_sequence[61:31]};
      9: return {31'd0, settings.gate_sequence[62]};
      10: return timing_operand(settings.bin_width, settings.per_bin, settings.stretch);
      11: return {1'b0, settings.ceiling};
      12: return {28'd0, settings.iterations};
      default: return weight_operand(settings.weight[index - 13], settings.shift[index - 13]);
    endcase
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_HOST_STOP: return "HOST_STOP";
      CAUSE_CORE_RESET: return "CORE_RESET";
      CAUSE_ACQ_RESET: return "ACQ_RESET";
      CAUSE_GATE_RESET: return "GATE_RESET";
      CAUSE_ACQ_STOP: return "ACQ_STOP";
      CAUSE_DROP_LIMIT: return "DROP_LIMIT";
      CAUSE_POR: return "POR";
      default: return $sformatf("cause %0d", cause);
    endcase
  endfunction

endpackage
