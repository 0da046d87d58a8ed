// Host link transmit framer

module link_tx_framer
  import vostok_pkg::*;
(
  input  logic                clk,
  input  logic                por_n,
  input  logic                rst_assert_n,
  input  logic                port_en,

  // Transmit FIFO read side
  input  logic                tx_rd_valid,
  input  logic [TX_WIDTH-1:0] tx_rd_data,
  output logic                tx_rd_pop,

  // Host link transmit port
  output logic [31:0]         lnk_tx_data,
  output logic                lnk_tx_valid,
  input  logic                lnk_tx_ready,

  // Events and status words
  output logic                event_valid,
  output logic [3:0]          event_code,
  output logic [27:0]         event_value,
  input  logic                status_request,
  output logic [4:0]          status_select,
  input  logic [30:0]         status_word
);

  localparam logic [4:0] STATUS_LAST = 5'(STATUS_WORDS);
  localparam logic [31:0] STATUS_HEADER = {1'b1, PACKET_STATUS, 20'd0, 8'(STATUS_WORDS)};
  localparam logic [31:0] TRAILER = {1'b1, PACKET_TRAILER, 28'd0};

  logic        full_q;
  logic        owed_q;
  logic [31:0] word_q;
  logic        in_packet_q;
  logic        trailer_q;
  logic        abort_q;
  logic        status_q;
  logic        request_q;
  logic        status_last_q;
  logic [4:0]  index_q;

  logic        accept;
  logic        popped;
  logic        restart;
  logic        free;
  logic        spectrum_waiting;
  logic        status_due;
  logic        load_trailer;
  logic        load_status;
  logic        start_status;
  logic        load_head;
  logic        load;
  logic [31:0] next_word;

  // Offer the output register
  // The port comes straight from flops, because a path from the FIFO storage on the core clock cannot meet the
  // output budget. The link reset reaches it through its assertion synchronizer, so the handshake that full_q
  // samples never changes between clock edges. The register survives a link reset, so a word taken in the two
  // cycles before the mask falls is simply sent.
  assign lnk_tx_valid = full_q & port_en & rst_assert_n;
  assign lnk_tx_data = word_q;
  assign accept = lnk_tx_valid & lnk_tx_ready;

  // Pop a copied head once it is taken
  // The FIFO cancels every pop while rst_assert_n is low, so a taken head is popped again until the FIFO shows
  // the pop, and a pop shown by the FIFO empties the register. Either way both sides agree before another word
  // is offered.
  assign popped = owed_q & !tx_rd_valid;
  assign tx_rd_pop = event_valid | (owed_q & tx_rd_valid & (accept | !full_q));

  // Consume events at the head
  // Events wait while rst_assert_n is low, because the FIFO cancels every pop
  // then and the event would be counted twice.
  assign event_valid = tx_rd_valid & tx_rd_data[TX_EVENT] & rst_assert_n;
  assign event_code = tx_rd_data[31:28];
  assign event_value = tx_rd_data[27:0];
  assign restart = event_valid & (event_code == EVENT_CORE_RESTART) & in_packet_q;

  // Choose the next word for an empty register
  // Between packets a status request goes first, except right after a status packet when a spectrum
  // header waits, so that steady polling cannot hold the spectra off.
  assign free = !full_q & !owed_q;
  assign spectrum_waiting = tx_rd_valid & !tx_rd_data[TX_EVENT];
  assign status_due = request_q & !in_packet_q & !(status_last_q & spectrum_waiting);
  assign load_trailer = free & trailer_q;
  assign load_status = free & !trailer_q & status_q;
  assign start_status = free & !trailer_q & !status_q & status_due;
  assign load_head = free & !trailer_q & !status_q & !status_due & tx_rd_valid & !tx_rd_data[TX_EVENT];
  assign load = load_trailer | load_status | start_status | load_head;
  assign status_select = index_q;

  always_comb begin
    if (load_trailer) begin
      next_word = {TRAILER[31:1], abort_q};
    end else if (start_status) begin
      next_word = STATUS_HEADER;
    end else if (load_status & (index_q == STATUS_LAST)) begin
      next_word = TRAILER;
    end else if (load_status) begin
      next_word = {1'b0, status_word};
    end else begin
      next_word = tx_rd_data[31:0];
    end
  end

  // Hold the offered word until it is taken
  // Only power-on reset clears the register, so a word offered across a link
  // reset is offered again, unchanged, when the reset ends.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      full_q <= 1'b0;
      owed_q <= 1'b0;
      word_q <= '0;
    end else begin
      full_q <= load | (full_q & !accept & !popped);
      owed_q <= load_head | (owed_q & tx_rd_valid);
      if (load) begin
        word_q <= next_word;
      end
    end
  end

  // Track packets as their words are loaded
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      in_packet_q <= 1'b0;
      trailer_q <= 1'b0;
      abort_q <= 1'b0;
      status_q <= 1'b0;
      request_q <= 1'b0;
      status_last_q <= 1'b0;
      index_q <= 5'd0;
    end else begin
      request_q <= status_request | (request_q & !start_status);

      // Note which kind of packet went last
      if (start_status) begin
        status_last_q <= 1'b1;
      end else if (load_head) begin
        status_last_q <= 1'b0;
      end

      // Close a spectrum packet at its last word or a core restart
      if (restart) begin
        in_packet_q <= 1'b0;
        trailer_q <= 1'b1;
        abort_q <= 1'b1;
      end else if (load_head & tx_rd_data[TX_LAST]) begin
        in_packet_q <= 1'b0;
        trailer_q <= 1'b1;
        abort_q <= 1'b0;
      end else if (load_head & tx_rd_data[TX_FIRST]) begin
        in_packet_q <= 1'b1;
      end else if (load_trailer) begin
        trailer_q <= 1'b0;
      end

      // Step through the status packet
      if (start_status) begin
        status_q <= 1'b1;
        index_q <= 5'd0;
      end else if (load_status & (index_q == STATUS_LAST)) begin
        status_q <= 1'b0;
      end else if (load_status) begin
        index_q <= index_q + 5'd1;
      end
    end
  end

endmodule
