{
  "top": "vostok_dcv",
  "files": [
    "rtl/vostok_pkg.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_stop_ctrl.sv",
    "rtl/core_ctrl.sv",
    "rtl/correlator_array.sv",
    "rtl/correlator_lane.sv",
    "rtl/deconv_control.sv",
    "rtl/deconvolver.sv",
    "rtl/frame_store.sv",
    "rtl/gate_sequencer.sv",
    "rtl/ingest_packer.sv",
    "rtl/link_config.sv",
    "rtl/link_rx_parser.sv",
    "rtl/link_top.sv",
    "rtl/link_tx_framer.sv",
    "rtl/pattern_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_unit.sv",
    "rtl/spectrum_queue.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_hold.sv",
    "rtl/update_unit.sv",
    "rtl/vostok_dcv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_acq",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_gate",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_link",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_gate_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vostok_dcv_tb",
    "files": [
      "tb/dcv_reference.sv",
      "tb/vostok_dcv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/deconv_small.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stops",
      "+test=resets",
      "+test=min_resets",
      "+test=config",
      "+test=overflow",
      "+test=tx_stalls",
      "+test=busy",
      "+test=acq_stop",
      "+test=golden",
      "+test=link_stop",
      "+test=between_runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vostok_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
