// Host link transmit framer

module link_tx_framer
  import vostok_pkg::*;
(
  input  logic                clk,
  input  logic                por_n,
  input  logic                rst_n,
  input  logic                rst_assert_n,
  input  logic                clk_en,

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

  typedef enum logic [1:0] {
    MODE_STREAM = 2'b00,
    MODE_TRAILER = 2'b01,
    MODE_STATUS = 2'b11
  } mode_t;

  localparam logic [4:0] STATUS_TRAILER = 5'(STATUS_WORDS + 1);
  localparam logic [31:0] STATUS_HEADER = {1'b1, PACKET_STATUS, 20'd0, 8'(STATUS_WORDS)};
  localparam logic [31:0] TRAILER = {1'b1, PACKET_TRAILER, 28'd0};
  localparam logic [31:0] ABORT_TRAILER = {1'b1, PACKET_TRAILER, 27'd0, 1'b1};

  mode_t       mode_q;
  logic        in_packet_q;
  logic        request_q;
  logic [4:0]  index_q;
  logic [31:0] word_q;
  logic        taken_q;
  logic        offered_q;
  logic        offered_first_q;
  logic        offered_last_q;

  logic        streaming;
  logic        hold;
  logic        stream_offer;
  logic        framer_offer;
  logic        popped;
  logic        close;
  logic        restart;
  logic        finish;
  logic        enter_status;

  // Offer the FIFO head or a framer word
  // The FIFO head is held back at a packet boundary while a status packet is
  // due, unless it was already offered, so an offered word stays until taken.
  assign streaming = (mode_q == MODE_STREAM);
  assign hold = request_q & !in_packet_q & !offered_q;
  assign stream_offer = streaming & tx_rd_valid & !tx_rd_data[TX_EVENT] & !hold;
  assign framer_offer = !streaming & !taken_q;

  // Mask the valid on held edges and in reset
  assign lnk_tx_valid = (stream_offer | framer_offer) & clk_en & rst_n;
  assign lnk_tx_data = streaming ? tx_rd_data[31:0] : word_q;

  // Pop on an accepted handshake or an event
  // Events wait while rst_assert_n is low, because the FIFO cancels every pop
  // then and the event would be counted twice.
  assign event_valid = tx_rd_valid & tx_rd_data[TX_EVENT] & rst_assert_n;
  assign event_code = tx_rd_data[31:28];
  assign event_value = tx_rd_data[27:0];
  assign tx_rd_pop = event_valid | (streaming & lnk_tx_valid & lnk_tx_ready);

  // Learn from the FIFO whether the offered word left
  // The FIFO registers the pop once and shows no valid beat in the next cycle,
  // so the framer follows that one flip-flop rather than sampling the handshake
  // itself. The reset mask makes the handshake asynchronous, and two samples of
  // it could disagree.
  assign popped = offered_q & !tx_rd_valid;
  assign close = popped & offered_last_q;
  assign restart = event_valid & (event_code == EVENT_CORE_RESTART) & in_packet_q;

  // Decide the next framer packet
  assign finish = taken_q & ((mode_q == MODE_TRAILER) | (index_q == STATUS_TRAILER));
  assign enter_status = (streaming & hold) | (finish & request_q);
  assign status_select = index_q;

  // Step the framer
  // taken_q is the one flip-flop that samples the handshake of a framer word,
  // so the framer word waits one cycle after it is taken.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      mode_q <= MODE_STREAM;
      in_packet_q <= 1'b0;
      request_q <= 1'b0;
      index_q <= 5'd0;
      word_q <= '0;
      taken_q <= 1'b0;
      offered_q <= 1'b0;
      offered_first_q <= 1'b0;
      offered_last_q <= 1'b0;
    end else begin
      taken_q <= !streaming & lnk_tx_valid & lnk_tx_ready;
      offered_q <= stream_offer;
      if (stream_offer) begin
        offered_first_q <= tx_rd_data[TX_FIRST];
        offered_last_q <= tx_rd_data[TX_LAST];
      end
      request_q <= status_request | (request_q & !enter_status);

      // Track the open spectrum packet
      if (close | restart) begin
        in_packet_q <= 1'b0;
      end else if (popped & offered_first_q) begin
        in_packet_q <= 1'b1;
      end

      // Load the next framer word
      if (close | restart) begin
        mode_q <= MODE_TRAILER;
        word_q <= restart ? ABORT_TRAILER : TRAILER;
      end else if (enter_status) begin
        mode_q <= MODE_STATUS;
        index_q <= 5'd0;
        word_q <= STATUS_HEADER;
      end else if (finish) begin
        mode_q <= MODE_STREAM;
      end else if (taken_q & (mode_q == MODE_STATUS)) begin
        index_q <= index_q + 5'd1;
        word_q <= (index_q == 5'(STATUS_WORDS)) ? TRAILER : {1'b0, status_word};
      end
    end
  end

endmodule
