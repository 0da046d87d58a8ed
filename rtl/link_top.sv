// Link domain

module link_top
  import vostok_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      rst_assert_n,
  input  logic                      rst_domain_n,
  input  logic                      por_n,
  input  logic                      clk_en,
  input  logic                      port_en,

  // Host link receive port
  input  logic [31:0]               lnk_rx_data,
  input  logic                      lnk_rx_valid,
  output logic                      lnk_rx_ready,

  // Host link transmit port
  output logic [31:0]               lnk_tx_data,
  output logic                      lnk_tx_valid,
  input  logic                      lnk_tx_ready,

  // Run control, synchronized inputs
  output logic                      core_busy,
  output logic                      run_core,
  output logic                      run_acq,
  output logic                      run_gate,
  input  logic                      ack_core,
  input  logic                      ack_acq,
  input  logic                      ack_gate,
  input  logic                      core_active,
  input  logic                      core_released,
  input  logic                      acq_released,
  input  logic                      gate_released,
  input  logic                      acq_stop_ack,

  // Held configuration bus
  output logic [BINS-1:0]           cfg_pattern,
  output logic [CHANNELS-1:0][15:0] cfg_weight,
  output logic [CHANNELS-1:0][4:0]  cfg_shift,
  output logic [30:0]               cfg_ceiling,
  output logic [3:0]                cfg_iterations,
  output logic [15:0]               cfg_bin_width,
  output logic [3:0]                cfg_epb,
  input  logic [RUN_END_COUNT_WIDTH-1:0] run_end_base,

  // Transmit FIFO read side
  input  logic                      tx_rd_valid,
  input  logic [TX_WIDTH-1:0]       tx_rd_data,
  output logic                      tx_rd_pop
);

  logic        commit_valid;
  logic [3:0]  commit_opcode;
  logic [26:0] commit_operand;
  logic [62:0] commit_payload;
  logic [1:0]  error_count;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [27:0] event_value;
  logic        status_request;
  logic [4:0]  status_select;
  logic [30:0] status_word;
  logic        parser_meta_n;
  logic        parser_sync_n;
  logic        parser_assert_n;

  // Synchronize the reset's assertion on the gated clock for the parser
  // The parser's cancel counts passed edges, so a packet finished at the last edge before a link stop
  // still takes effect when the link reset comes while the clock is held.
  always_ff @(posedge clk) begin
    parser_meta_n <= rst_domain_n;
    parser_sync_n <= parser_meta_n;
  end

  assign parser_assert_n = parser_sync_n | test_mode;

  link_rx_parser u_rx_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_assert_n  (parser_assert_n),
    .clk_en        (clk_en),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_ready  (lnk_rx_ready),
    .commit_valid  (commit_valid),
    .commit_opcode (commit_opcode),
    .commit_operand(commit_operand),
    .commit_payload(commit_payload),
    .error_count   (error_count)
  );

  link_config u_config (
    .clk           (clk),
    .por_n         (por_n),
    .test_mode     (test_mode),
    .commit_valid  (commit_valid),
    .commit_opcode (commit_opcode),
    .commit_operand(commit_operand),
    .commit_payload(commit_payload),
    .error_count   (error_count),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_value   (event_value),
    .status_request(status_request),
    .status_select (status_select),
    .status_word   (status_word),
    .run_core      (run_core),
    .run_acq       (run_acq),
    .run_gate      (run_gate),
    .core_busy     (core_busy),
    .ack_core      (ack_core),
    .ack_acq       (ack_acq),
    .ack_gate      (ack_gate),
    .core_active   (core_active),
    .core_released (core_released),
    .acq_released  (acq_released),
    .gate_released (gate_released),
    .acq_stop_ack  (acq_stop_ack),
    .cfg_pattern   (cfg_pattern),
    .cfg_weight    (cfg_weight),
    .cfg_shift     (cfg_shift),
    .cfg_ceiling   (cfg_ceiling),
    .cfg_iterations(cfg_iterations),
    .cfg_bin_width (cfg_bin_width),
    .cfg_epb       (cfg_epb),
    .run_end_base (run_end_base)
  );

  link_tx_framer u_tx_framer (
    .clk           (clk),
    .por_n         (por_n),
    .rst_assert_n  (rst_assert_n),
    .port_en       (port_en),
    .tx_rd_valid   (tx_rd_valid),
    .tx_rd_data    (tx_rd_data),
    .tx_rd_pop     (tx_rd_pop),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_value   (event_value),
    .status_request(status_request),
    .status_select (status_select),
    .status_word   (status_word)
  );

endmodule
