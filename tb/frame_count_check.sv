// Frame count check

// Every status packet must count no more frames in frames_completed than have had their fourth
// pair's spectrum sent whole since power-on. The check takes the transmit words as the testbench's
// host takes them, also when that host samples the port ahead of the edge.
module frame_count_check (
  input logic        clk_link,
  input logic        rst_por_n,
  input bit          checks_on,
  input bit          host_early,
  input logic        tx_valid_early,
  input logic [31:0] tx_data_early,
  input logic        lnk_tx_valid,
  input logic        lnk_tx_ready,
  input logic [31:0] lnk_tx_data
);

  localparam int SPECTRUM_WORDS = 504;
  localparam int LAST_PAIR = 3;

  typedef enum int {NONE, SPECTRUM, STATUS} packet_t;

  packet_t packet = NONE;
  int      words = 0;
  int      pair = 0;
  int      frames_sent = 0;

  function automatic void take(logic [31:0] word);
    // Open or close a packet
    if (word[31]) begin
      case (word[30:28])
        3'd1: begin
          packet = SPECTRUM;
          pair = int'(word[26:25]);
          words = 0;
        end
        3'd2: begin
          packet = STATUS;
          words = 0;
        end
        3'd3: begin
          if (packet == SPECTRUM && !word[0] && pair == LAST_PAIR && words == SPECTRUM_WORDS)
            frames_sent++;
          packet = NONE;
        end
        default: packet = NONE;
      endcase
      return;
    end

    // Compare frames_completed, status word 1
    if (packet == STATUS && words == 1) begin
      if (int'(word[30:0]) > frames_sent)
        $error("frame count: status frames_completed %0d, but %0d frames were sent whole since power-on",
               word[30:0], frames_sent);
    end
    words++;
  endfunction

  always @(negedge rst_por_n) begin
    packet = NONE;
    words = 0;
    frames_sent = 0;
  end

  always @(posedge clk_link) begin
    if (host_early) begin
      if (checks_on && tx_valid_early && lnk_tx_ready)
        take(tx_data_early);
    end else if (checks_on && lnk_tx_valid && lnk_tx_ready) begin
      take(lnk_tx_data);
    end
  end

endmodule

// Attach the check to the testbench
bind vostok_dcv_tb frame_count_check u_frame_count_check (
  .clk_link(clk_link),
  .rst_por_n(rst_por_n),
  .checks_on(checks_on),
  .host_early(host_early),
  .tx_valid_early(tx_valid_early),
  .tx_data_early(tx_data_early),
  .lnk_tx_valid(lnk_tx_valid),
  .lnk_tx_ready(lnk_tx_ready),
  .lnk_tx_data(lnk_tx_data)
);
