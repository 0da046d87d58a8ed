// Vostok-DCV testbench

`timescale 1ns/1ps

module vostok_dcv_tb;
  import dcv_reference::*;

  // Domains, in the order of the stop ports
  localparam int CORE = 0;
  localparam int ACQ = 1;
  localparam int GATE = 2;
  localparam int LINK = 3;
  localparam int POR = 4;

  // Kinds of logged extraction
  localparam int KIND_GOOD = 0;
  localparam int KIND_WINDOW = 1;
  localparam int KIND_MALFORMED = 2;

  // Front end data
  localparam int DATA_RANDOM = 0;
  localparam int DATA_PEAKS = 1;
  localparam int DATA_VECTOR = 2;

  // Host transmit ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_HELD = 2;
  localparam int READY_JITTER = 3;

  // Receive parser states
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_SPECTRUM = 1;
  localparam int PARSE_STATUS = 2;

  // Ports
  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  logic clk_gate = 1'b0;
  logic clk_link = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_acq_n = 1'b1;
  logic rst_gate_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic [31:0] ing_data = '0;
  logic ing_valid = 1'b0;
  logic ing_last = 1'b0;
  logic [31:0] lnk_rx_data = '0;
  logic lnk_rx_valid = 1'b0;
  wire lnk_rx_ready;
  wire [31:0] lnk_tx_data;
  wire lnk_tx_valid;
  logic lnk_tx_ready = 1'b1;
  wire gate_open;
  wire gate_extract;
  logic stop_req_core = 1'b0;
  logic stop_req_acq = 1'b0;
  logic stop_req_gate = 1'b0;
  logic stop_req_link = 1'b0;
  wire stop_ack_core;
  wire stop_ack_acq;
  wire stop_ack_gate;
  wire stop_ack_link;
  wire core_busy;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  vostok_dcv dut (
    .clk_core(clk_core),
    .clk_acq(clk_acq),
    .clk_gate(clk_gate),
    .clk_link(clk_link),
    .rst_por_n(rst_por_n),
    .rst_core_n(rst_core_n),
    .rst_acq_n(rst_acq_n),
    .rst_gate_n(rst_gate_n),
    .rst_link_n(rst_link_n),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_last(ing_last),
    .lnk_rx_data(lnk_rx_data),
    .lnk_rx_valid(lnk_rx_valid),
    .lnk_rx_ready(lnk_rx_ready),
    .lnk_tx_data(lnk_tx_data),
    .lnk_tx_valid(lnk_tx_valid),
    .lnk_tx_ready(lnk_tx_ready),
    .gate_open(gate_open),
    .gate_extract(gate_extract),
    .stop_req_core(stop_req_core),
    .stop_req_acq(stop_req_acq),
    .stop_req_gate(stop_req_gate),
    .stop_req_link(stop_req_link),
    .stop_ack_core(stop_ack_core),
    .stop_ack_acq(stop_ack_acq),
    .stop_ack_gate(stop_ack_gate),
    .stop_ack_link(stop_ack_link),
    .core_busy(core_busy),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "workload";
  int unsigned seed = 1;
  real period_core = 8.510;
  real period_acq = 12.5;
  real period_gate = 25.0;
  real period_link = 20.0;
  real phase[4];
  bit clocks_go = 1'b0;
  bit checks_on = 1'b0;
  int errors = 0;
  string first_error = "";
  longint core_cycles = 0;
  longint acq_cycles = 0;
  longint gate_cycles = 0;
  longint link_cycles = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("%10.3f us  ERROR %s", $realtime / 1000.0, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: %s (%0d errors, stopped early)", test_name, first_error, errors);
      $finish;
    end
  endfunction

  // Pick one of two texts; a string ?: pads the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic void note(string message);
    $display("%10.3f us  %s", $realtime / 1000.0, message);
  endfunction

  // Free-running clocks with random phase
  initial begin
    wait (clocks_go);
    #(phase[CORE]);
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_go);
    #(phase[ACQ]);
    forever #(period_acq / 2.0) clk_acq = ~clk_acq;
  end

  initial begin
    wait (clocks_go);
    #(phase[GATE]);
    forever #(period_gate / 2.0) clk_gate = ~clk_gate;
  end

  initial begin
    wait (clocks_go);
    #(phase[LINK]);
    forever #(period_link / 2.0) clk_link = ~clk_link;
  end

  always @(posedge clk_core)
    core_cycles++;

  // Configuration committed in the link domain, as the bench expects it
  config_t settings;

  // Run context
  config_t run_settings;
  logic [BINS-1:0] run_pattern = '0;
  int frame_size = BINS;
  logic [127:0] ext_data[$];
  int ext_kind[$];
  int malformed_at[int];
  int frame_limit = -1;
  bit zero_window = 1'b0;
  bit swallow_next = 1'b0;
  bit run_open = 1'b0;
  bit run_logging = 1'b0;
  int run_count = 0;
  int data_mode = DATA_RANDOM;
  int peak_base[CHANNELS][BINS];
  int vector_bins[CHANNELS][BINS];
  logic [31:0] vector_words[PAIRS][SPECTRUM_WORDS];

  // ---------------------------------------------------------------------------
  // Host receive side

  logic [31:0] rx_queue[$];
  int rx_gap_percent = 10;
  longint rx_accepted = 0;
  bit status_traffic = 1'b0;
  longint next_status_request = 0;
  int status_gap_min = 250;
  int status_gap_max = 750;

  always @(posedge clk_link) begin
    // Ask for a status packet every 5 to 15 us while the runs want traffic, or as often as a polling host
    if (status_traffic && rx_queue.size() == 0 && link_cycles >= next_status_request) begin
      rx_queue.push_back(header(OP_READ_STATUS, 0));
      next_status_request = link_cycles + $urandom_range(status_gap_max, status_gap_min);
    end

    if (lnk_rx_valid && lnk_rx_ready) begin
      if (rx_queue.size() > 0)
        void'(rx_queue.pop_front());
      rx_accepted++;
    end

    // Keep an offered word until it is taken
    if (rx_queue.size() > 0 && (lnk_rx_valid && !lnk_rx_ready || $urandom_range(99) >= rx_gap_percent)) begin
      lnk_rx_valid <= 1'b1;
      lnk_rx_data <= rx_queue[0];
    end else begin
      lnk_rx_valid <= 1'b0;
      lnk_rx_data <= $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Host transmit side and scoreboard

  int ready_mode = READY_ALWAYS;
  int stall_left = 0;
  bit hold_before_last = 1'b0;
  event held_on_last;
  int hold_pair = -1;
  int hold_words = 0;
  event held_in_packet;

  int parse_state = PARSE_HEADER;
  int parse_index = 0;
  int packet_frame = 0;
  int packet_pair = 0;
  bit packet_incomplete = 1'b0;
  bit packet_checked = 1'b0;
  int packet_mismatches = 0;
  string packet_first_mismatch = "";
  logic [20:0][31:0] status_words;
  logic [20:0][31:0] status_queue[$];
  longint tx_words = 0;
  longint tx_last_cycle = 0;
  int lanes_seen = 0;
  int status_packets = 0;
  int packets_started = 0;
  int lanes_read = 32;

  int open_frame = -1;
  int next_pair = 0;
  int next_frame_min = 0;
  bit abort_allowed = 1'b0;
  int frames_done[$];
  int frames_done_incomplete = 0;
  int frames_aborted = 0;
  longint frame_close_cycle[int];
  longint frame_last_cycle[int];

  int expected_frame = -1;
  logic [31:0] expected_words[PAIRS][SPECTRUM_WORDS];
  int expected_incomplete = 0;
  int window_incomplete = 2;
  bit frame_incomplete_bit = 1'b0;

  function automatic bit frame_closed(int frame);
    return (frame + 1) * frame_size <= ext_data.size();
  endfunction

  // Expected spectra of one frame from the front end's log
  // A bin that a drop count passes reads 0, and extractions around a core stop are zero, so whether they were
  // dropped changes no sum. A frame with a malformed extraction never gets here, because that run ends in it.
  function automatic void compute_frame(int frame);
    bins_t measured[CHANNELS];
    bins_t estimate_a;
    bins_t estimate_b;
    bit any_window = 1'b0;
    int index;

    for (int bin = 0; bin < BINS; bin++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        measured[channel][bin] = 0;
      for (int extraction = 0; extraction < int'(run_settings.per_bin); extraction++) begin
        index = frame * frame_size + bin * int'(run_settings.per_bin) + extraction;
        any_window |= ext_kind[index] == KIND_WINDOW;
        for (int channel = 0; channel < CHANNELS; channel++)
          measured[channel][bin] += int'(ext_data[index][16 * channel +: 16]);
      end
    end
    expected_incomplete = any_window ? window_incomplete : 0;

    for (int pair = 0; pair < PAIRS; pair++) begin
      deconvolve(measured[2 * pair], run_pattern, int'(run_settings.weight[2 * pair]), int'(run_settings.shift[2 * pair]),
                 int'(run_settings.ceiling), int'(run_settings.iterations), estimate_a);
      deconvolve(measured[2 * pair + 1], run_pattern, int'(run_settings.weight[2 * pair + 1]),
                 int'(run_settings.shift[2 * pair + 1]), int'(run_settings.ceiling), int'(run_settings.iterations),
                 estimate_b);
      for (int bin = 0; bin < BINS; bin++) begin
        expected_words[pair][2 * bin] = estimate_a[bin];
        expected_words[pair][2 * bin + 1] = estimate_b[bin];
      end
    end

    // Vector runs are held to the model's own spectra
    if (data_mode == DATA_VECTOR && frame == 0)
      for (int pair = 0; pair < PAIRS; pair++)
        for (int word = 0; word < SPECTRUM_WORDS; word++)
          expected_words[pair][word] = vector_words[pair][word];
    expected_frame = frame;
  endfunction

  function automatic void start_spectrum(logic [31:0] word);
    parse_state = PARSE_SPECTRUM;
    parse_index = 0;
    packet_frame = int'(word[15:0]);
    packet_pair = int'(word[26:25]);
    packet_incomplete = word[27];
    packet_checked = 1'b0;
    packet_mismatches = 0;
    if (word[24:16] != '0)
      fail($sformatf("spectrum header 0x%08h has nonzero bits 24:16", word));
    if (!run_open) begin
      fail($sformatf("spectrum header 0x%08h while no run is open", word));
      return;
    end

    // Pairs in order, frames rising
    if (packet_pair == 0) begin
      if (packet_frame < next_frame_min)
        fail($sformatf("spectrum of frame %0d arrived after frame %0d", packet_frame, next_frame_min - 1));
      if (next_pair != 0)
        fail($sformatf("frame %0d began before frame %0d sent pair %0d", packet_frame, open_frame, next_pair));
      open_frame = packet_frame;
      frame_incomplete_bit = packet_incomplete;
    end else if (packet_frame != open_frame || packet_pair != next_pair) begin
      fail($sformatf("spectrum of frame %0d pair %0d where frame %0d pair %0d was due", packet_frame, packet_pair,
                     open_frame, next_pair));
    end else if (packet_incomplete != frame_incomplete_bit) begin
      fail($sformatf("frame %0d: pair %0d has incomplete flag %0d, pair 0 had %0d", packet_frame, packet_pair,
                     packet_incomplete, frame_incomplete_bit));
    end

    if (frame_limit >= 0 && packet_frame >= frame_limit) begin
      fail($sformatf("spectrum of frame %0d, but the run ends at the malformed extraction in frame %0d", packet_frame,
                     frame_limit));
      return;
    end
    if (!frame_closed(packet_frame)) begin
      fail($sformatf("spectrum of frame %0d, but only %0d extractions were made in this run", packet_frame,
                     ext_data.size()));
      return;
    end
    if (packet_frame != expected_frame)
      compute_frame(packet_frame);
    if (expected_incomplete != 2 && int'(packet_incomplete) != expected_incomplete)
      fail($sformatf("frame %0d pair %0d: incomplete flag %0d, expected %0d", packet_frame, packet_pair,
                     packet_incomplete, expected_incomplete));
    packet_checked = 1'b1;
  endfunction

  function automatic void end_spectrum(logic [31:0] word);
    parse_state = PARSE_HEADER;
    if (packet_mismatches > 0)
      fail($sformatf("frame %0d pair %0d: %0d of %0d words differ from the model, first %s", packet_frame,
                     packet_pair, packet_mismatches, SPECTRUM_WORDS, packet_first_mismatch));
    if (word != TRAILER) begin
      fail($sformatf("frame %0d pair %0d: trailer 0x%08h, expected 0x%08h", packet_frame, packet_pair, word, TRAILER));
      return;
    end
    if (packet_pair < PAIRS - 1) begin
      next_pair = packet_pair + 1;
      return;
    end
    next_pair = 0;
    next_frame_min = packet_frame + 1;
    frames_done.push_back(packet_frame);
    frames_done_incomplete += int'(packet_incomplete);
    if (!packet_checked)
      note($sformatf("frame %0d received unchecked", packet_frame));
    else if (packet_incomplete)
      note($sformatf("frame %0d checked, incomplete", packet_frame));
    else
      note($sformatf("frame %0d checked", packet_frame));
  endfunction

  function automatic void spectrum_word(logic [31:0] word);
    int bin;
    if (parse_index == SPECTRUM_WORDS) begin
      end_spectrum(word);
      return;
    end

    // Abort trailer after a core reset
    if (word[31]) begin
      parse_state = PARSE_HEADER;
      if (word == ABORT_TRAILER && abort_allowed) begin
        note($sformatf("frame %0d pair %0d aborted after %0d words", packet_frame, packet_pair, parse_index));
        frames_aborted++;
        next_pair = 0;
        next_frame_min = packet_frame + 1;
        if (packet_mismatches > 0)
          fail($sformatf("frame %0d pair %0d: %0d words before the abort differ from the model, first %s",
                         packet_frame, packet_pair, packet_mismatches, packet_first_mismatch));
      end else begin
        fail($sformatf("frame %0d pair %0d: word %0d is 0x%08h, a header where spectrum data was due", packet_frame,
                       packet_pair, parse_index, word));
      end
      return;
    end

    if (packet_checked && word != expected_words[packet_pair][parse_index]) begin
      bin = parse_index / 2;
      if (packet_mismatches == 0)
        packet_first_mismatch = $sformatf("word %0d (bin %0d channel %0d): got 0x%08h, expected 0x%08h", parse_index,
                                          bin, 2 * packet_pair + parse_index % 2, word,
                                          expected_words[packet_pair][parse_index]);
      packet_mismatches++;
    end
    parse_index++;
    if (parse_index == SPECTRUM_WORDS && packet_pair == PAIRS - 1)
      frame_last_cycle[packet_frame] = core_cycles;
  endfunction

  function automatic void status_word(logic [31:0] word);
    if (parse_index < STATUS_WORDS) begin
      if (word[31]) begin
        fail($sformatf("status word %0d is 0x%08h, with bit 31 set", parse_index, word));
        parse_state = PARSE_HEADER;
        return;
      end
      status_words[parse_index] = word;
      parse_index++;
      return;
    end
    parse_state = PARSE_HEADER;
    if (word != TRAILER) begin
      fail($sformatf("status trailer 0x%08h, expected 0x%08h", word, TRAILER));
      return;
    end
    if (status_words[6] < 16 || status_words[6] > 48)
      fail($sformatf("status LANES %0d outside 16 to 48", status_words[6]));
    else if (lanes_seen != 0 && int'(status_words[6]) != lanes_seen)
      fail($sformatf("status LANES changed from %0d to %0d", lanes_seen, status_words[6]));
    lanes_seen = int'(status_words[6]);
    status_packets++;
    lanes_read = lanes_seen;
    status_queue.push_back(status_words);
  endfunction

  function automatic void receive_word(logic [31:0] word);
    tx_words++;
    tx_last_cycle = link_cycles;
    case (parse_state)
      PARSE_HEADER: begin
        packets_started++;
        if (word == STATUS_HEADER) begin
          parse_state = PARSE_STATUS;
          parse_index = 0;
        end else if (word[31] && word[30:28] == 3'd1) begin
          start_spectrum(word);
        end else begin
          fail($sformatf("transmit word 0x%08h where a packet header was due", word));
        end
      end
      PARSE_SPECTRUM: spectrum_word(word);
      default: status_word(word);
    endcase
  endfunction

  // Sample the transmit port a setup time ahead of each edge
  // A host flop needs its input settled before the edge, so a valid that moves inside that window is taken by
  // the host and not by the block, or the other way round. The sweeps that look for this take words from here.
  localparam real HOST_SETUP_NS = 1.0;
  bit host_early = 1'b0;
  logic tx_valid_early = 1'b0;
  logic [31:0] tx_data_early = '0;
  int reset_words = 0;

  always @(negedge clk_link) begin
    #(period_link / 2.0 - HOST_SETUP_NS);
    tx_valid_early = lnk_tx_valid;
    tx_data_early = lnk_tx_data;
  end

  always @(posedge clk_link) begin
    link_cycles++;
    if (host_early) begin
      if (checks_on && tx_valid_early && lnk_tx_ready) begin
        receive_word(tx_data_early);
        reset_words += int'(!rst_link_n);
      end
    end else if (checks_on && lnk_tx_valid && lnk_tx_ready) begin
      receive_word(lnk_tx_data);
    end

    case (ready_mode)
      READY_ALWAYS: lnk_tx_ready <= 1'b1;
      READY_HELD: lnk_tx_ready <= 1'b0;
      READY_JITTER: lnk_tx_ready <= $urandom_range(99) >= 75;
      default: begin
        // Stalls of 1 to 5 us
        if (stall_left > 0) begin
          stall_left--;
          lnk_tx_ready <= 1'b0;
        end else if ($urandom_range(999) < 4) begin
          stall_left = $urandom_range(250, 50);
          lnk_tx_ready <= 1'b0;
        end else begin
          lnk_tx_ready <= 1'b1;
        end
      end
    endcase

    // Hold ready low while the last word of a pair is offered (R9)
    if (hold_before_last && parse_state == PARSE_SPECTRUM && parse_index == SPECTRUM_WORDS - 1) begin
      hold_before_last = 1'b0;
      ready_mode = READY_HELD;
      lnk_tx_ready <= 1'b0;
      ->held_on_last;
    end

    // Hold ready low once a given number of words of one pair has been taken
    if (hold_pair >= 0 && parse_state == PARSE_SPECTRUM && packet_pair == hold_pair && parse_index == hold_words) begin
      hold_pair = -1;
      ready_mode = READY_HELD;
      lnk_tx_ready <= 1'b0;
      ->held_in_packet;
    end
  end

  // ---------------------------------------------------------------------------
  // Link port rules

  bit link_rx_offered = 1'b0;
  bit link_tx_offered = 1'b0;
  bit tx_word_pending = 1'b0;
  logic [31:0] tx_word_offered = '0;
  real link_reset_fell = 0.0;

  always @(posedge clk_link) begin
    link_rx_offered = lnk_rx_ready;
    link_tx_offered = lnk_tx_valid;

    // An offered transmit word stays until it is taken, also while valid is masked
    if (checks_on && lnk_tx_valid) begin
      if (tx_word_pending && lnk_tx_data != tx_word_offered)
        fail($sformatf("lnk_tx_data changed from 0x%08h to 0x%08h before it was taken", tx_word_offered, lnk_tx_data));
      tx_word_pending = !lnk_tx_ready;
      tx_word_offered = lnk_tx_data;
    end
    if (!rst_por_n)
      tx_word_pending = 1'b0;
    if (checks_on && !rst_por_n && (lnk_rx_ready || lnk_tx_valid))
      fail($sformatf("link offers a transfer in power-on reset: lnk_rx_ready %0b lnk_tx_valid %0b", lnk_rx_ready,
                     lnk_tx_valid));

    // Skip the edge on which rst_link_n falls, because zero-delay order decides what this block sees there
    if (checks_on && rst_por_n && !rst_link_n && $realtime > link_reset_fell + 0.001) begin
      if (lnk_rx_ready)
        fail("lnk_rx_ready high in link reset");
      if (lnk_tx_valid && $realtime > link_reset_fell + 2.0 * period_link + 0.001)
        fail($sformatf("lnk_tx_valid high %0.1f ns after rst_link_n fell, after the second edge",
                       $realtime - link_reset_fell));
    end
  end


  // The acknowledge after an edge tells whether the gated clock took it (C1)
  always @(negedge clk_link)
    if (checks_on && stop_ack_link && (link_rx_offered || link_tx_offered))
      fail($sformatf("C1: lnk_rx_ready %0b lnk_tx_valid %0b on a suppressed link edge", link_rx_offered,
                     link_tx_offered));

  // ---------------------------------------------------------------------------
  // Gate outputs and front end requests

  bit gate_armed = 1'b0;
  bit gate_running = 1'b0;
  bit gate_end_allowed = 1'b0;
  longint gate_position = 0;
  bit gate_edge_held = 1'b0;
  bit extract_seen = 1'b0;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0] words;
    logic no_last;
    int position;
  } extraction_t;

  extraction_t fe_queue[$];
  extraction_t fe_current;
  int fe_word = -1;
  int fe_gap_percent = 20;
  bit fe_start_now = 1'b0;
  longint fe_started = 0;
  longint fe_hold_at = -1;
  int bus_position = -1;
  int last_word_position = -1;
  event last_word_driven;

  function automatic logic [127:0] extraction_data(int position);
    logic [127:0] data;
    int bin = (position % frame_size) / int'(run_settings.per_bin);
    int part = position % int'(run_settings.per_bin);
    int per_bin = int'(run_settings.per_bin);
    int value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      case (data_mode)
        DATA_PEAKS: begin
          value = peak_base[channel][bin] + $urandom_range(16) - 8;
          value = value < 0 ? 0 : value > 65535 ? 65535 : value;
        end
        DATA_VECTOR: value = vector_bins[channel][bin] / per_bin + (part < vector_bins[channel][bin] % per_bin ? 1 : 0);
        default: value = $urandom_range(65535);
      endcase
      data[16 * channel +: 16] = 16'(value);
    end
    return data;
  endfunction

  function automatic void frontend_request();
    extraction_t item;
    int position;
    int kind;
    item.data = {$urandom, $urandom, $urandom, $urandom};
    item.words = 3'd4;
    item.no_last = 1'b0;
    item.position = -1;

    // The words after four without ing_last are discarded up to the next ing_last, so that extraction takes no position
    if (run_logging && swallow_next) begin
      swallow_next = 1'b0;
      item.data = extraction_data(ext_data.size());
    end else if (run_logging) begin
      position = ext_data.size();
      kind = zero_window ? KIND_WINDOW : KIND_GOOD;
      item.data = extraction_data(position);

      // Malformed: last on word 1 to 3, or four words without last
      // Hold the front end after it, and after the extraction that is swallowed, so that the run can be seen still
      // going before the next beat carries the saturated drop count.
      if (malformed_at.exists(position)) begin
        kind = KIND_MALFORMED;
        item.words = 3'(malformed_at[position]);
        item.no_last = malformed_at[position] == 4;
        swallow_next = item.no_last;
        fe_hold_at = fe_started + fe_queue.size() + 1 + longint'(item.no_last);
        if (frame_limit < 0)
          frame_limit = position / frame_size;
      end
      if (kind == KIND_WINDOW)
        item.data = '0;
      item.position = position;
      ext_data.push_back(item.data);
      ext_kind.push_back(kind);
    end
    fe_queue.push_back(item);
  endfunction

  function automatic bit [1:0] gate_expected(longint position);
    int bin_width = int'(run_settings.bin_width);
    int per_bin = int'(run_settings.per_bin);
    int step = bin_width / per_bin;
    longint cycle = position % (longint'(BINS) * bin_width);
    int bin = int'(cycle / bin_width);
    int offset = int'(cycle % bin_width);
    bit extract = (offset % step == 0) && (offset / step < per_bin);
    return {run_pattern[bin], extract};
  endfunction

  always @(negedge clk_gate)
    gate_edge_held = stop_ack_gate;

  always @(posedge clk_gate) begin
    bit [1:0] expected;
    gate_cycles++;
    if (checks_on) begin
      if (gate_extract && !extract_seen)
        frontend_request();
      extract_seen = gate_extract;

      if (gate_running) begin
        if (!gate_edge_held)
          gate_position++;
        expected = gate_expected(gate_position);
        if ({gate_open, gate_extract} != expected) begin
          if (gate_end_allowed && !gate_open && !gate_extract) begin
            gate_running = 1'b0;
          end else begin
            fail($sformatf("gate_open %0b gate_extract %0b, expected %0b %0b at gate cycle %0d of the run", gate_open,
                           gate_extract, expected[1], expected[0], gate_position));
            gate_running = 1'b0;
          end
        end
      end else if (gate_armed && gate_extract) begin
        gate_armed = 1'b0;
        gate_running = 1'b1;
        gate_position = 0;
        if (gate_open != run_pattern[0])
          fail($sformatf("first extraction of the run with gate_open %0b, bin 0 of the pattern is %0b", gate_open,
                         run_pattern[0]));
      end else if (gate_open || gate_extract) begin
        fail($sformatf("gate_open %0b gate_extract %0b outside a run", gate_open, gate_extract));
      end
    end
  end

  // Ingest words, with random idle cycles between them
  always @(posedge clk_acq) begin
    acq_cycles++;
    if (ing_valid && ing_last && bus_position >= 0 && (bus_position + 1) % frame_size == 0)
      frame_close_cycle[(bus_position + 1) / frame_size - 1] = core_cycles;

    if (fe_word < 0 && fe_queue.size() > 0 && (fe_hold_at < 0 || fe_started < fe_hold_at)
        && (fe_start_now || $urandom_range(99) >= fe_gap_percent)) begin
      fe_current = fe_queue.pop_front();
      fe_started++;
      fe_word = 0;
      fe_start_now = 1'b0;
    end

    if (fe_word >= 0 && (fe_word == 0 || $urandom_range(99) >= fe_gap_percent)) begin
      ing_valid <= 1'b1;
      ing_data <= fe_current.data[32 * fe_word +: 32];
      if (fe_word == int'(fe_current.words) - 1) begin
        ing_last <= !fe_current.no_last;
        bus_position <= fe_current.position;
        last_word_position = fe_current.position;
        fe_word = -1;
        ->last_word_driven;
      end else begin
        ing_last <= 1'b0;
        bus_position <= -1;
        fe_word++;
      end
    end else begin
      ing_valid <= 1'b0;
      ing_data <= $urandom;
      ing_last <= 1'($urandom_range(1));
      bus_position <= -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock stops and resets

  int worst_stop = 0;
  int worst_restart = 0;
  string worst_stop_domain = "";
  string worst_restart_domain = "";
  int domain_stop[4] = '{default: 0};
  int domain_restart[4] = '{default: 0};

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "core";
      ACQ: return "acq";
      GATE: return "gate";
      LINK: return "link";
      default: return "por";
    endcase
  endfunction

  function automatic real domain_period(int domain);
    case (domain)
      CORE: return period_core;
      ACQ: return period_acq;
      GATE: return period_gate;
      default: return period_link;
    endcase
  endfunction

  function automatic logic stop_ack(int domain);
    case (domain)
      CORE: return stop_ack_core;
      ACQ: return stop_ack_acq;
      GATE: return stop_ack_gate;
      default: return stop_ack_link;
    endcase
  endfunction

  // Stop acknowledges on their own clock edges
  // stop_ack is cleared by the same stop controller step that sets the root gate's enable (u_cg_<domain>), and the
  // bench watches it because it must stay on the ports to run on the netlists. An acknowledge that moves between
  // rising edges of its free-running clock shows an enable that does too, which can clip a clock pulse.
  real rise_time[4] = '{default: -1.0};

  always @(posedge clk_core)
    rise_time[CORE] = $realtime;

  always @(posedge clk_acq)
    rise_time[ACQ] = $realtime;

  always @(posedge clk_gate)
    rise_time[GATE] = $realtime;

  always @(posedge clk_link)
    rise_time[LINK] = $realtime;

  function automatic void check_ack_edge(int domain);
    if (checks_on && $realtime != rise_time[domain])
      fail($sformatf("stop_ack_%s %s %0.3f ns after a rising edge of clk_%s, between clock edges: the enable of u_cg_%s changes off the clock",
                     domain_name(domain), choose(stop_ack(domain), "rose", "fell"), $realtime - rise_time[domain],
                     domain_name(domain), domain_name(domain)));
  endfunction

  always @(stop_ack_core)
    check_ack_edge(CORE);

  always @(stop_ack_acq)
    check_ack_edge(ACQ);

  always @(stop_ack_gate)
    check_ack_edge(GATE);

  always @(stop_ack_link)
    check_ack_edge(LINK);

  // The runs change resets and stop requests only through this process, because the design's
  // combinational logic does not see a change of an input made inside a class task.
  logic [3:0] stop_request = '0;
  logic [4:0] reset_level = 5'b01111;
  event inputs_changed;

  always @(inputs_changed) begin
    stop_req_core = stop_request[CORE];
    stop_req_acq = stop_request[ACQ];
    stop_req_gate = stop_request[GATE];
    stop_req_link = stop_request[LINK];
    rst_core_n = reset_level[CORE];
    rst_acq_n = reset_level[ACQ];
    rst_gate_n = reset_level[GATE];
    rst_link_n = reset_level[LINK];
    rst_por_n = reset_level[POR];
  end

  function automatic void set_stop(int domain, logic value);
    stop_request[domain] = value;
    ->inputs_changed;
  endfunction

  function automatic real reset_minimum(int which);
    case (which)
      GATE: return 100.0;
      POR: return 100.0;
      default: return 80.0;
    endcase
  endfunction

  function automatic string reset_name(int which);
    return choose(which == POR, "rst_por_n", $sformatf("rst_%s_n", domain_name(which)));
  endfunction

  function automatic int reset_cause(int which);
    case (which)
      CORE: return CAUSE_CORE_RESET;
      ACQ: return CAUSE_ACQ_RESET;
      GATE: return CAUSE_GATE_RESET;
      default: return CAUSE_POR;
    endcase
  endfunction

  logic [30:0] counter_base[1:5];
  logic [20:0][31:0] last_status;

  // The host and the front end start over with the block
  function automatic void power_on_bookkeeping();
    parse_state = PARSE_HEADER;
    open_frame = -1;
    next_pair = 0;
    next_frame_min = 0;
    tx_word_pending = 1'b0;
    status_queue.delete();
    rx_queue.delete();
    fe_queue.delete();
    fe_word = -1;
    run_open = 1'b0;
    run_logging = 1'b0;
    gate_running = 1'b0;
    gate_armed = 1'b0;
    zero_window = 1'b0;
    swallow_next = 1'b0;
    malformed_at.delete();
    frame_limit = -1;
    fe_hold_at = -1;
    settings = default_config();
    for (int index = 1; index <= 5; index++)
      counter_base[index] = '0;
  endfunction

  function automatic void set_reset(int which, logic value);
    if (which == LINK && !value)
      link_reset_fell = $realtime;
    reset_level[which] = value;
    ->inputs_changed;
  endfunction

  function automatic void assert_reset(int which);
    case (which)
      CORE: begin
        abort_allowed = 1'b1;
        gate_end_allowed = 1'b1;
      end
      ACQ, GATE: gate_end_allowed = 1'b1;
      POR: power_on_bookkeeping();
      default: ;
    endcase
    set_reset(which, 1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Host and run bookkeeping

  function automatic void send(logic [31:0] word);
    rx_queue.push_back(word);
  endfunction

  // Send one extraction that no gate pulse asked for, starting in the next acquisition cycle
  // It is logged like any other while a run is logged, because a run that a link reset leaves going takes it.
  function automatic void spare_extraction();
    frontend_request();
    fe_start_now = 1'b1;
  endfunction

  function automatic void prepare_peaks();
    int first;
    int second;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first = (40 + 7 * channel) % BINS;
      second = (120 + 7 * channel) % BINS;
      for (int bin = 0; bin < BINS; bin++)
        peak_base[channel][bin] = 50 + (run_pattern[(bin - first + BINS) % BINS] ? 4000 : 0)
                                     + (run_pattern[(bin - second + BINS) % BINS] ? 1500 : 0);
    end
  endfunction

  function automatic void open_run_context();
    run_settings = settings;
    run_pattern = expand_pattern(settings.gate_sequence, int'(settings.stretch));
    frame_size = BINS * int'(settings.per_bin);
    prepare_peaks();
    ext_data.delete();
    ext_kind.delete();
    swallow_next = 1'b0;
    frame_limit = -1;
    fe_hold_at = -1;
    frame_close_cycle.delete();
    frame_last_cycle.delete();
    frames_done.delete();
    frames_done_incomplete = 0;
    frames_aborted = 0;
    open_frame = -1;
    next_pair = 0;
    next_frame_min = 0;
    expected_frame = -1;
    abort_allowed = 1'b0;
    gate_end_allowed = 1'b0;
    gate_running = 1'b0;
    gate_armed = 1'b1;
    run_open = 1'b1;
    run_logging = 1'b1;
    run_count++;
  endfunction

  function automatic int frame_position();
    return ext_data.size() % frame_size;
  endfunction

  function automatic int counter_delta(int index);
    return int'(last_status[index][30:0]);
  endfunction

  // Short runs. One iteration uses a gain near 1, so that a change of one count in a bin shows in the spectrum.
  function automatic config_t quick_config(int iterations);
    config_t quick = default_config();
    quick.gate_sequence = $urandom_range(1) ? m_sequence() : 63'({$urandom, $urandom});
    quick.gate_sequence[0] = 1'b1;
    quick.stretch = 4'($urandom_range(2));
    quick.bin_width = 16'd8;
    quick.per_bin = 5'd1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (iterations == 1) begin
        quick.weight[channel] = 16'($urandom_range(32'hFFFF, 32'h8000));
        quick.shift[channel] = 5'($urandom_range(16, 15));
      end else begin
        quick.weight[channel] = 16'($urandom_range(32'h6000, 32'h0800));
        quick.shift[channel] = 5'($urandom_range(28, 22));
      end
    end
    quick.ceiling = iterations == 1 ? 31'h7FFF_FFFF : 31'($urandom_range(32'h7FFF_FFFF, 32'h0010_0000));
    quick.iterations = 4'(iterations);
    return quick;
  endfunction

  // Bin width whose frame outlasts a one-iteration deconvolution and its spectra on the link, so that no frame overruns
  function automatic int steady_bin_width(int per_bin);
    real deconvolution = 4.0 * (256 * ((BINS + lanes_read - 1) / lanes_read) + 768) * period_core;
    // The link sends at most one word every third cycle
    real link = 3.0 * PAIRS * (SPECTRUM_WORDS + 2) * period_link;
    real frame = 1.25 * (deconvolution > link ? deconvolution : link);
    int width = int'($ceil(frame / (BINS * per_bin * period_gate))) * per_bin;
    return width > 8 * per_bin ? width : 8 * per_bin;
  endfunction

  // A clock controller that holds the core stopped whenever core_busy is low (R3)
  bit core_controller = 1'b0;
  longint busy_rise_cycle = 0;

  always @(posedge clk_link) begin
    if (core_controller) begin
      if (stop_request[CORE] != !core_busy)
        set_stop(CORE, !core_busy);
      if (core_busy && stop_ack_core && link_cycles - busy_rise_cycle > 20)
        fail("R3: stop_ack_core high while core_busy is high");
    end
  end

  always @(posedge core_busy)
    busy_rise_cycle = link_cycles;

  real busy_fall_time = 0.0;

  always @(negedge core_busy)
    busy_fall_time = $realtime;

  // Status polling stretch and the frames due in it
  // A one-iteration frame keeps the deconvolver about three 50.4 us frame periods, and its four spectrum packets
  // need about 121 us of the link, so a frame is due at least every fourth frame period (201.6 us) even when a
  // status packet follows every spectrum packet.
  localparam int POLL_US = 420;
  localparam int POLL_FRAMES = 2;

  // Run end after a link stop
  // The link takes an end cause through a two-flop synchronizer into its run state, three passed link edges
  // from the fall of stop_ack_link, and the sequencer follows run_gate through a synchronizer and clears its
  // registered outputs on the third gate edge. That is at most 3 x 20 + 4 x 25 = 160 ns with a gate cycle of
  // phase, and the bound leaves room for one more synchronizer stage.
  localparam real LINK_END_BOUND_NS = 300.0;

  // Short acquisition stops on a slow link
  // At 100 ns the link samples a stop_ack_acq of four acquisition cycles only about half the time. It then sees
  // the acquisition side leave the run through the acknowledge synchronizer and one more register, and the run
  // ends at the fourth link edge after the restart. The gate follows within three gate edges, so the bound is
  // five link and four gate cycles, with one stage of each to spare.
  localparam real SLOW_LINK_NS = 100.0;
  localparam int SHORT_STOP_PHASES = 8;

  // ---------------------------------------------------------------------------
  // Timed steps and runs, as class tasks so that each is compiled once

  class Bench;

    static task rising_edge(int domain);
      case (domain)
        CORE: @(posedge clk_core);
        ACQ: @(posedge clk_acq);
        GATE: @(posedge clk_gate);
        default: @(posedge clk_link);
      endcase
    endtask

    static task falling_edge(int domain);
      case (domain)
        CORE: @(negedge clk_core);
        ACQ: @(negedge clk_acq);
        GATE: @(negedge clk_gate);
        default: @(negedge clk_link);
      endcase
    endtask

    static task cycles(int domain, int count);
      repeat (count) rising_edge(domain);
    endtask

    // Move off the clock edges before an asynchronous change
    static task random_phase(int domain);
      rising_edge(domain);
      #(domain_period(domain) * (0.05 + 0.9 * $urandom_range(1000) / 1000.0));
    endtask

    // Change a stop request and count this domain's edges until the acknowledge follows
    static task change_stop(int domain, logic value);
      int count = 0;
      set_stop(domain, value);
      do begin
        rising_edge(domain);
        count++;
        falling_edge(domain);
      end while (stop_ack(domain) != value && count < 40);

      if (stop_ack(domain) != value) begin
        fail($sformatf("stop_ack_%s did not %s within 40 cycles of stop_req_%s", domain_name(domain),
                       choose(value, "rise", "fall"), domain_name(domain)));
        return;
      end
      if (count > 6)
        fail($sformatf("stop_ack_%s %s %0d cycles after the request, more than 6", domain_name(domain),
                       choose(value, "rose", "fell"), count));
      if (value && count > worst_stop) begin
        worst_stop = count;
        worst_stop_domain = domain_name(domain);
      end
      if (!value && count > worst_restart) begin
        worst_restart = count;
        worst_restart_domain = domain_name(domain);
      end
      if (value && count > domain_stop[domain])
        domain_stop[domain] = count;
      if (!value && count > domain_restart[domain])
        domain_restart[domain] = count;
      note($sformatf("%s clock %s after %0d cycles", domain_name(domain), choose(value, "held", "running again"),
                     count));
    endtask

    static task stop_clock(int domain, real hold_ns);
      random_phase(domain);
      change_stop(domain, 1'b1);
      #(hold_ns);
      random_phase(domain);
      change_stop(domain, 1'b0);
    endtask

    // Stop the core with zero intensities around the stop, so that dropped extractions change no sum
    static task core_stop_window(real hold_ns);
      zero_window = 1'b1;
      stop_clock(CORE, hold_ns);
      #(2000.0);
      zero_window = 1'b0;
    endtask

    static task pulse_reset(int which, real length_ns);
      assert_reset(which);
      #(length_ns);
      set_reset(which, 1'b1);
      note($sformatf("%s pulsed for %0.1f ns", reset_name(which), length_ns));
    endtask

    static task power_on();
      power_on_bookkeeping();
      set_reset(POR, 1'b0);
      #(300.0 + $urandom_range(100));
      set_reset(POR, 1'b1);
      cycles(GATE, 6);
      checks_on = 1'b1;
      note("power-on reset released");
    endtask

    static task send_all(int timeout_us = 200);
      longint limit = link_cycles + 50 * timeout_us;
      while (rx_queue.size() > 0 && link_cycles < limit)
        @(posedge clk_link);
      if (rx_queue.size() > 0)
        fail($sformatf("lnk_rx took no word for %0d us, %0d words left", timeout_us, rx_queue.size()));
      rx_queue.delete();
      cycles(LINK, 4);
    endtask

    static task configure(config_t new_settings);
      words_t words = config_packets(new_settings);
      foreach (words[index])
        send(words[index]);
      send_all();
      settings = new_settings;
    endtask

    static task read_status(output logic [20:0][31:0] words, output bit received);
      longint limit = link_cycles + 50 * 400;
      status_queue.delete();
      send(header(OP_READ_STATUS, 0));
      while (status_queue.size() == 0 && link_cycles < limit)
        @(posedge clk_link);
      received = status_queue.size() > 0;
      words = '0;
      if (received)
        words = status_queue.pop_front();
      else
        fail("no status packet within 400 us of READ_STATUS");
    endtask

    // Read the status and compare; -1 skips a field, and counters are deltas since the last read
    static task check_status(string label, int state, int cause, int completed, int discarded, int incomplete,
                             int dropped, int packet_errors);
      int expected[1:5];
      string names[1:5];
      logic [30:0] delta;
      bit received;
      read_status(last_status, received);
      if (!received)
        return;
      expected[1] = completed;
      expected[2] = discarded;
      expected[3] = incomplete;
      expected[4] = dropped;
      expected[5] = packet_errors;
      names[1] = "frames_completed";
      names[2] = "frames_discarded";
      names[3] = "frames_incomplete";
      names[4] = "extractions_dropped";
      names[5] = "packet_errors";

      if (state >= 0 && int'(last_status[0][1:0]) != state)
        fail($sformatf("%s: run state %0d, expected %0d", label, last_status[0][1:0], state));
      if (cause >= 0 && int'(last_status[0][7:4]) != cause)
        fail($sformatf("%s: end cause %s, expected %s", label, cause_name(int'(last_status[0][7:4])),
                       cause_name(cause)));
      if (state == STATE_IDLE && last_status[0][8])
        fail($sformatf("%s: status core_busy set while idle", label));
      if (last_status[0][31:9] != '0 || last_status[0][3:2] != '0)
        fail($sformatf("%s: status word 0 is 0x%08h, with bits outside its fields", label, last_status[0]));
      for (int index = 1; index <= 5; index++) begin
        delta = last_status[index][30:0] - counter_base[index];
        if (expected[index] >= 0 && int'(delta) != expected[index])
          fail($sformatf("%s: %s rose by %0d, expected %0d", label, names[index], delta, expected[index]));
        counter_base[index] = last_status[index][30:0];
        last_status[index] = {1'b0, delta};
      end
      for (int index = 7; index < STATUS_WORDS; index++)
        if (last_status[index] != status_config_word(settings, index))
          fail($sformatf("%s: status word %0d is 0x%08h, expected 0x%08h", label, index, last_status[index],
                         status_config_word(settings, index)));
    endtask

    // Wait until every status request sent so far has been answered: two packets begin, or the stream goes quiet
    static task settle_status();
      int started = packets_started;
      longint limit = link_cycles + 50 * 400;
      while (packets_started < started + 2 && link_cycles - tx_last_cycle < 200 && link_cycles < limit)
        @(posedge clk_link);
      while (parse_state != PARSE_HEADER && link_cycles < limit)
        @(posedge clk_link);
    endtask

    static task expect_errors(string label, int count);
      check_status(label, -1, -1, -1, -1, -1, -1, count);
      note($sformatf("%s: %0d packet error(s) counted", label, count));
    endtask

    static task wait_gate_start(int timeout_us = 100);
      longint limit = gate_cycles + 40 * timeout_us;
      while (!gate_running && gate_cycles < limit)
        @(posedge clk_gate);
      if (!gate_running)
        fail($sformatf("run %0d: no first extraction within %0d us of RUN start", run_count, timeout_us));
    endtask

    static task start_run();
      longint accepted;
      longint limit;
      open_run_context();
      accepted = rx_accepted;
      send(header(OP_RUN, 1));
      while (rx_accepted == accepted)
        @(posedge clk_link);
      limit = link_cycles + 3;
      while (!core_busy && link_cycles < limit)
        @(posedge clk_link);
      if (!core_busy)
        fail("core_busy did not rise within 3 link cycles of an accepted RUN start");
      wait_gate_start();
      note($sformatf("run %0d started: %0d extraction(s) per bin of %0d gate cycles, %0d iteration(s)", run_count,
                     run_settings.per_bin, run_settings.bin_width, run_settings.iterations));
    endtask

    // Wait until the link is idle and the transmit stream has settled
    static task wait_idle(string label, int timeout_us = 3000);
      longint limit = link_cycles + 50 * timeout_us;
      longint settled;
      if (ready_mode == READY_STALLS)
        ready_mode = READY_ALWAYS;
      while (core_busy && link_cycles < limit)
        @(posedge clk_link);
      if (core_busy)
        fail($sformatf("%s: core_busy still high after %0d us", label, timeout_us));
      settled = link_cycles;
      while ((link_cycles - settled < 64 || link_cycles - tx_last_cycle < 64 || parse_state != PARSE_HEADER)
             && link_cycles < limit)
        @(posedge clk_link);
      if (parse_state != PARSE_HEADER)
        fail($sformatf("%s: a transmit packet stayed open (%0d words of it received)", label, parse_index));
      parse_state = PARSE_HEADER;
      run_logging = 1'b0;
      run_open = 1'b0;
      gate_armed = 1'b0;
      if (gate_running && !gate_open && !gate_extract)
        gate_running = 1'b0;
      if (gate_running)
        fail($sformatf("%s: the gate sequencer still runs after the run ended", label));
      gate_running = 1'b0;
    endtask

    static task wait_busy_low(string label, int timeout_us);
      longint limit = link_cycles + 50 * timeout_us;
      while (core_busy && link_cycles < limit)
        @(posedge clk_link);
      if (core_busy)
        fail($sformatf("%s: core_busy still high %0d us after the run end", label, timeout_us));
    endtask

    static task stop_run(string label);
      gate_end_allowed = 1'b1;
      send(header(OP_RUN, 0));
      wait_idle(label);
    endtask

    static task wait_extractions(int count, int timeout_us = 5000);
      longint limit = gate_cycles + 40 * timeout_us;
      while (ext_data.size() < count && gate_cycles < limit)
        @(posedge clk_gate);
      if (ext_data.size() < count)
        fail($sformatf("run %0d: %0d of %0d extractions after %0d us", run_count, ext_data.size(), count,
                       timeout_us));
    endtask

    static task wait_frames(int count, int timeout_us = 5000);
      longint limit = link_cycles + 50 * timeout_us;
      while (frames_done.size() < count && link_cycles < limit)
        @(posedge clk_link);
      if (frames_done.size() < count)
        fail($sformatf("run %0d: %0d of %0d frames received after %0d us", run_count, frames_done.size(), count,
                       timeout_us));
    endtask

    // Keep a stop away from a frame boundary, so that the open frame is known to hold extractions
    static task wait_mid_frame(int margin);
      longint limit = gate_cycles + 40 * 5000;
      while ((frame_position() < margin || frame_position() > frame_size - margin) && gate_cycles < limit)
        @(posedge clk_gate);
    endtask

    // Counters after a run that ended cleanly; discards are exact only away from a frame boundary
    static task check_run_end(string label, int cause, int dropped);
      int closed = ext_data.size() / frame_size;
      int position = frame_position();
      int discarded = -1;
      if (position >= 8 && position <= frame_size - 8)
        discarded = closed - frames_done.size() + 1;
      check_status(label, STATE_IDLE, cause, frames_done.size(), discarded, frames_done_incomplete, dropped, 0);
    endtask

    // One whole frame checked, then a stop away from the frame boundary
    static task frame_run(string label);
      start_run();
      wait_frames(1);
      wait_mid_frame(16);
      stop_run(label);
      check_run_end(label, CAUSE_HOST_STOP, 0);
    endtask

    // -------------------------------------------------------------------------
    // workload

    static task workload();
      config_t workload_settings;
      int lanes;
      int worst = 0;
      longint span;
      power_on();
      check_status("power-on status", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
      lanes = int'(last_status[6]);

      // Make the frame period 10% longer than eight iterations of four pairs, so that no frame overruns
      workload_settings = default_config();
      workload_settings.gate_sequence = m_sequence();
      workload_settings.bin_width = 16'($ceil(1.1 * 32 * (512 * ((BINS + lanes - 1) / lanes) + 256) * period_core
                                               / (BINS * period_gate)));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        workload_settings.weight[channel] = 16'h4000;
        workload_settings.shift[channel] = 5'd28;
      end
      workload_settings.iterations = 4'd8;
      configure(workload_settings);
      data_mode = DATA_PEAKS;
      fe_gap_percent = 10;
      rx_gap_percent = 0;

      start_run();
      wait_frames(2, 14000);
      wait_mid_frame(4);
      stop_run("workload");
      check_run_end("workload", CAUSE_HOST_STOP, 0);

      // Frame close to last spectrum word on lnk_tx
      foreach (frames_done[index]) begin
        if (!frame_close_cycle.exists(frames_done[index]) || !frame_last_cycle.exists(frames_done[index])) begin
          fail($sformatf("frame %0d has no close or end time", frames_done[index]));
          continue;
        end
        span = frame_last_cycle[frames_done[index]] - frame_close_cycle[frames_done[index]];
        note($sformatf("frame %0d: %0d core cycles from its close to its last spectrum word", frames_done[index],
                       span));
        if (int'(span) > worst)
          worst = int'(span);
      end
      $display("FIGURE frame_cycles %0d", worst);
      $display("FIGURE sweeps %0d", (BINS + lanes - 1) / lanes);
      note($sformatf("LANES %0d, %0d sweeps a pass", lanes, (BINS + lanes - 1) / lanes));
    endtask

    // -------------------------------------------------------------------------
    // stops

    // What the stop regression checked
    static longint tally_extractions = 0;
    static longint tally_checked_extractions = 0;
    static int tally_frames = 0;
    static longint tally_dropped = 0;
    static longint tally_discarded = 0;

    // Add up one run after its end has been read from status
    static function void tally_run();
      tally_extractions += ext_data.size();
      tally_frames += frames_done.size();
      tally_checked_extractions += frames_done.size() * frame_size;
      tally_dropped += counter_delta(4);
      tally_discarded += counter_delta(2);
    endfunction

    // Hold one reset for its minimum length from the first edge of the slowest clock that must see it
    static task hold_minimum(int which);
      rising_edge(which == GATE || which == POR ? GATE : LINK);
      set_reset(which, 1'b0);
      #(reset_minimum(which));
      set_reset(which, 1'b1);
    endtask

    // Power-up with all five resets at their minimum lengths, from whatever state the simulator starts in
    static task power_on_minimum();
      power_on_bookkeeping();
      fork
        hold_minimum(CORE);
        hold_minimum(ACQ);
        hold_minimum(GATE);
        hold_minimum(LINK);
        hold_minimum(POR);
      join
      cycles(GATE, 6);
      checks_on = 1'b1;
      note("power-up with every reset at its minimum length");
    endtask

    static task stop_event(int kind);
      case (kind)
        0: stop_clock(GATE, 500.0 + $urandom_range(2500));
        1: core_stop_window(2000.0 + $urandom_range(4000));
        2: stop_clock(LINK, 300.0 + $urandom_range(1700));
        default: begin
          random_phase(LINK);
          pulse_reset(LINK, reset_minimum(LINK) + $urandom_range(40));
        end
      endcase
    endtask

    // A run that a reset of one domain ends at a random point
    static task reset_ends_run(int which);
      start_run();
      #(3000.0 + $urandom_range(27000));
      random_phase(which);
      pulse_reset(which, reset_minimum(which) + $urandom_range(40));
      wait_idle($sformatf("%s during a run", reset_name(which)));
      check_status($sformatf("after %s", reset_name(which)), STATE_IDLE, reset_cause(which), 0, which == CORE ? -1 : 1,
                   0, 0, 0);
      tally_run();
    endtask

    static task stops();
      int order[$];
      string event_names[4];
      real start_time;
      longint start_cycles;
      longint span;
      int event_frame[4];
      bit event_in_packet[4];
      int worst_stop_cycles = 0;
      int worst_restart_cycles = 0;
      string worst_stop_name = "";
      string worst_restart_name = "";
      power_on_minimum();
      check_status("first status after the power-up", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
      configure(quick_config(1));
      start_cycles = core_cycles;

      // Core, acquisition and gate resets, each ending a run at a random point
      order = '{CORE, ACQ, GATE};
      order.shuffle();
      foreach (order[index])
        reset_ends_run(order[index]);

      // Stops of gate, core and link and a link reset in random order, then an acquisition stop
      start_run();
      start_time = $realtime;
      status_traffic = 1'b1;
      order = '{0, 1, 2, 3};
      order.shuffle();
      event_names[0] = "gate stop";
      event_names[1] = "core stop";
      event_names[2] = "link stop";
      event_names[3] = "link reset";
      foreach (order[index]) begin
        real at = start_time + 5000.0 + index * 40000.0 + $urandom_range(30000);
        if ($realtime < at)
          #(at - $realtime);
        note($sformatf("stop regression event %0d: %s", index, event_names[order[index]]));
        event_frame[order[index]] = ext_data.size() / frame_size;
        event_in_packet[order[index]] = parse_state == PARSE_SPECTRUM;
        stop_event(order[index]);
        event_in_packet[order[index]] |= parse_state == PARSE_SPECTRUM;
      end
      status_traffic = 1'b0;
      wait_mid_frame(16);
      gate_end_allowed = 1'b1;
      stop_clock(ACQ, 1000.0 + $urandom_range(2000));
      wait_idle("acquisition stop");
      check_run_end("run ended by an acquisition stop", CAUSE_ACQ_STOP, -1);
      tally_run();
      if (frames_done.size() == 0)
        fail("no frame was deconvolved in the run with stops");

      span = core_cycles - start_cycles;
      note($sformatf("stop regression workload took %0d core cycles", span));
      if (span >= 50000)
        fail($sformatf("stop regression workload took %0d core cycles, not under 50,000", span));

      // Beats and words checked
      note($sformatf("crossing acq to core: %0d extraction beats, %0d of them in %0d frames checked bin by bin, %0d dropped and counted, %0d frames discarded",
                     tally_extractions, tally_checked_extractions, tally_frames, tally_dropped, tally_discarded));
      note($sformatf("crossing core to link: %0d spectrum beats (headers and data words) checked word by word, %0d frame events read back in status",
                     tally_frames * PAIRS * (SPECTRUM_WORDS + 1), tally_frames + tally_discarded));
      note($sformatf("host port: %0d words taken from lnk_tx_data and checked, %0d of them in %0d status packets, %0d words given on lnk_rx_data",
                     tx_words, status_packets * (STATUS_WORDS + 2), status_packets, rx_accepted));

      // Where each event fell: a frame whose spectra were checked shows the extraction crossing, and a spectrum
      // packet in flight the transmit crossing
      for (int kind = 0; kind < 4; kind++)
        note($sformatf("event %s: frame %0d (%s)%s", event_names[kind], event_frame[kind],
                       choose(event_frame[kind] inside {frames_done}, "checked", "discarded"),
                       choose(event_in_packet[kind], ", during a spectrum packet", "")));

      // Latencies by domain
      for (int domain = 0; domain < 4; domain++) begin
        note($sformatf("latency %s: stop %0d cycles, restart %0d cycles", domain_name(domain), domain_stop[domain],
                       domain_restart[domain]));
        if (domain_stop[domain] == 0 || domain_restart[domain] == 0)
          fail($sformatf("the %s clock was not stopped and restarted", domain_name(domain)));
        if (domain_stop[domain] > worst_stop_cycles) begin
          worst_stop_cycles = domain_stop[domain];
          worst_stop_name = domain_name(domain);
        end
        if (domain_restart[domain] > worst_restart_cycles) begin
          worst_restart_cycles = domain_restart[domain];
          worst_restart_name = domain_name(domain);
        end
      end
      note($sformatf("worst stop latency %0d cycles (%s), worst restart latency %0d cycles (%s)", worst_stop_cycles,
                     worst_stop_name, worst_restart_cycles, worst_restart_name));
      $display("FIGURE stop_latency_cycles %0d", worst_stop_cycles);
      $display("FIGURE restart_latency_cycles %0d", worst_restart_cycles);

      transfer_resets();
    endtask

    // -------------------------------------------------------------------------
    // Resets through crossing transfers, in the stops run

    // Wait for the host to take the first data word of a spectrum packet
    static task wait_spectrum_data(string label);
      longint limit = link_cycles + 50 * 400;
      while (!(parse_state == PARSE_SPECTRUM && parse_index > 0) && link_cycles < limit)
        @(posedge clk_link);
      if (!(parse_state == PARSE_SPECTRUM && parse_index > 0))
        fail($sformatf("%s: no spectrum data word within 400 us", label));
    endtask

    // Core resets, alone or with a link reset, stepped by 9.4 ns through spectrum words being pushed and popped
    // The link sends a word every third cycle, so the core pushes one about every 7 cycles, and 16 steps cover
    // every core cycle of that spacing twice.
    static task resets_through_transmit(bit with_link, int steps);
      string label = choose(with_link, "core and link resets through transmit transfers",
                            "core resets through transmit pushes");
      for (int step = 0; step < steps; step++) begin
        start_run();
        wait_extractions(frame_size);
        wait_spectrum_data(label);
        #(0.37 + step * 9.4);
        if (with_link)
          fork
            pulse_reset(CORE, reset_minimum(CORE));
            pulse_reset(LINK, reset_minimum(LINK));
          join
        else
          pulse_reset(CORE, reset_minimum(CORE));
        wait_idle(label);
        check_status(label, STATE_IDLE, CAUSE_CORE_RESET, -1, -1, -1, 0, 0);
      end
    endtask

    // Acquisition and core resets together, stepped by 7 ns through the push and the pop of an extraction
    static task resets_through_extraction(int steps);
      int cause;
      for (int step = 0; step < steps; step++) begin
        real offset = -period_acq + 0.4 + step * 7.0;
        start_run();
        wait_extractions(20 + $urandom_range(20));
        forever begin
          @(last_word_driven);
          if (last_word_position >= 0)
            break;
        end
        if (period_acq + offset > 0.0)
          #(period_acq + offset);
        fork
          pulse_reset(ACQ, reset_minimum(ACQ));
          pulse_reset(CORE, reset_minimum(CORE));
        join
        wait_idle("acquisition and core resets through an extraction");
        check_status("acquisition and core resets through an extraction", STATE_IDLE, -1, 0, -1, 0, 0, 0);
        cause = int'(last_status[0][7:4]);
        if (cause != CAUSE_CORE_RESET && cause != CAUSE_ACQ_RESET)
          fail($sformatf("acquisition and core resets through an extraction: end cause %s", cause_name(cause)));
      end
    endtask

    // Core, acquisition and gate resets in every link cycle of the run start, as the run levels cross
    static task resets_through_run_start(int cycles_covered);
      for (int which = CORE; which <= GATE; which++)
        for (int step = 0; step < cycles_covered; step++) begin
          longint accepted;
          string label = $sformatf("%s in link cycle %0d of the run start", reset_name(which), step);
          open_run_context();
          gate_end_allowed = 1'b1;
          abort_allowed = 1'b1;
          accepted = rx_accepted;
          send(header(OP_RUN, 1));
          while (rx_accepted == accepted)
            @(posedge clk_link);
          cycles(LINK, step);
          #(0.37 + period_link * (step % 4) / 4.0);
          pulse_reset(which, reset_minimum(which));
          wait_idle(label);
          check_status(label, STATE_IDLE, reset_cause(which), 0, -1, 0, 0, 0);
        end
    endtask

    static task transfer_resets();
      resets_through_transmit(1'b0, 16);
      resets_through_transmit(1'b1, 8);
      resets_through_extraction(12);
      resets_through_run_start(24);
      note("resets through crossing transfers: 16 core, 8 core with link, 12 acquisition with core, 72 in the run start");
      frame_run("run after the resets through crossing transfers");
    endtask

    // -------------------------------------------------------------------------
    // resets

    static task reset_alone(int which, real length_ns);
      config_t por_settings;
      int iterations = $urandom_range(15, 2);
      start_run();
      wait_extractions(frame_size + $urandom_range(200, 10));
      status_traffic = 1'b1;
      #($urandom_range(20000));
      status_traffic = 1'b0;
      send_all();

      // Let requested status packets drain, so that the one asked for across the reset can be counted
      settle_status();
      status_queue.delete();
      random_phase(which == POR ? GATE : which);

      // Offer a word across the reset, so that it is taken in the first cycle the link allows
      assert_reset(which);
      if (which == POR)
        send(header(OP_SET_ITERATIONS, iterations));
      else
        send(header(OP_READ_STATUS, 0));
      #(length_ns);
      set_reset(which, 1'b1);
      note($sformatf("%s pulsed for %0.1f ns in mid-traffic", reset_name(which), length_ns));

      // Ingest access in the first acquisition cycle after the reset
      spare_extraction();
      send_all();

      case (which)
        LINK: begin
          #(30000.0);
          if (status_queue.size() != 1)
            fail($sformatf("rst_link_n: %0d status packets for the READ_STATUS offered across it",
                           status_queue.size()));
          wait_frames(1);
          wait_mid_frame(16);
          stop_run("run after rst_link_n");
          check_run_end("rst_link_n alone", CAUSE_HOST_STOP, 0);
        end
        CORE, ACQ, GATE: begin
          wait_idle($sformatf("%s alone", reset_name(which)));
          if (status_queue.size() != 1)
            fail($sformatf("%s: %0d status packets for the READ_STATUS offered across it", reset_name(which),
                           status_queue.size()));
          if (which == CORE)
            check_status("rst_core_n alone", STATE_IDLE, CAUSE_CORE_RESET, -1, -1, -1, 0, 0);
          else
            check_run_end($sformatf("%s alone", reset_name(which)), reset_cause(which), 0);
        end
        default: begin
          por_settings = default_config();
          por_settings.iterations = 4'(iterations);
          settings = por_settings;
          check_status("rst_por_n alone", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
        end
      endcase
    endtask

    // Link reset inside a pattern packet, the rest of the packet, then new packets (R9, C6)
    static task reset_in_packet();
      config_t kept = settings;
      send(header(OP_SET_PATTERN, 0));
      send({1'b0, 31'h5555_5555});
      send_all();
      random_phase(LINK);
      assert_reset(LINK);
      send({1'b0, 31'h2AAA_AAAA});
      send(32'h0000_0001);
      #(reset_minimum(LINK));
      set_reset(LINK, 1'b1);
      note("rst_link_n pulsed after the first payload word of a SET_PATTERN packet");
      for (int channel = 0; channel < CHANNELS; channel += 2) begin
        kept.weight[channel] = 16'($urandom);
        kept.shift[channel] = 5'($urandom);
        send(header(OP_SET_WEIGHT, {3'(channel), 24'(weight_operand(kept.weight[channel], kept.shift[channel]))}));
      end
      kept.ceiling = 31'($urandom);
      send(header(OP_SET_CEILING, 0));
      send({1'b0, kept.ceiling});
      send_all();
      settings = kept;
      check_status("R9, C6: link reset in a packet", STATE_IDLE, -1, 0, 0, 0, 0, 0);
    endtask

    // Link reset with a last spectrum word offered and not taken (R9)
    static task reset_on_last_word();
      start_run();
      hold_before_last = 1'b1;
      @(held_on_last);
      cycles(LINK, 4 + $urandom_range(4));
      if (!lnk_tx_valid)
        fail("R9: no last word offered while lnk_tx_ready was held low");
      random_phase(LINK);
      pulse_reset(LINK, reset_minimum(LINK));
      cycles(LINK, 6);
      ready_mode = READY_ALWAYS;
      wait_frames(1);
      wait_mid_frame(16);
      stop_run("R9: held last word");
      check_run_end("R9: held last word", CAUSE_HOST_STOP, 0);
    endtask

    // Domain resets released 1 to 10 cycles before rst_por_n, with an access in the first cycle (R8)
    static task por_release_order();
      config_t por_settings;
      int iterations = $urandom_range(15, 2);
      int lead[4];
      real release_time;
      for (int domain = 0; domain < 4; domain++)
        lead[domain] = $urandom_range(10, 1);
      assert_reset(POR);
      for (int domain = 0; domain < 4; domain++)
        set_reset(domain, 1'b0);
      send(header(OP_SET_ITERATIONS, iterations));
      random_phase(GATE);
      release_time = $realtime + 400.0;
      fork
        begin
          #(release_time - lead[CORE] * period_core - $realtime);
          set_reset(CORE, 1'b1);
        end
        begin
          #(release_time - lead[ACQ] * period_acq - $realtime);
          set_reset(ACQ, 1'b1);
        end
        begin
          #(release_time - lead[GATE] * period_gate - $realtime);
          set_reset(GATE, 1'b1);
        end
        begin
          #(release_time - lead[LINK] * period_link - $realtime);
          set_reset(LINK, 1'b1);
        end
        begin
          #(release_time - $realtime);
          set_reset(POR, 1'b1);
          spare_extraction();
        end
      join
      note($sformatf("R8: domain resets released %0d, %0d, %0d, %0d cycles (core, acq, gate, link) before rst_por_n",
                     lead[CORE], lead[ACQ], lead[GATE], lead[LINK]));
      send_all();
      por_settings = default_config();
      por_settings.iterations = 4'(iterations);
      settings = por_settings;
      check_status("R8: release order", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
    endtask

    static task resets();
      int order[$];
      power_on();
      configure(quick_config(1));
      order = '{CORE, ACQ, GATE, LINK, POR};
      order.shuffle();
      foreach (order[index]) begin
        reset_alone(order[index], reset_minimum(order[index]) * (1.0 + $urandom_range(100) / 100.0));
        if (order[index] == POR)
          configure(quick_config(1));
      end
      reset_in_packet();
      reset_on_last_word();
      por_release_order();
      por_release_order();
      configure(quick_config(1));
      frame_run("run after the release orders");
    endtask

    // -------------------------------------------------------------------------
    // min_resets

    // Reset at an offset from the edge that samples the last ingest word of an extraction
    static task reset_near_push(int which, real offset_ns, int position);
      real wait_ns;
      forever begin
        @(last_word_driven);
        if (last_word_position == position || position < 0 && last_word_position >= 0)
          break;
      end
      wait_ns = period_acq + offset_ns;
      if (wait_ns > 0.0)
        #(wait_ns);
      pulse_reset(which, reset_minimum(which));
    endtask

    // Link resets in each cycle around an accepted transmit handshake
    static task link_reset_sweep();
      for (int step = 0; step < 12; step++) begin
        @(posedge clk_link);
        while (!(lnk_tx_valid && lnk_tx_ready))
          @(posedge clk_link);
        #(period_link * (0.5 + step / 4.0) + 0.37);
        pulse_reset(LINK, reset_minimum(LINK));
        cycles(LINK, 30);
      end
    endtask

    // Link resets in half-nanosecond steps over a link period around an edge that takes a word (R7)
    // A host that takes the port 1 ns ahead of the edge must get every word once, in order.
    static task link_reset_phases();
      real phase_ns;
      int words_before;
      host_early = 1'b1;
      reset_words = 0;
      cycles(LINK, 2);
      for (int step = 0; step < 40; step++) begin
        phase_ns = -9.5 + step * 0.5;
        words_before = reset_words;

        // Find a cycle whose closing edge takes a word
        forever begin
          @(posedge clk_link);
          #0.01;
          if (lnk_tx_valid && lnk_tx_ready)
            break;
        end
        #(period_link - 0.01 + phase_ns);
        pulse_reset(LINK, reset_minimum(LINK));
        note($sformatf("R7: rst_link_n fell %0.1f ns from an edge that takes a word, %0d word(s) taken in reset",
                       phase_ns, reset_words - words_before));
        cycles(LINK, 8);
      end
      host_early = 1'b0;
      note($sformatf("R7: 40 link reset phases, %0d words taken while rst_link_n was low", reset_words));
    endtask

    // Wait for a stop request that is still high after a reset to be taken again
    static task wait_stop_taken(int domain, string label);
      int count = 0;
      while (!stop_ack(domain) && count < 20) begin
        rising_edge(domain);
        count++;
        falling_edge(domain);
      end
      if (!stop_ack(domain))
        fail($sformatf("%s: stop_req_%s still high but stop_ack_%s low 20 cycles after the reset", label,
                       domain_name(domain), domain_name(domain)));
    endtask

    // Each reset between clock edges while a stop request holds its domain's clock
    // A domain reset opens the root clock gate, and it must do so on a clock edge.
    static task resets_on_held_clocks();
      string label;
      for (int domain = CORE; domain <= LINK; domain++) begin
        label = $sformatf("%s with clk_%s held", reset_name(domain), domain_name(domain));
        random_phase(domain);
        change_stop(domain, 1'b1);
        random_phase(domain);
        pulse_reset(domain, reset_minimum(domain));
        wait_stop_taken(domain, label);
        random_phase(domain);
        change_stop(domain, 1'b0);
        note($sformatf("%s: clock held again after the reset and restarted", label));
      end
      check_status("domain resets with their clocks held", STATE_IDLE, -1, 0, 0, 0, 0, 0);

      // Hold every clock, then the power-on reset
      for (int domain = CORE; domain <= LINK; domain++) begin
        random_phase(domain);
        change_stop(domain, 1'b1);
      end
      random_phase(GATE);
      pulse_reset(POR, reset_minimum(POR));
      for (int domain = CORE; domain <= LINK; domain++)
        wait_stop_taken(domain, "rst_por_n with every clock held");
      for (int domain = CORE; domain <= LINK; domain++) begin
        random_phase(domain);
        change_stop(domain, 1'b0);
      end
      cycles(LINK, 10);
      check_status("rst_por_n with every clock held", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
      configure(quick_config(1));
    endtask

    // Core reset while a stop request holds the core clock inside an open spectrum packet
    // The reset lets only a few core edges through before the request holds the clock again, and in them the
    // restart event must enter the transmit FIFO, so that the framer closes the packet with an abort trailer and
    // a waiting status request is answered while the core is still held. The FIFO is emptied first, because an
    // event that finds it full waits in the core until the clock runs again.
    static task core_reset_in_held_packet();
      string label = "rst_core_n with clk_core held in a spectrum packet";
      longint limit;
      int aborted;

      // Stop the core after the host has taken some words of a spectrum packet
      start_run();
      wait_extractions(frame_size);
      wait_spectrum_data(label);
      limit = link_cycles + 50 * 100;
      while (parse_index < 40 && link_cycles < limit)
        @(posedge clk_link);
      random_phase(CORE);
      change_stop(CORE, 1'b1);

      // Let the host empty the transmit FIFO, so that the restart event finds room
      limit = link_cycles + 50 * 10;
      while (link_cycles - tx_last_cycle < 30 && link_cycles < limit)
        @(posedge clk_link);
      if (parse_state != PARSE_SPECTRUM)
        fail($sformatf("%s: the spectrum packet ended before the core stop", label));
      note($sformatf("%s: core held after %0d words of frame %0d pair %0d", label, parse_index, packet_frame,
                     packet_pair));

      // Reset the core at its minimum length with the request still high
      random_phase(CORE);
      pulse_reset(CORE, reset_minimum(CORE));
      wait_stop_taken(CORE, label);

      // Ask for status while the core is still held
      aborted = frames_aborted;
      status_queue.delete();
      send(header(OP_READ_STATUS, 0));
      limit = link_cycles + 50 * 5;
      while ((frames_aborted == aborted || status_queue.size() == 0) && link_cycles < limit)
        @(posedge clk_link);
      if (frames_aborted == aborted)
        fail($sformatf("%s: no abort trailer within 5 us of the reset, packet still open after %0d words", label,
                       parse_index));
      if (status_queue.size() == 0)
        fail($sformatf("%s: no status packet within 5 us of READ_STATUS", label));
      else if (int'(status_queue[0][0][7:4]) != CAUSE_CORE_RESET || int'(status_queue[0][0][1:0]) == STATE_RUNNING)
        fail($sformatf("%s: status shows run state %0d and end cause %s, expected the run ended with CORE_RESET",
                       label, status_queue[0][0][1:0], cause_name(int'(status_queue[0][0][7:4]))));
      if (!stop_ack_core)
        fail($sformatf("%s: stop_ack_core fell before the status packet arrived", label));
      if (frames_aborted != aborted && status_queue.size() > 0)
        note($sformatf("%s: packet aborted and status answered with the core held", label));

      // Restart the core and let the run drain
      random_phase(CORE);
      change_stop(CORE, 1'b0);
      wait_idle(label);
      check_status(label, STATE_IDLE, CAUSE_CORE_RESET, -1, -1, -1, -1, 0);
    endtask

    static task min_resets();
      int order[$];
      power_on();
      configure(quick_config(1));

      // Each reset alone at its minimum length from a random point
      order = '{CORE, ACQ, GATE, LINK, POR};
      order.shuffle();
      foreach (order[index]) begin
        start_run();
        #(1000.0 + $urandom_range(60000));
        random_phase(order[index] == POR ? GATE : order[index]);
        pulse_reset(order[index], reset_minimum(order[index]));
        if (order[index] == LINK) begin
          stop_run("minimum rst_link_n");
          check_run_end("minimum rst_link_n", CAUSE_HOST_STOP, 0);
        end else if (order[index] == POR) begin
          cycles(LINK, 10);
          check_status("minimum rst_por_n", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
          configure(quick_config(1));
        end else begin
          wait_idle($sformatf("minimum %s", reset_name(order[index])));
          check_status($sformatf("minimum %s", reset_name(order[index])), STATE_IDLE, reset_cause(order[index]), -1,
                       -1, -1, 0, 0);
        end
      end

      // Transmit pops: link resets around handshakes
      start_run();
      wait_extractions(frame_size + 20);
      link_reset_sweep();
      link_reset_phases();
      wait_frames(1);
      wait_mid_frame(16);
      stop_run("link reset sweep");
      check_run_end("link reset sweep", CAUSE_HOST_STOP, 0);

      // Extraction pushes: acquisition resets (R7)
      for (int step = 0; step < 8; step++) begin
        start_run();
        wait_extractions(20 + $urandom_range(20));
        reset_near_push(ACQ, -period_acq + 0.4 + step * period_acq / 2.0, -1);
        wait_idle("acquisition reset near a push");
        check_status("acquisition reset near a push", STATE_IDLE, CAUSE_ACQ_RESET, 0, 1, 0, 0, 0);
      end

      // Extraction pops: core resets (R7)
      for (int step = 0; step < 8; step++) begin
        start_run();
        wait_extractions(20 + $urandom_range(20));
        reset_near_push(CORE, 0.4 + step * period_acq * 0.75, -1);
        wait_idle("core reset near a pop");
        check_status("core reset near a pop", STATE_IDLE, CAUSE_CORE_RESET, 0, -1, 0, 0, 0);
      end

      // Transmit pushes: core resets while a spectrum is sent
      for (int step = 0; step < 3; step++) begin
        start_run();
        wait_extractions(frame_size + $urandom_range(150, 2));
        random_phase(CORE);
        pulse_reset(CORE, reset_minimum(CORE));
        wait_idle("core reset during a spectrum");
        check_status("core reset during a spectrum", STATE_IDLE, CAUSE_CORE_RESET, -1, -1, -1, 0, 0);
      end

      // The push that closes a frame, against an acquisition reset (C4)
      for (int step = 0; step < 12; step++) begin
        real offset = -period_acq + 0.4 + step * period_acq / 3.0;
        start_run();
        reset_near_push(ACQ, offset, frame_size - 1);
        wait_idle("C4");
        check_status("C4", STATE_IDLE, CAUSE_ACQ_RESET, -1, -1, 0, 0, 0);
        note($sformatf("C4: reset %0.1f ns from the edge of the closing push, frame 0 %s", offset,
                       choose(frames_done.size() > 0, "sent whole", "discarded")));
        if (offset < 0.0 && frames_done.size() > 0)
          fail($sformatf("C4: frame 0 sent, but its closing word came %0.1f ns after rst_acq_n fell", -offset));
        if (counter_delta(1) != frames_done.size())
          fail($sformatf("C4: frames_completed rose by %0d, %0d frames received", counter_delta(1),
                         frames_done.size()));
      end

      // Run levels: resets while the domains join a run
      for (int step = 0; step < 6; step++) begin
        int which = step % 3;
        longint accepted;
        open_run_context();
        gate_end_allowed = 1'b1;
        abort_allowed = 1'b1;
        accepted = rx_accepted;
        send(header(OP_RUN, 1));
        while (rx_accepted == accepted)
          @(posedge clk_link);
        cycles(LINK, $urandom_range(12));
        random_phase(LINK);
        pulse_reset(which, reset_minimum(which));
        wait_idle($sformatf("%s during run start", reset_name(which)));
        check_status($sformatf("%s during run start", reset_name(which)), STATE_IDLE, reset_cause(which), 0, -1, 0, 0,
                     0);
      end

      // All resets together from random points, with and without rst_por_n
      for (int step = 0; step < 3; step++) begin
        bit with_por = step != 1;
        start_run();
        #(1000.0 + $urandom_range(80000));
        fork
          begin
            #($urandom_range(200));
            pulse_reset(CORE, reset_minimum(CORE));
          end
          begin
            #($urandom_range(200));
            pulse_reset(ACQ, reset_minimum(ACQ));
          end
          begin
            #($urandom_range(200));
            pulse_reset(GATE, reset_minimum(GATE));
          end
          begin
            #($urandom_range(200));
            pulse_reset(LINK, reset_minimum(LINK));
          end
          begin
            if (with_por) begin
              #($urandom_range(200));
              pulse_reset(POR, reset_minimum(POR));
            end
          end
        join
        if (with_por) begin
          cycles(LINK, 10);
          check_status("all resets together", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
          configure(quick_config(1));
        end else begin
          wait_idle("domain resets together");
          check_status("domain resets together", STATE_IDLE, -1, -1, -1, -1, 0, 0);
        end
      end

      resets_on_held_clocks();
      core_reset_in_held_packet();
      frame_run("run after the reset sweeps");
    endtask

    // -------------------------------------------------------------------------
    // config

    // Check one status packet taken while the host polls
    static function void check_polled_status(logic [20:0][31:0] words);
      if (int'(words[0][1:0]) != STATE_RUNNING || words[0][31:9] != '0 || words[0][3:2] != '0)
        fail($sformatf("status polling: status word 0 is 0x%08h, expected run state %0d and no other bits",
                       words[0], STATE_RUNNING));
      for (int index = 7; index < STATUS_WORDS; index++)
        if (words[index] != status_config_word(settings, index))
          fail($sformatf("status polling: status word %0d is 0x%08h, expected 0x%08h", index, words[index],
                         status_config_word(settings, index)));
    endfunction

    // Offer READ_STATUS every 4 to 44 link cycles and count the frames that still arrive
    // A status packet goes only between packets, so requests at this rate are always waiting when one ends.
    static task poll_status(int stretch_us, int frames_due);
      int frames_before = frames_done.size();
      int packets_before = status_packets;
      longint limit = link_cycles + 50 * stretch_us;
      status_queue.delete();
      status_gap_min = 4;
      status_gap_max = 44;
      next_status_request = link_cycles;
      status_traffic = 1'b1;
      while (link_cycles < limit) begin
        @(posedge clk_link);
        while (status_queue.size() > 0)
          check_polled_status(status_queue.pop_front());
      end
      status_traffic = 1'b0;
      status_gap_min = 250;
      status_gap_max = 750;
      send_all();
      settle_status();
      while (status_queue.size() > 0)
        check_polled_status(status_queue.pop_front());

      note($sformatf("status polling: %0d status packets and %0d frames in %0d us", status_packets - packets_before,
                     frames_done.size() - frames_before, stretch_us));
      if (frames_done.size() - frames_before < frames_due)
        fail($sformatf("status polling: %0d frames sent in %0d us of READ_STATUS every 4 to 44 link cycles, expected at least %0d",
                       frames_done.size() - frames_before, stretch_us, frames_due));
    endtask

    static task config_packets_run();
      config_t changed;
      config_t kept;
      power_on();
      check_status("power-on status", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);

      // Every field
      changed = default_config();
      changed.gate_sequence = 63'({$urandom, $urandom});
      changed.stretch = 4'd15;
      changed.bin_width = 16'hFFFF;
      changed.per_bin = 5'd16;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        changed.weight[channel] = 16'($urandom);
        changed.shift[channel] = 5'($urandom);
      end
      changed.ceiling = 31'($urandom);
      changed.iterations = 4'd15;
      configure(changed);
      check_status("all settings written", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);

      // Unknown opcodes
      send(header(0, 27'h123));
      for (int opcode = 8; opcode < 16; opcode++)
        send(header(opcode, $urandom));
      send_all();
      expect_errors("unknown opcodes", 9);

      // Payload outside a packet, and after an unknown opcode
      send(32'h0000_1234);
      send(header(0, 0));
      send(32'h7FFF_FFFF);
      send_all();
      expect_errors("payload outside a packet", 3);

      // A header before the payload is complete
      send(header(OP_SET_PATTERN, 0));
      send(32'h1234_5678);
      send(header(OP_SET_CEILING, 0));
      send(32'h0000_7777);
      send_all();
      settings.ceiling = 31'h7777;
      expect_errors("header before the payload was complete", 1);

      // Timing at and below its limit
      send(header(OP_SET_TIMING, timing_operand(8 * 5 - 1, 5, 2)));
      send_all();
      expect_errors("SET_TIMING with a bin shorter than 8 cycles an extraction", 1);
      send(header(OP_SET_TIMING, timing_operand(8 * 5, 5, 2)));
      send_all();
      settings.bin_width = 16'd40;
      settings.per_bin = 5'd5;
      settings.stretch = 4'd2;
      expect_errors("SET_TIMING at the limit", 0);

      // Iterations
      send(header(OP_SET_ITERATIONS, 0));
      send_all();
      expect_errors("SET_ITERATIONS of 0", 1);
      send(header(OP_SET_ITERATIONS, 1));
      send_all();
      settings.iterations = 4'd1;
      expect_errors("SET_ITERATIONS of 1", 0);

      // Stop while idle is ignored
      send(header(OP_RUN, 0));
      send_all();
      check_status("RUN stop while idle", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);

      // Start and stop at once: no extraction, so no frame to discard
      open_run_context();
      gate_end_allowed = 1'b1;
      rx_gap_percent = 0;
      send(header(OP_RUN, 1));
      send(header(OP_RUN, 0));
      send_all();
      rx_gap_percent = 10;
      wait_idle("RUN start then stop");
      check_status("RUN start then stop", STATE_IDLE, CAUSE_HOST_STOP, 0, 0, 0, 0, 0);

      // Settings and a second start during a run
      configure(quick_config(1));
      kept = settings;
      start_run();
      check_status("status during a run", STATE_RUNNING, -1, 0, 0, 0, 0, 0);
      if (!last_status[0][8])
        fail("status core_busy clear during a run");
      send(header(OP_SET_WEIGHT, {3'd2, 24'(weight_operand(16'h1111, 5'd3))}));
      send(header(OP_SET_TIMING, timing_operand(64, 2, 1)));
      send(header(OP_SET_ITERATIONS, 3));
      send(header(OP_SET_CEILING, 0));
      send(32'h0000_0100);
      send(header(OP_SET_PATTERN, 0));
      send(32'h0);
      send(32'h0);
      send(32'h0);
      send(header(OP_RUN, 1));
      send_all();
      settings = kept;
      expect_errors("settings and a second RUN start during a run", 6);
      wait_frames(1);
      wait_mid_frame(16);
      stop_run("run with rejected packets");
      check_run_end("run with rejected packets", CAUSE_HOST_STOP, 0);

      // Status requested while a spectrum is sent
      start_run();
      wait_extractions(frame_size + 40);
      for (int request = 0; request < 3; request++) begin
        bit received;
        read_status(last_status, received);
        if (received && int'(last_status[0][1:0]) != STATE_RUNNING)
          fail($sformatf("status during a spectrum: run state %0d", last_status[0][1:0]));
      end
      wait_frames(1);
      poll_status(POLL_US, POLL_FRAMES);
      wait_mid_frame(16);
      stop_run("status during a spectrum");
      check_run_end("status during a spectrum", CAUSE_HOST_STOP, 0);

      // Extraction spacing of 4,096 gate cycles or more, over the two extractions of one bin
      changed = quick_config(1);
      changed.bin_width = 16'($urandom_range(16383, 8192));
      changed.per_bin = 5'd2;
      configure(changed);
      start_run();
      wait_extractions(2);
      stop_run("long bin");
      check_status("long bin", STATE_IDLE, CAUSE_HOST_STOP, 0, -1, 0, 0, 0);
      note($sformatf("long bin: two extractions %0d gate cycles apart", changed.bin_width / 2));
    endtask

    // -------------------------------------------------------------------------
    // overflow

    // Core stops in one frame, then whole frames checked word by word (R6, C5)
    static task core_stop_run(int per_bin, int stop_frame, int first_bin, real first_ns, int second_bin,
                              real second_ns, int frames);
      config_t stop_settings = quick_config(1);
      int window_count = 0;
      stop_settings.per_bin = 5'(per_bin);
      stop_settings.bin_width = 16'(steady_bin_width(per_bin));
      configure(stop_settings);

      // Every extraction that can be lost lies in the stopped frame, so only that frame is incomplete
      window_incomplete = 1;
      start_run();
      wait_extractions(frame_size * stop_frame + first_bin * per_bin);
      note($sformatf("core stopped for %0.0f us at bin %0d of frame %0d, %0d extraction(s) per bin", first_ns / 1000.0,
                     first_bin, stop_frame, per_bin));
      core_stop_window(first_ns);
      if (second_bin > 0) begin
        wait_extractions(frame_size * stop_frame + second_bin * per_bin);
        note($sformatf("core stopped for %0.0f us at bin %0d of frame %0d", second_ns / 1000.0, second_bin,
                       stop_frame));
        core_stop_window(second_ns);
      end
      wait_frames(frames, 8000);
      wait_mid_frame(16);
      stop_run("core stop");
      window_incomplete = 2;
      if (frames_done_incomplete != 1)
        fail($sformatf("%0d frames marked incomplete, expected frame %0d alone", frames_done_incomplete, stop_frame));
      foreach (ext_kind[index])
        window_count += ext_kind[index] == KIND_WINDOW;
      check_run_end("core stop", CAUSE_HOST_STOP, -1);
      note($sformatf("%0d extractions dropped of %0d sent around the core stops, %0d frame(s) incomplete",
                     counter_delta(4), window_count, counter_delta(3)));
      if (counter_delta(4) == 0 || counter_delta(4) > window_count)
        fail($sformatf("extractions_dropped rose by %0d, expected 1 to %0d", counter_delta(4), window_count));
      if (frames_done.size() < frames || frames_done[frames - 1] != frames - 1)
        fail($sformatf("frames 0 to %0d were not all deconvolved", frames - 1));
    endtask

    // One malformed extraction at a position of the run. The acquisition side saturates its drop count, so the next
    // beat that it pushes ends the run with DROP_LIMIT before it is added, and no frame from this one on is sent.
    static task malformed_run(int words, int frame, int offset);
      int position = frame * BINS * int'(settings.per_bin) + offset;
      string label = $sformatf("malformed extraction (%0d words%s) at position %0d of frame %0d", words,
                               choose(words == 4, " without ing_last", " with ing_last"), offset, frame);
      int completed = -1;
      longint limit;
      malformed_at[position] = words;
      start_run();
      wait_extractions(position + 1);

      // Run still going while the front end is held after the malformed extraction
      limit = acq_cycles + 80 * 100;
      while (!(fe_hold_at >= 0 && fe_started == fe_hold_at && fe_word < 0) && acq_cycles < limit)
        @(posedge clk_acq);
      if (fe_hold_at < 0 || fe_started != fe_hold_at)
        fail($sformatf("%s: the front end did not reach its hold", label));
      note($sformatf("%s sent, front end held%s", label, choose(words == 4, " after the swallowed extraction", "")));
      #(2000.0);
      check_status($sformatf("%s, before the next extraction", label), STATE_RUNNING, -1, frame == 0 ? 0 : -1, 0, 0, 0,
                   0);
      completed = frame - counter_delta(1);

      // Release the front end: the next extraction ends the run
      gate_end_allowed = 1'b1;
      fe_hold_at = -1;
      wait_idle(label);
      malformed_at.delete();
      check_status(label, STATE_IDLE, CAUSE_DROP_LIMIT, completed, 1, 0, 4095, 0);
      if (frames_done.size() != frame)
        fail($sformatf("%s: %0d frames received, expected frames 0 to %0d", label, frames_done.size(), frame - 1));
      note($sformatf("%s: run ended with DROP_LIMIT after the next extraction, %0d frame(s) sent before it", label,
                     frames_done.size()));
    endtask

    static task overflow();
      config_t overflow_settings;
      power_on();
      check_status("power-on status", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);

      // R6 at 1 extraction per bin: two whole frames, a 10 us stop in frame 2, then two whole frames
      core_stop_run(1, 2, 100, 10000.0, 0, 0.0, 5);

      // R6 and C5 at 16 extractions per bin: stops of 10 and 20 us in frame 0, then two whole frames
      core_stop_run(16, 0, 100, 10000.0, 160, 20000.0, 3);
      if (counter_delta(4) < 16)
        fail($sformatf("C5: extractions_dropped rose by %0d, expected more than 15", counter_delta(4)));

      // Malformed extractions, each ending its run: ing_last on word 1, 2 or 3, or four words without it
      overflow_settings = quick_config(1);
      overflow_settings.per_bin = 5'd2;
      overflow_settings.bin_width = 16'(steady_bin_width(2));
      configure(overflow_settings);
      malformed_run(1, 0, 10);
      malformed_run(2, 1, 155);
      malformed_run(3, 0, 302);
      malformed_run(4, 1, 100);

      // Overrun: frames close faster than they are deconvolved and sent
      configure(quick_config(1));
      start_run();
      wait_frames(1, 2000);
      wait_mid_frame(16);
      stop_run("overrun");
      check_run_end("overrun", CAUSE_HOST_STOP, 0);
      note($sformatf("overrun: %0d of %0d frames discarded", counter_delta(2) - 1, ext_data.size() / frame_size));
      if (counter_delta(2) < 2)
        fail("overrun: no frame closed while the deconvolver was busy");

      // Drop limit after a long core stop
      configure(quick_config(1));
      start_run();
      wait_extractions(100);
      gate_end_allowed = 1'b1;
      zero_window = 1'b1;
      stop_clock(CORE, 4100.0 * 8 * period_gate + 20000.0);
      wait_idle("drop limit");
      zero_window = 1'b0;
      check_status("drop limit", STATE_IDLE, CAUSE_DROP_LIMIT, 0, 1, 0, 4095, 0);
      frame_run("run after the drop limit");
    endtask

    // -------------------------------------------------------------------------
    // tx_stalls, busy, acq_stop

    static task tx_stalls();
      power_on();
      configure(quick_config(2));
      start_run();
      ready_mode = READY_STALLS;
      wait_frames(1, 3000);
      ready_mode = READY_ALWAYS;
      wait_mid_frame(16);
      stop_run("R2");
      check_run_end("R2: transmit stalls", CAUSE_HOST_STOP, 0);

      // Host slower than the deconvolver, so that the next packet waits right behind each trailer
      configure(quick_config(1));
      start_run();
      ready_mode = READY_JITTER;
      wait_frames(4, 3000);
      ready_mode = READY_ALWAYS;
      wait_mid_frame(16);
      stop_run("slow host");
      check_run_end("slow host", CAUSE_HOST_STOP, 0);
    endtask

    static task busy();
      power_on();
      core_controller = 1'b1;
      cycles(LINK, 20);
      if (!stop_ack_core)
        fail("R3: the core did not stop while idle");
      configure(quick_config(1));
      check_status("R3: settings while the core is stopped", STATE_IDLE, CAUSE_POR, 0, 0, 0, 0, 0);
      for (int run = 0; run < 2; run++) begin
        start_run();
        wait_frames(1);
        wait_mid_frame(16);
        stop_run("R3");
        cycles(LINK, 20);
        if (!stop_ack_core)
          fail("R3: the core did not stop after core_busy fell");
        check_run_end("R3: core stopped whenever core_busy is low", CAUSE_HOST_STOP, 0);

        // Change every setting while the core is held, so that the next run must take the new ones
        if (run == 0)
          configure(quick_config(2));
      end
      core_controller = 1'b0;
      set_stop(CORE, 1'b0);
    endtask

    // Count extraction pulses in 40 gate cycles from a bound after a restart
    static task expect_gate_quiet(string label, real resumed, string since, real bound_ns);
      int extractions = 0;
      if ($realtime < resumed + bound_ns)
        #(resumed + bound_ns - $realtime);
      repeat (40) begin
        @(posedge clk_gate);
        extractions += int'(gate_extract);
      end
      if (extractions > 0)
        fail($sformatf("%s: %0d extractions on gate_extract from %0.0f ns to %0.1f us after %s, so the run did not end",
                       label, extractions, bound_ns, (bound_ns + 40 * period_gate) / 1000.0, since));
    endtask

    // Check that a run ends with its cause soon after the link clock runs again, or after another restart
    static task expect_end_after_link(string label, int cause, bit gate_visible, real resumed,
                                      string since = "stop_ack_link fell");
      int state;
      bit received;

      // Count extraction pulses after the bound
      if (gate_visible)
        expect_gate_quiet(label, resumed, since, LINK_END_BOUND_NS);

      // Read the run state and cause
      read_status(last_status, received);
      state = int'(last_status[0][1:0]);
      if (received && (state == STATE_RUNNING || state == STATE_STARTING || int'(last_status[0][7:4]) != cause)) begin
        fail($sformatf("%s: status after %s shows run state %0d and last end cause %s, expected the run ended with %s",
                       label, since, state, cause_name(int'(last_status[0][7:4])), cause_name(cause)));
        stop_run(label);
        check_status(label, STATE_IDLE, -1, -1, -1, -1, -1, 0);
        return;
      end
      wait_idle(label);
      check_status(label, STATE_IDLE, cause, frames_done.size(), -1, 0, 0, 0);
      note($sformatf("%s: run ended with %s after %s, %0d frame(s) sent", label, cause_name(cause), since,
                     frames_done.size()));
    endtask

    // Time when the last stop_ack_link fell, from the falling edge after it that change_stop returns on
    static function real link_resumed();
      return $realtime - period_link / 2.0;
    endfunction

    // An acquisition stop, or a domain reset, that begins and ends while the link clock is held
    static task events_in_link_stop();
      string label;
      int position;
      int gap_percent;

      // Acquisition stop inside a link stop, with frames flowing
      label = "acquisition stop inside a link stop";
      start_run();
      wait_extractions(frame_size + 20);
      gate_end_allowed = 1'b1;
      random_phase(LINK);
      change_stop(LINK, 1'b1);
      #($urandom_range(2000));
      random_phase(ACQ);
      change_stop(ACQ, 1'b1);
      #($urandom_range(5000));
      random_phase(ACQ);
      change_stop(ACQ, 1'b0);
      #($urandom_range(5000));
      random_phase(LINK);
      change_stop(LINK, 1'b0);
      expect_end_after_link(label, CAUSE_ACQ_STOP, 1'b1, link_resumed());

      // Core, acquisition and gate resets at their minimum length inside a link stop
      for (int which = CORE; which <= GATE; which++) begin
        label = $sformatf("%s inside a link stop", reset_name(which));
        start_run();
        wait_extractions(20 + $urandom_range(100));
        random_phase(LINK);
        change_stop(LINK, 1'b1);
        #($urandom_range(2000));
        random_phase(which);
        pulse_reset(which, reset_minimum(which));
        #($urandom_range(5000));
        random_phase(LINK);
        change_stop(LINK, 1'b0);
        expect_end_after_link(label, reset_cause(which), which != GATE, link_resumed());
      end

      // Acquisition reset on a held beat
      // The stop is timed so that the beat after a malformed extraction waits in the extraction FIFO's second
      // write stage while clk_acq is held. The reset must cancel it at the first passed edge, or its saturated
      // drop count reaches the core, which the held link keeps in the run, and adds 4,095 to extractions_dropped.
      label = "rst_acq_n on a beat held in the second write stage";
      start_run();

      // Send a malformed extraction and let the front end hold after it
      position = ext_data.size() + 4;
      malformed_at[position] = 1;
      wait_extractions(position + 2);
      while (!(fe_started == fe_hold_at && fe_word < 0))
        @(posedge clk_acq);

      // Hold the link, so that the run cannot end
      random_phase(LINK);
      change_stop(LINK, 1'b1);

      // Release the front end with no idle cycles between words
      gap_percent = fe_gap_percent;
      fe_gap_percent = 0;
      falling_edge(ACQ);
      fe_hold_at = -1;

      // Request the stop half a cycle before the last word is driven
      // The word is sampled at the second edge after the request, and its beat moves into the second stage at
      // the third, the last edge that the gate passes.
      cycles(ACQ, 3);
      falling_edge(ACQ);
      change_stop(ACQ, 1'b1);
      note($sformatf("%s: beat with drop count 4095 held in the write stages", label));

      // Reset the acquisition domain while its clock is held
      pulse_reset(ACQ, reset_minimum(ACQ));
      wait_stop_taken(ACQ, label);
      random_phase(ACQ);
      change_stop(ACQ, 1'b0);
      fe_gap_percent = gap_percent;

      // Give the core time to pop a written beat, then let the run end
      #(1000.0);
      random_phase(LINK);
      change_stop(LINK, 1'b0);
      expect_end_after_link(label, CAUSE_ACQ_RESET, 1'b1, link_resumed());
      malformed_at.delete();
    endtask

    // Acquisition stops shorter than the link can sample, at several phases of a slow link clock
    static task short_acq_stops();
      string label;
      real rose;
      real resumed;
      real rated = period_link;
      for (int step = 0; step < SHORT_STOP_PHASES; step++) begin
        label = $sformatf("short acquisition stop requested %0.1f ns after an edge of a %0.0f ns link clock",
                          step * SLOW_LINK_NS / SHORT_STOP_PHASES, SLOW_LINK_NS);
        start_run();
        wait_extractions(10 + $urandom_range(20));
        gate_end_allowed = 1'b1;

        // Slow the link clock
        period_link = SLOW_LINK_NS;
        cycles(LINK, 2);

        // Request the stop at this step's phase and withdraw it as soon as it is acknowledged
        rising_edge(LINK);
        #(0.4 + step * SLOW_LINK_NS / SHORT_STOP_PHASES);
        change_stop(ACQ, 1'b1);
        rose = $realtime - period_acq / 2.0;
        change_stop(ACQ, 1'b0);
        resumed = $realtime - period_acq / 2.0;
        note($sformatf("%s: stop_ack_acq high for %0.1f ns", label, resumed - rose));

        // Check that the gate leaves the run, then read the cause at the rated link clock
        expect_gate_quiet(label, resumed, "stop_ack_acq fell", 5.0 * SLOW_LINK_NS + 4.0 * period_gate);
        period_link = rated;
        cycles(LINK, 2);
        expect_end_after_link(label, CAUSE_ACQ_STOP, 1'b0, resumed, "stop_ack_acq fell");
      end
    endtask

    static task acq_stop();
      power_on();
      configure(quick_config(1));

      // C3: 200 us acquisition stop at bin 100 of frame 1
      start_run();
      wait_extractions(frame_size + 100);
      gate_end_allowed = 1'b1;
      stop_clock(ACQ, 200000.0);
      wait_idle("C3");
      check_run_end("C3: acquisition stop", CAUSE_ACQ_STOP, 0);
      frame_run("C3: run after the acquisition stop");
      events_in_link_stop();
      short_acq_stops();

      // R6: acquisition reset in mid-frame ends the run
      start_run();
      wait_extractions(120);
      random_phase(ACQ);
      pulse_reset(ACQ, reset_minimum(ACQ));
      wait_idle("R6: acquisition reset");
      check_run_end("R6: acquisition reset", CAUSE_ACQ_RESET, 0);
      frame_run("R6: run after the acquisition reset");
    endtask

    // -------------------------------------------------------------------------
    // link_stop, between_runs

    // A packet taken at the last passed edge before a link stop, then a link reset while the clock is held
    // The request is set between edges, so the next edge is the first to sample it (edge 1) and edge 3 is the
    // last that the gate passes. The header is queued after edge 1, so the host offers it from edge 2 and the
    // block takes it at edge 3. The reset opens the gate for a few edges, and the packet must still take effect.
    static task packet_before_link_stop(bit status_packet);
      string label = $sformatf("%s taken at the last edge before a link stop, then rst_link_n",
                               choose(status_packet, "READ_STATUS", "SET_ITERATIONS"));
      config_t changed = settings;
      bit taken;

      // Request the stop and queue the header after edge 1
      rx_gap_percent = 0;
      status_queue.delete();
      random_phase(LINK);
      set_stop(LINK, 1'b1);
      rising_edge(LINK);
      falling_edge(LINK);
      changed.iterations = 4'(int'(settings.iterations) % 15 + 1);
      if (status_packet)
        send(header(OP_READ_STATUS, 0));
      else
        send(header(OP_SET_ITERATIONS, int'(changed.iterations)));

      // Check that edge 3 takes the header and edge 4 is held
      cycles(LINK, 2);
      falling_edge(LINK);
      taken = rx_queue.size() == 0 && !stop_ack_link;
      rising_edge(LINK);
      falling_edge(LINK);
      if (!taken || !stop_ack_link)
        fail($sformatf("%s: the header was not taken at the last edge before stop_ack_link rose", label));
      else
        note($sformatf("%s: header taken at the last passed edge, link clock held", label));
      rx_gap_percent = 10;

      // Pulse the link reset while the clock is held, then restart the link
      random_phase(LINK);
      pulse_reset(LINK, reset_minimum(LINK));
      wait_stop_taken(LINK, label);
      random_phase(LINK);
      change_stop(LINK, 1'b0);

      // Count the answers to the status request
      if (status_packet) begin
        cycles(LINK, 250);
        if (status_queue.size() != 1)
          fail($sformatf("%s: %0d status packets in 5 us after the restart, expected exactly one", label,
                         status_queue.size()));
        else
          note($sformatf("%s: answered once", label));
      end else begin
        settings = changed;
      end

      // Read back the iterations and the packet errors
      check_status(label, STATE_IDLE, -1, 0, 0, 0, 0, 0);
      note($sformatf("%s: iterations read back as %0d, packet_errors rose by %0d", label, last_status[12][3:0],
                     counter_delta(5)));
    endtask

    static task link_stop();
      int words = 300;
      power_on();

      // C1: link clock stopped with lnk_rx_ready and lnk_tx_valid high
      configure(quick_config(1));
      start_run();
      wait_extractions(frame_size + 10);
      while (parse_state != PARSE_SPECTRUM)
        @(posedge clk_link);
      rx_gap_percent = 0;
      for (int index = 0; index < words; index++)
        send(index % 3 == 0 ? header(OP_SET_WEIGHT, $urandom_range(32'hFFFFFF)) : {1'b0, 31'($urandom)});
      for (int stop = 0; stop < 4; stop++) begin
        cycles(LINK, $urandom_range(30, 5));
        stop_clock(LINK, period_link * $urandom_range(15, 5));
      end
      send_all();
      rx_gap_percent = 10;
      expect_errors("C1: one packet error for each word sent through link stops", words);
      wait_frames(1);
      for (int stop = 0; stop < 4; stop++) begin
        cycles(LINK, $urandom_range(200, 20));
        stop_clock(LINK, period_link * $urandom_range(15, 5));
      end
      wait_frames(2);
      wait_mid_frame(16);
      stop_run("C1");
      check_run_end("C1: link stops", CAUSE_HOST_STOP, 0);

      // Packets finished at the last edge before a link stop
      packet_before_link_stop(1'b0);
      packet_before_link_stop(1'b1);
    endtask

    // A RUN_END left in the transmit FIFO by an ended run, then a later run
    // The host holds lnk_tx_ready low 12 words before the end of a pair 3 packet, so that the spectrum words and the
    // events of a DROP_LIMIT end, four of them, fill the 16-entry FIFO and no event waits in the core. Between the
    // two runs the host may start and stop empty runs, each stopped before its first extraction.
    static task stale_run_end(string label, int empty_runs);
      int position;
      int old_frames;
      real resumed;
      longint accepted;

      // Hold the host partway through the last pair of a frame
      start_run();
      hold_words = SPECTRUM_WORDS - 12;
      hold_pair = PAIRS - 1;
      @(held_in_packet);
      note($sformatf("%s: host holds lnk_tx_ready low after %0d words of frame %0d pair %0d", label, hold_words,
                     packet_frame, packet_pair));

      // Send a malformed extraction; the next beat carries the saturated drop count
      position = ext_data.size() + 1;
      malformed_at[position] = 1;
      wait_extractions(position + 1);
      fe_hold_at = -1;
      #(22000.0);

      // Stop the run while the transmit FIFO still holds its words and events
      gate_end_allowed = 1'b1;
      send(header(OP_RUN, 0));
      send_all();
      wait_busy_low(label, 200);
      run_logging = 1'b0;
      gate_armed = 1'b0;
      malformed_at.delete();
      note($sformatf("%s: run stopped, core_busy low with the host still held", label));

      // Start and stop empty runs
      // Two to four idle link cycles between the headers stop each run before the gate sequencer joins it.
      for (int empty = 0; empty < empty_runs; empty++) begin
        accepted = rx_accepted;
        send(header(OP_RUN, 1));
        while (rx_accepted == accepted)
          @(posedge clk_link);
        cycles(LINK, 2 + $urandom_range(2));
        send(header(OP_RUN, 0));
        send_all();
        wait_busy_low($sformatf("%s, empty run %0d", label, empty + 1), 20);
      end
      if (empty_runs > 0)
        note($sformatf("%s: %0d empty runs started and stopped with the host still held", label, empty_runs));

      // Start the next run, then let the host take the rest of the old packet
      start_run();
      #(empty_runs > 0 ? 1700.0 : 3700.0);
      gate_end_allowed = 1'b1;
      ready_mode = READY_ALWAYS;
      @(posedge clk_link);
      resumed = $realtime;
      while (parse_state != PARSE_HEADER && $realtime < resumed + 2000.0)
        @(posedge clk_link);
      if (parse_state != PARSE_HEADER)
        fail($sformatf("%s: the held spectrum packet did not end within 2 us of lnk_tx_ready rising", label));

      // Count the old frame apart from the new run's
      old_frames = frames_done.size();
      frames_done.delete();
      frames_done_incomplete = 0;
      open_frame = -1;
      next_pair = 0;
      next_frame_min = 0;

      // Check that the new run still goes 10 us on
      #(10000.0);
      if (!core_busy)
        fail($sformatf("%s: core_busy fell %0.0f ns after lnk_tx_ready rose, so the old RUN_END ended the new run",
                       label, busy_fall_time - resumed));
      else if (!gate_running)
        fail($sformatf("%s: the gate sequencer left the new run within 10 us of lnk_tx_ready rising", label));
      gate_end_allowed = 1'b0;
      check_status($sformatf("%s, new run", label), STATE_RUNNING, CAUSE_HOST_STOP, old_frames, -1, 0, 4095, 0);
      if (!core_busy) begin
        wait_idle(label);
        return;
      end

      // Let frames of the new run arrive against the model, then end it from the host
      wait_frames(1);
      wait_mid_frame(16);
      stop_run(label);
      check_status($sformatf("%s, end of the new run", label), STATE_IDLE, CAUSE_HOST_STOP, frames_done.size(), -1, 0,
                   0, 0);
      note($sformatf("%s: new run sent %0d frame(s) and ended with HOST_STOP", label, frames_done.size()));
    endtask

    static task between_runs();
      power_on();
      configure(quick_config(1));

      // C2: a core reset ends a run, the core stops and ten extractions arrive
      start_run();
      wait_extractions(30 + $urandom_range(100));
      random_phase(CORE);
      pulse_reset(CORE, reset_minimum(CORE));
      random_phase(CORE);
      change_stop(CORE, 1'b1);
      wait_idle("C2: core reset");
      check_status("C2: core reset", STATE_IDLE, CAUSE_CORE_RESET, 0, -1, 0, 0, 0);
      for (int spare = 0; spare < 10; spare++) begin
        spare_extraction();
        #(200.0);
      end

      // The next run starts once the core runs again
      open_run_context();
      send(header(OP_RUN, 1));
      while (!core_busy)
        @(posedge clk_link);
      random_phase(CORE);
      change_stop(CORE, 1'b0);
      wait_gate_start();
      wait_frames(1);
      wait_mid_frame(16);
      stop_run("C2");
      check_run_end("C2: run after extractions between runs", CAUSE_HOST_STOP, 0);

      // Core reset inside the beat that writes zeros over the bins of a gap, then a whole run
      start_run();
      wait_extractions(60);
      zero_window = 1'b1;
      random_phase(CORE);
      change_stop(CORE, 1'b1);
      #(12000.0);
      change_stop(CORE, 1'b0);
      #(300.0 + $urandom_range(300));
      pulse_reset(CORE, reset_minimum(CORE));
      wait_idle("core reset in a gap");
      zero_window = 1'b0;
      check_status("core reset in a gap", STATE_IDLE, CAUSE_CORE_RESET, 0, -1, 0, -1, 0);
      note($sformatf("core reset in a gap: %0d extractions dropped before it", counter_delta(4)));
      stale_run_end("RUN_END left by the run before", 0);
      stale_run_end("RUN_END left 32 runs before", 31);
    endtask

    // -------------------------------------------------------------------------
    // golden

    static task golden();
      int file;
      int cases;
      int case_words;
      int count;
      string line;
      logic [31:0] word;
      logic [31:0] config_words[22];
      config_t vector_settings;
      bins_t measured;
      bins_t estimate;
      int limit;
      bit drivable;
      int model_mismatches;
      logic [31:0] drive_mask = '1;

      // Select the cases that go through the design (+drive=hex mask), since each costs a whole run of its own
      void'($value$plusargs("drive=%h", drive_mask));
      file = $fopen("tests/cases/deconv_small.hex", "r");
      if (file == 0) begin
        fail("cannot open tests/cases/deconv_small.hex");
        return;
      end
      void'($fgets(line, file));
      count = $fscanf(file, "%h", cases);
      count = $fscanf(file, "%h", case_words);
      if (case_words != 22 + BINS * CHANNELS + PAIRS * SPECTRUM_WORDS) begin
        fail($sformatf("vector file has %0d words a case, expected %0d", case_words,
                       22 + BINS * CHANNELS + PAIRS * SPECTRUM_WORDS));
        return;
      end
      power_on();

      for (int index = 0; index < cases; index++) begin
        for (int position = 0; position < 22; position++)
          count = $fscanf(file, "%h", config_words[position]);
        for (int bin = 0; bin < BINS; bin++)
          for (int channel = 0; channel < CHANNELS; channel++) begin
            count = $fscanf(file, "%h", word);
            vector_bins[channel][bin] = int'(word);
          end
        for (int pair = 0; pair < PAIRS; pair++)
          for (int position = 0; position < SPECTRUM_WORDS; position++)
            count = $fscanf(file, "%h", vector_words[pair][position]);
        if (count != 1) begin
          fail($sformatf("vector file ends inside case %0d", index));
          return;
        end

        vector_settings = default_config();
        vector_settings.gate_sequence = {config_words[2][0], config_words[1][30:0], config_words[0][30:0]};
        vector_settings.bin_width = config_words[3][15:0];
        vector_settings.per_bin = 5'(config_words[3][19:16]) + 5'd1;
        vector_settings.stretch = config_words[3][23:20];
        vector_settings.ceiling = config_words[4][30:0];
        vector_settings.iterations = config_words[5][3:0];
        for (int channel = 0; channel < CHANNELS; channel++) begin
          vector_settings.weight[channel] = config_words[6 + channel][15:0];
          vector_settings.shift[channel] = config_words[6 + channel][20:16];
        end
        if ({config_words[21][27:0], config_words[20], config_words[19], config_words[18], config_words[17],
             config_words[16], config_words[15], config_words[14]} !=
            expand_pattern(vector_settings.gate_sequence, int'(vector_settings.stretch)))
          fail($sformatf("vector case %0d: the expanded pattern differs from the bench's", index));

        // Bench model against the vector
        model_mismatches = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int bin = 0; bin < BINS; bin++)
            measured[bin] = vector_bins[channel][bin];
          deconvolve(measured, expand_pattern(vector_settings.gate_sequence, int'(vector_settings.stretch)),
                     int'(vector_settings.weight[channel]), int'(vector_settings.shift[channel]),
                     int'(vector_settings.ceiling), int'(vector_settings.iterations), estimate);
          for (int bin = 0; bin < BINS; bin++)
            if (estimate[bin] != int'(vector_words[channel / 2][2 * bin + channel % 2]))
              model_mismatches++;
        end
        if (model_mismatches > 0)
          fail($sformatf("vector case %0d: the bench model differs from the vector in %0d of %0d words", index,
                         model_mismatches, BINS * CHANNELS));
        else
          note($sformatf("vector case %0d: bench model matches all %0d words", index, BINS * CHANNELS));

        // Through ingest, when every bin fits the extractions of one bin
        limit = 65535 * int'(vector_settings.per_bin);
        drivable = 1'b1;
        for (int bin = 0; bin < BINS; bin++)
          for (int channel = 0; channel < CHANNELS; channel++)
            if (vector_bins[channel][bin] < 0 || vector_bins[channel][bin] > limit)
              drivable = 1'b0;
        if (!drivable) begin
          note($sformatf("vector case %0d: a bin exceeds %0d, so it cannot be driven through ingest", index, limit));
          continue;
        end
        if (!drive_mask[index]) begin
          note($sformatf("vector case %0d: not driven through the design in this run (+drive mask)", index));
          continue;
        end
        configure(vector_settings);
        data_mode = DATA_VECTOR;
        frame_run($sformatf("vector case %0d", index));
        data_mode = DATA_RANDOM;
      end
      $fclose(file);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run selection

  function automatic int watchdog_us(string name);
    case (name)
      "workload": return 15000;
      "golden": return 15000;
      "overflow": return 12000;
      default: return 6000;
    endcase
  endfunction

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      period_core = period;
    void'($urandom(seed));
    for (int domain = 0; domain < 4; domain++)
      phase[domain] = domain_period(domain) * $urandom_range(999) / 1000.0;
    settings = default_config();
    run_settings = settings;
    clocks_go = 1'b1;
    note($sformatf("run %s, seed %0d, clock periods %0.3f %0.3f %0.3f %0.3f ns", test_name, seed, period_core,
                   period_acq, period_gate, period_link));

    fork
      begin
        #(watchdog_us(test_name) * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us(test_name)));
        $display("BENCH FAIL %s: %s", test_name, first_error);
        $finish;
      end
    join_none

    case (test_name)
      "workload": Bench::workload();
      "stops": Bench::stops();
      "resets": Bench::resets();
      "min_resets": Bench::min_resets();
      "config": Bench::config_packets_run();
      "overflow": Bench::overflow();
      "tx_stalls": Bench::tx_stalls();
      "busy": Bench::busy();
      "acq_stop": Bench::acq_stop();
      "golden": Bench::golden();
      "link_stop": Bench::link_stop();
      "between_runs": Bench::between_runs();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    note($sformatf("%0d runs, %0d transmit words checked in %0d status packets and spectra, %0d spectrum packets cut short, %0d errors",
                   run_count, tx_words, status_packets, frames_aborted, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

endmodule
