{
  "top": "mec",
  "files": [
    "rtl/mec_pkg.sv",
    "rtl/mec.sv",
    "rtl/mec_accumulator.sv",
    "rtl/mec_accumulator_cache.sv",
    "rtl/mec_accumulator_combine.sv",
    "rtl/mec_accumulator_extreme.sv",
    "rtl/mec_accumulator_merge.sv",
    "rtl/mec_accumulator_push_queue.sv",
    "rtl/mec_accumulator_rename.sv",
    "rtl/mec_back_end.sv",
    "rtl/mec_bist_collar.sv",
    "rtl/mec_bypass_fifo.sv",
    "rtl/mec_cdc_handshake.sv",
    "rtl/mec_classifier.sv",
    "rtl/mec_clock_gate.sv",
    "rtl/mec_cluster_bank_port.sv",
    "rtl/mec_cluster_close.sv",
    "rtl/mec_config_sets.sv",
    "rtl/mec_control.sv",
    "rtl/mec_core_status.sv",
    "rtl/mec_free_list.sv",
    "rtl/mec_front.sv",
    "rtl/mec_ingest.sv",
    "rtl/mec_lab_stream.sv",
    "rtl/mec_label_close.sv",
    "rtl/mec_label_store.sv",
    "rtl/mec_labeler.sv",
    "rtl/mec_labeler_compare.sv",
    "rtl/mec_labeler_resolve.sv",
    "rtl/mec_link_array.sv",
    "rtl/mec_mbist.sv",
    "rtl/mec_rec_stream.sv",
    "rtl/mec_record_combine.sv",
    "rtl/mec_record_packer.sv",
    "rtl/mec_record_single.sv",
    "rtl/mec_redirect_list.sv",
    "rtl/mec_regfile_1r1w.sv",
    "rtl/mec_registers.sv",
    "rtl/mec_reset_sync.sv",
    "rtl/mec_root_map.sv",
    "rtl/mec_sram_1rw.sv",
    "rtl/mec_stream_fifo.sv",
    "rtl/mec_sync.sv",
    "rtl/mec_sync_clear.sv",
    "rtl/mec_tap.sv",
    "rtl/mec_tck_bridge.sv",
    "rtl/mec_union_queue.sv",
    "rtl/mec_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mec_tb",
    "files": [
      "sim/mec_fault_pkg.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_256x34.sv",
      "sim/fakeregfile_128x64.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "tb/mec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=resets",
      "+test=frames",
      "+test=backpressure +seed=1",
      "+test=unions",
      "+test=misses",
      "+test=chains",
      "+test=config",
      "+test=exhaustion",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mec_func.sdc"
    ]
  },
  "goal": {
    "figure": "column_cycles_net",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}