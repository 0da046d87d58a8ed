// Vostok-DCV deconvolver block

module vostok_dcv
  import vostok_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_acq,
  input  logic        clk_gate,
  input  logic        clk_link,

  input  logic        rst_por_n,
  input  logic        rst_core_n,
  input  logic        rst_acq_n,
  input  logic        rst_gate_n,
  input  logic        rst_link_n,

  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_last,

  input  logic [31:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,

  output logic [31:0] lnk_tx_data,
  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready,

  output logic        gate_open,
  output logic        gate_extract,

  input  logic        stop_req_core,
  input  logic        stop_req_acq,
  input  logic        stop_req_gate,
  input  logic        stop_req_link,
  output logic        stop_ack_core,
  output logic        stop_ack_acq,
  output logic        stop_ack_gate,
  output logic        stop_ack_link,
  output logic        core_busy,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic       gclk_core;
  logic       gclk_acq;
  logic       gclk_gate;
  logic       gclk_link;
  logic [CORE_RESETS-1:0] rst_core_n_rep;
  logic       rst_acq_sync_n;
  logic       rst_gate_sync_n;
  logic       rst_link_sync_n;
  logic       core_assert_n;
  logic       acq_assert_n;
  logic       link_assert_n;
  logic       gate_assert_n;
  logic       por_core_n;
  logic       por_acq_n;
  logic       por_link_n;
  logic       clk_en_core;
  logic       clk_en_acq;
  logic       clk_en_gate;
  logic       clk_en_link;
  logic       port_en_link;
  logic       acq_was_stopped;

  // Run control
  logic run_core;
  logic run_acq;
  logic run_gate;
  logic run_core_sync;
  logic run_acq_sync;
  logic run_gate_sync;
  logic core_in_run;
  logic acq_acknowledge;
  logic ext_staged;
  logic gate_in_run;
  logic core_active;
  logic ack_core_sync;
  logic ack_acq_sync;
  logic ack_gate_sync;
  logic core_active_sync;
  logic core_released_sync;
  logic acq_released_sync;
  logic gate_released_sync;
  logic acq_stop_ack_sync;

  // Held configuration
  logic [BINS-1:0]                held_pattern;
  logic [CHANNELS-1:0][15:0]      held_weight;
  logic [CHANNELS-1:0][4:0]       held_shift;
  logic [30:0]                    held_ceiling;
  logic [3:0]                     held_iterations;
  logic [15:0]                    held_bin_width;
  logic [3:0]                     held_extractions;
  logic [RUN_END_COUNT_WIDTH-1:0] run_end_base;
  logic                           tx_written;
  logic [TX_WIDTH-1:0]            tx_written_data;

  // Core configuration
  logic [BINS-1:0]                cfg_pattern;
  logic [3:0]                     cfg_extractions;
  logic [CHANNELS-1:0][15:0]      cfg_weight;
  logic [CHANNELS-1:0][4:0]       cfg_shift;
  logic [30:0]                    cfg_ceiling;
  logic [3:0]                     cfg_iterations;

  // Extraction crossing
  logic                 ext_push;
  logic [EXT_WIDTH-1:0] ext_push_data;
  logic                 ext_full;
  logic                 ext_valid;
  logic [EXT_WIDTH-1:0] ext_data;
  logic                 ext_pop;

  // Transmit crossing
  logic                tx_push;
  logic [TX_WIDTH-1:0] tx_data;
  logic                tx_full;
  logic                tx_rd_valid;
  logic [TX_WIDTH-1:0] tx_rd_data;
  logic                tx_rd_pop;

  // Frame store and deconvolver
  logic                  flush;
  logic                  event_room;
  logic                  fifo_empty;
  logic                  store_busy;
  logic                  drop_valid;
  logic [DROP_WIDTH-1:0] drop_count;
  logic                  drop_limit;
  logic                  discard_overrun;
  logic                  discard_open;
  logic                  discard_skipped;
  logic                  handoff_incomplete;
  logic                  frame_start;
  logic [15:0]           frame_number;
  logic                  frame_incomplete;
  logic                  deconv_busy;
  logic                  y_req;
  logic [1:0]            y_pair;
  logic [7:0]            y_bin;
  logic                  y_gnt;
  logic                  y_valid;
  logic [63:0]           y_data;
  logic                  spec_valid;
  logic [31:0]           spec_word;
  logic                  spec_first;
  logic                  spec_last;
  logic                  spec_ready;

  // Frame store memories
  logic [3:0]       fs_men;
  logic [3:0]       fs_wen;
  logic [3:0]       fs_ren;
  logic [3:0][8:0]  fs_addr;
  logic [3:0][63:0] fs_wdata;
  logic [3:0][63:0] fs_rdata;

  // Estimate and residual memories
  logic        est0_a_men;
  logic        est0_a_wen;
  logic        est0_a_ren;
  logic [7:0]  est0_a_addr;
  logic [31:0] est0_a_wdata;
  logic [31:0] est0_a_rdata;
  logic        est0_b_men;
  logic        est0_b_wen;
  logic        est0_b_ren;
  logic [7:0]  est0_b_addr;
  logic [31:0] est0_b_wdata;
  logic [31:0] est0_b_rdata;
  logic        est1_a_men;
  logic        est1_a_wen;
  logic        est1_a_ren;
  logic [7:0]  est1_a_addr;
  logic [31:0] est1_a_wdata;
  logic [31:0] est1_a_rdata;
  logic        est1_b_men;
  logic        est1_b_wen;
  logic        est1_b_ren;
  logic [7:0]  est1_b_addr;
  logic [31:0] est1_b_wdata;
  logic [31:0] est1_b_rdata;
  logic        res0_a_men;
  logic        res0_a_wen;
  logic        res0_a_ren;
  logic [7:0]  res0_a_addr;
  logic [31:0] res0_a_wdata;
  logic [31:0] res0_a_rdata;
  logic        res0_b_men;
  logic        res0_b_wen;
  logic        res0_b_ren;
  logic [7:0]  res0_b_addr;
  logic [31:0] res0_b_wdata;
  logic [31:0] res0_b_rdata;
  logic        res1_a_men;
  logic        res1_a_wen;
  logic        res1_a_ren;
  logic [7:0]  res1_a_addr;
  logic [31:0] res1_a_wdata;
  logic [31:0] res1_a_rdata;
  logic        res1_b_men;
  logic        res1_b_wen;
  logic        res1_b_ren;
  logic [7:0]  res1_b_addr;
  logic [31:0] res1_b_wdata;
  logic [31:0] res1_b_rdata;

  // Tie off scan until insertion
  assign scan_out = '0;

  // Synchronize the core resets
  // One release replica for each placement region of at most about 1,000 flip-flops: core control
  // with the frame store, deconvolver control, and each group of eight correlator lanes.
  reset_sync #(
    .REPLICAS(CORE_RESETS)
  ) u_rst_core (
    .clk         (clk_core),
    .rst_domain_n(rst_core_n & rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n_rep),
    .rst_assert_n(core_assert_n)
  );

  reset_sync u_por_core (
    .clk         (clk_core),
    .rst_domain_n(rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (por_core_n),
    .rst_assert_n()
  );

  // Gate the core clock
  clock_stop_ctrl u_stop_core (
    .clk          (clk_core),
    .rst_assert_n (core_assert_n),
    .stop_req     (stop_req_core),
    .clk_en       (clk_en_core),
    .port_en      (),
    .stop_ack     (stop_ack_core),
    .was_stopped  ()
  );

  clock_gate u_cg_core (
    .clk        (clk_core),
    .enable     (clk_en_core),
    .test_enable(test_mode),
    .gclk       (gclk_core)
  );

  // Synchronize the acquisition resets
  reset_sync u_rst_acq (
    .clk         (clk_acq),
    .rst_domain_n(rst_acq_n & rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_acq_sync_n),
    .rst_assert_n(acq_assert_n)
  );

  reset_sync u_por_acq (
    .clk         (clk_acq),
    .rst_domain_n(rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (por_acq_n),
    .rst_assert_n()
  );

  // Gate the acquisition clock
  clock_stop_ctrl u_stop_acq (
    .clk          (clk_acq),
    .rst_assert_n (acq_assert_n),
    .stop_req     (stop_req_acq),
    .clk_en       (clk_en_acq),
    .port_en      (),
    .stop_ack     (stop_ack_acq),
    .was_stopped  (acq_was_stopped)
  );

  clock_gate u_cg_acq (
    .clk        (clk_acq),
    .enable     (clk_en_acq),
    .test_enable(test_mode),
    .gclk       (gclk_acq)
  );

  // Synchronize the gate reset
  // The gate domain owns no crossing storage, so it has no power-on reset of its own.
  reset_sync u_rst_gate (
    .clk         (clk_gate),
    .rst_domain_n(rst_gate_n & rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_gate_sync_n),
    .rst_assert_n(gate_assert_n)
  );

  // Gate the gate clock
  clock_stop_ctrl u_stop_gate (
    .clk          (clk_gate),
    .rst_assert_n (gate_assert_n),
    .stop_req     (stop_req_gate),
    .clk_en       (clk_en_gate),
    .port_en      (),
    .stop_ack     (stop_ack_gate),
    .was_stopped  ()
  );

  clock_gate u_cg_gate (
    .clk        (clk_gate),
    .enable     (clk_en_gate),
    .test_enable(test_mode),
    .gclk       (gclk_gate)
  );

  // Synchronize the link resets
  reset_sync u_rst_link (
    .clk         (clk_link),
    .rst_domain_n(rst_link_n & rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_link_sync_n),
    .rst_assert_n(link_assert_n)
  );

  reset_sync u_por_link (
    .clk         (clk_link),
    .rst_domain_n(rst_por_n),
    .test_mode   (test_mode),
    .rst_n       (por_link_n),
    .rst_assert_n()
  );

  // Gate the link clock
  // The gate closes at the first edge after the link domain leaves reset, so a link stop request that is
  // high then keeps both port masks low throughout.
  clock_stop_ctrl #(
    .HOLD_EDGES(1)
  ) u_stop_link (
    .clk          (clk_link),
    .rst_assert_n (link_assert_n),
    .stop_req     (stop_req_link),
    .clk_en       (clk_en_link),
    .port_en      (port_en_link),
    .stop_ack     (stop_ack_link),
    .was_stopped  ()
  );

  clock_gate u_cg_link (
    .clk        (clk_link),
    .enable     (clk_en_link),
    .test_enable(test_mode),
    .gclk       (gclk_link)
  );

  // Synchronize the run levels
  // They reset high like the previous-level registers behind them, so a domain reset never looks like a start.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_run_core_sync (
    .clk  (gclk_core),
    .rst_n(rst_core_n_rep[0]),
    .d    (run_core),
    .q    (run_core_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_run_acq_sync (
    .clk  (gclk_acq),
    .rst_n(rst_acq_sync_n),
    .d    (run_acq),
    .q    (run_acq_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_run_gate_sync (
    .clk  (gclk_gate),
    .rst_n(rst_gate_sync_n),
    .d    (run_gate),
    .q    (run_gate_sync)
  );

  // Synchronize acknowledges and reset status
  // These take the power-on reset only, like the run control they feed, so a link reset cannot fake a drained run.
  sync_bit u_ack_core_sync (
    .clk  (gclk_link),
    .rst_n(por_link_n),
    .d    (core_in_run),
    .q    (ack_core_sync)
  );

  sync_bit u_ack_acq_sync (
    .clk  (gclk_link),
    .rst_n(por_link_n),
    .d    (acq_acknowledge),
    .q    (ack_acq_sync)
  );

  sync_bit u_ack_gate_sync (
    .clk  (gclk_link),
    .rst_n(por_link_n),
    .d    (gate_in_run),
    .q    (ack_gate_sync)
  );

  sync_bit u_core_active_sync (
    .clk  (gclk_link),
    .rst_n(por_link_n),
    .d    (core_active),
    .q    (core_active_sync)
  );

  // Synchronize reset status and the acquisition stop
  // These run on the free-running link clock and hold a reset or a stop acknowledge until the gated clock
  // passes an edge, so the run control sees one that starts and ends while clk_link is held.
  sync_hold #(
    .RESET_VALUE(1'b0),
    .ASSERTED   (1'b0)
  ) u_core_released_sync (
    .clk  (clk_link),
    .rst_n(por_link_n),
    .pass (clk_en_link),
    .d    (rst_core_n_rep[0]),
    .q    (core_released_sync)
  );

  sync_hold #(
    .RESET_VALUE(1'b0),
    .ASSERTED   (1'b0)
  ) u_acq_released_sync (
    .clk  (clk_link),
    .rst_n(por_link_n),
    .pass (clk_en_link),
    .d    (rst_acq_sync_n),
    .q    (acq_released_sync)
  );

  sync_hold #(
    .RESET_VALUE(1'b0),
    .ASSERTED   (1'b0)
  ) u_gate_released_sync (
    .clk  (clk_link),
    .rst_n(por_link_n),
    .pass (clk_en_link),
    .d    (rst_gate_sync_n),
    .q    (gate_released_sync)
  );

  sync_hold #(
    .RESET_VALUE(1'b0),
    .ASSERTED   (1'b1)
  ) u_acq_stop_ack_sync (
    .clk  (clk_link),
    .rst_n(por_link_n),
    .pass (clk_en_link),
    .d    (stop_ack_acq),
    .q    (acq_stop_ack_sync)
  );

  // Parse, configure and frame on the link
  link_top u_link (
    .clk           (gclk_link),
    .rst_n         (rst_link_sync_n),
    .test_mode     (test_mode),
    .rst_assert_n  (link_assert_n),
    .rst_domain_n  (rst_link_n & rst_por_n),
    .por_n         (por_link_n),
    .clk_en        (clk_en_link),
    .port_en       (port_en_link),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_ready  (lnk_rx_ready),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_ready  (lnk_tx_ready),
    .core_busy     (core_busy),
    .run_core      (run_core),
    .run_acq       (run_acq),
    .run_gate      (run_gate),
    .ack_core      (ack_core_sync),
    .ack_acq       (ack_acq_sync),
    .ack_gate      (ack_gate_sync),
    .core_active   (core_active_sync),
    .core_released (core_released_sync),
    .acq_released  (acq_released_sync),
    .gate_released (gate_released_sync),
    .acq_stop_ack  (acq_stop_ack_sync),
    .cfg_pattern   (held_pattern),
    .cfg_weight    (held_weight),
    .cfg_shift     (held_shift),
    .cfg_ceiling   (held_ceiling),
    .cfg_iterations(held_iterations),
    .cfg_bin_width (held_bin_width),
    .cfg_epb       (held_extractions),
    .run_end_base (run_end_base),
    .tx_rd_valid   (tx_rd_valid),
    .tx_rd_data    (tx_rd_data),
    .tx_rd_pop     (tx_rd_pop)
  );

  // Time the gate and extractions
  gate_sequencer u_gate_sequencer (
    .clk             (gclk_gate),
    .rst_n           (rst_gate_sync_n),
    .run_level       (run_gate_sync),
    .in_run          (gate_in_run),
    .cfg_gate_pattern(held_pattern),
    .cfg_bin_width   (held_bin_width),
    .cfg_extractions (held_extractions),
    .gate_open       (gate_open),
    .gate_extract    (gate_extract)
  );

  // Pack ingest words
  ingest_packer u_ingest_packer (
    .clk        (gclk_acq),
    .rst_n      (rst_acq_sync_n),
    .run_level  (run_acq_sync),
    .was_stopped(acq_was_stopped),
    .acknowledge(acq_acknowledge),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_last   (ing_last),
    .push       (ext_push),
    .push_data  (ext_push_data),
    .full       (ext_full),
    .staged     (ext_staged)
  );

  // Carry extractions from acquisition to core
  cdc_fifo #(
    .WIDTH(EXT_WIDTH),
    .DEPTH(4)
  ) u_ext_fifo (
    .test_mode      (test_mode),
    .wr_clk         (gclk_acq),
    .wr_por_n       (por_acq_n),
    .wr_cancel_n    (acq_assert_n),
    .wr_push        (ext_push),
    .wr_data        (ext_push_data),
    .wr_full        (ext_full),
    .wr_staged      (ext_staged),
    .wr_written     (),
    .wr_written_data(),
    .rd_clk         (gclk_core),
    .rd_por_n       (por_core_n),
    .rd_cancel_n    (core_assert_n),
    .rd_valid       (ext_valid),
    .rd_data        (ext_data),
    .rd_pop         (ext_pop)
  );

  // Carry spectrum words and events from core to link
  cdc_fifo #(
    .WIDTH(TX_WIDTH),
    .DEPTH(16)
  ) u_tx_fifo (
    .test_mode      (test_mode),
    .wr_clk         (gclk_core),
    .wr_por_n       (por_core_n),
    .wr_cancel_n    (core_assert_n),
    .wr_push        (tx_push),
    .wr_data        (tx_data),
    .wr_full        (tx_full),
    .wr_staged      (),
    .wr_written     (tx_written),
    .wr_written_data(tx_written_data),
    .rd_clk         (gclk_link),
    .rd_por_n       (por_link_n),
    .rd_cancel_n    (link_assert_n),
    .rd_valid       (tx_rd_valid),
    .rd_data        (tx_rd_data),
    .rd_pop         (tx_rd_pop)
  );

  // Control the core run and transmit
  core_ctrl u_core_ctrl (
    .clk               (gclk_core),
    .rst_n             (rst_core_n_rep[0]),
    .por_n             (por_core_n),
    .test_mode         (test_mode),
    .run_level         (run_core_sync),
    .in_run            (core_in_run),
    .core_active       (core_active),
    .held_pattern      (held_pattern),
    .held_extractions  (held_extractions),
    .held_weight       (held_weight),
    .held_shift        (held_shift),
    .held_ceiling      (held_ceiling),
    .held_iterations   (held_iterations),
    .cfg_pattern       (cfg_pattern),
    .cfg_extractions   (cfg_extractions),
    .cfg_weight        (cfg_weight),
    .cfg_shift         (cfg_shift),
    .cfg_ceiling       (cfg_ceiling),
    .cfg_iterations    (cfg_iterations),
    .flush             (flush),
    .event_room        (event_room),
    .fifo_empty        (fifo_empty),
    .store_busy        (store_busy),
    .drop_valid        (drop_valid),
    .drop_count        (drop_count),
    .drop_limit        (drop_limit),
    .discard_overrun   (discard_overrun),
    .discard_open      (discard_open),
    .discard_skipped   (discard_skipped),
    .handoff_incomplete(handoff_incomplete),
    .frame_start       (frame_start),
    .deconv_busy       (deconv_busy),
    .spec_valid        (spec_valid),
    .spec_word         (spec_word),
    .spec_first        (spec_first),
    .spec_last         (spec_last),
    .spec_ready        (spec_ready),
    .tx_push           (tx_push),
    .tx_data           (tx_data),
    .tx_full           (tx_full),
    .tx_written        (tx_written),
    .tx_written_data   (tx_written_data),
    .run_end_base      (run_end_base)
  );

  // Sum extractions into frames
  frame_store u_frame_store (
    .clk               (gclk_core),
    .rst_n             (rst_core_n_rep[0]),
    .test_mode         (test_mode),
    .in_run            (core_in_run),
    .flush             (flush),
    .cfg_extractions   (cfg_extractions),
    .event_room        (event_room),
    .fifo_empty        (fifo_empty),
    .store_busy        (store_busy),
    .ext_valid         (ext_valid),
    .ext_data          (ext_data),
    .ext_pop           (ext_pop),
    .drop_valid        (drop_valid),
    .drop_count        (drop_count),
    .drop_limit        (drop_limit),
    .discard_overrun   (discard_overrun),
    .discard_open      (discard_open),
    .discard_skipped   (discard_skipped),
    .handoff_incomplete(handoff_incomplete),
    .deconv_busy       (deconv_busy),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_incomplete  (frame_incomplete),
    .y_req             (y_req),
    .y_pair            (y_pair),
    .y_bin             (y_bin),
    .y_gnt             (y_gnt),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .ram_men           (fs_men),
    .ram_wen           (fs_wen),
    .ram_ren           (fs_ren),
    .ram_addr          (fs_addr),
    .ram_wdata         (fs_wdata),
    .ram_rdata         (fs_rdata)
  );

  // Deconvolve closed frames
  deconvolver u_deconvolver (
    .clk             (gclk_core),
    .rst_n           (rst_core_n_rep[CORE_RESETS-1:1]),
    .test_mode       (test_mode),
    .cfg_pattern     (cfg_pattern),
    .cfg_weight      (cfg_weight),
    .cfg_shift       (cfg_shift),
    .cfg_ceiling     (cfg_ceiling),
    .cfg_iterations  (cfg_iterations),
    .frame_start     (frame_start),
    .frame_number    (frame_number),
    .frame_incomplete(frame_incomplete),
    .deconv_busy     (deconv_busy),
    .y_req           (y_req),
    .y_pair          (y_pair),
    .y_bin           (y_bin),
    .y_gnt           (y_gnt),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .spec_valid      (spec_valid),
    .spec_word       (spec_word),
    .spec_first      (spec_first),
    .spec_last       (spec_last),
    .spec_ready      (spec_ready),
    .est0_a_men      (est0_a_men),
    .est0_a_wen      (est0_a_wen),
    .est0_a_ren      (est0_a_ren),
    .est0_a_addr     (est0_a_addr),
    .est0_a_wdata    (est0_a_wdata),
    .est0_a_rdata    (est0_a_rdata),
    .est0_b_men      (est0_b_men),
    .est0_b_wen      (est0_b_wen),
    .est0_b_ren      (est0_b_ren),
    .est0_b_addr     (est0_b_addr),
    .est0_b_wdata    (est0_b_wdata),
    .est0_b_rdata    (est0_b_rdata),
    .est1_a_men      (est1_a_men),
    .est1_a_wen      (est1_a_wen),
    .est1_a_ren      (est1_a_ren),
    .est1_a_addr     (est1_a_addr),
    .est1_a_wdata    (est1_a_wdata),
    .est1_a_rdata    (est1_a_rdata),
    .est1_b_men      (est1_b_men),
    .est1_b_wen      (est1_b_wen),
    .est1_b_ren      (est1_b_ren),
    .est1_b_addr     (est1_b_addr),
    .est1_b_wdata    (est1_b_wdata),
    .est1_b_rdata    (est1_b_rdata),
    .res0_a_men      (res0_a_men),
    .res0_a_wen      (res0_a_wen),
    .res0_a_ren      (res0_a_ren),
    .res0_a_addr     (res0_a_addr),
    .res0_a_wdata    (res0_a_wdata),
    .res0_a_rdata    (res0_a_rdata),
    .res0_b_men      (res0_b_men),
    .res0_b_wen      (res0_b_wen),
    .res0_b_ren      (res0_b_ren),
    .res0_b_addr     (res0_b_addr),
    .res0_b_wdata    (res0_b_wdata),
    .res0_b_rdata    (res0_b_rdata),
    .res1_a_men      (res1_a_men),
    .res1_a_wen      (res1_a_wen),
    .res1_a_ren      (res1_a_ren),
    .res1_a_addr     (res1_a_addr),
    .res1_a_wdata    (res1_a_wdata),
    .res1_a_rdata    (res1_a_rdata),
    .res1_b_men      (res1_b_men),
    .res1_b_wen      (res1_b_wen),
    .res1_b_ren      (res1_b_ren),
    .res1_b_addr     (res1_b_addr),
    .res1_b_wdata    (res1_b_wdata),
    .res1_b_rdata    (res1_b_rdata)
  );

  // Frame store, one channel pair each
  sram_sp_512x64 u_fs_ram_0 (
    .clk  (gclk_core),
    .men  (fs_men[0]),
    .wen  (fs_wen[0]),
    .ren  (fs_ren[0]),
    .addr (fs_addr[0]),
    .wdata(fs_wdata[0]),
    .rdata(fs_rdata[0])
  );

  sram_sp_512x64 u_fs_ram_1 (
    .clk  (gclk_core),
    .men  (fs_men[1]),
    .wen  (fs_wen[1]),
    .ren  (fs_ren[1]),
    .addr (fs_addr[1]),
    .wdata(fs_wdata[1]),
    .rdata(fs_rdata[1])
  );

  sram_sp_512x64 u_fs_ram_2 (
    .clk  (gclk_core),
    .men  (fs_men[2]),
    .wen  (fs_wen[2]),
    .ren  (fs_ren[2]),
    .addr (fs_addr[2]),
    .wdata(fs_wdata[2]),
    .rdata(fs_rdata[2])
  );

  sram_sp_512x64 u_fs_ram_3 (
    .clk  (gclk_core),
    .men  (fs_men[3]),
    .wen  (fs_wen[3]),
    .ren  (fs_ren[3]),
    .addr (fs_addr[3]),
    .wdata(fs_wdata[3]),
    .rdata(fs_rdata[3])
  );

  // Estimate, channel A and B
  sram_2p_256x32 u_est_ram_0 (
    .clk    (gclk_core),
    .a_men  (est0_a_men),
    .a_wen  (est0_a_wen),
    .a_ren  (est0_a_ren),
    .a_addr (est0_a_addr),
    .a_wdata(est0_a_wdata),
    .a_rdata(est0_a_rdata),
    .b_men  (est0_b_men),
    .b_wen  (est0_b_wen),
    .b_ren  (est0_b_ren),
    .b_addr (est0_b_addr),
    .b_wdata(est0_b_wdata),
    .b_rdata(est0_b_rdata)
  );

  sram_2p_256x32 u_est_ram_1 (
    .clk    (gclk_core),
    .a_men  (est1_a_men),
    .a_wen  (est1_a_wen),
    .a_ren  (est1_a_ren),
    .a_addr (est1_a_addr),
    .a_wdata(est1_a_wdata),
    .a_rdata(est1_a_rdata),
    .b_men  (est1_b_men),
    .b_wen  (est1_b_wen),
    .b_ren  (est1_b_ren),
    .b_addr (est1_b_addr),
    .b_wdata(est1_b_wdata),
    .b_rdata(est1_b_rdata)
  );

  // Residual, channel A and B
  sram_2p_256x32 u_res_ram_0 (
    .clk    (gclk_core),
    .a_men  (res0_a_men),
    .a_wen  (res0_a_wen),
    .a_ren  (res0_a_ren),
    .a_addr (res0_a_addr),
    .a_wdata(res0_a_wdata),
    .a_rdata(res0_a_rdata),
    .b_men  (res0_b_men),
    .b_wen  (res0_b_wen),
    .b_ren  (res0_b_ren),
    .b_addr (res0_b_addr),
    .b_wdata(res0_b_wdata),
    .b_rdata(res0_b_rdata)
  );

  sram_2p_256x32 u_res_ram_1 (
    .clk    (gclk_core),
    .a_men  (res1_a_men),
    .a_wen  (res1_a_wen),
    .a_ren  (res1_a_ren),
    .a_addr (res1_a_addr),
    .a_wdata(res1_a_wdata),
    .a_rdata(res1_a_rdata),
    .b_men  (res1_b_men),
    .b_wen  (res1_b_wen),
    .b_ren  (res1_b_ren),
    .b_addr (res1_b_addr),
    .b_wdata(res1_b_wdata),
    .b_rdata(res1_b_rdata)
  );

endmodule
