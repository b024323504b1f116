{
  "top": "audio_part",
  "files": [
    "rtl/common/anc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/part/anc_parser.sv",
    "rtl/part/audio_part.sv",
    "rtl/part/bank_writer.sv",
    "rtl/part/filter_sequencer.sv",
    "rtl/part/mac_array.sv",
    "rtl/part/mac_lane.sv",
    "rtl/part/part_config.sv",
    "rtl/part/pending_buffer.sv",
    "rtl/part/rate_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "audio_shuffle_tb",
    "files": [
      "rtl/common/sram_2p_512x32.sv",
      "rtl/top/anc_formatter.sv",
      "rtl/top/audio_shuffle.sv",
      "rtl/top/bank_arbiter.sv",
      "rtl/top/channel_status.sv",
      "rtl/top/config_decoder.sv",
      "rtl/top/house_sync.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/rx_skid.sv",
      "rtl/top/sample_bank.sv",
      "rtl/top/slot_crossbar.sv",
      "rtl/top/word_buffer.sv",
      "tb/audio_shuffle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=bad_packets",
      "+case=coef_reload",
      "+case=hd_1080p24_gap",
      "+case=house_phase",
      "+case=interp_edge",
      "+case=line_field",
      "+case=lock_burst",
      "+case=overflow",
      "+case=reset_mid",
      "+case=slip_twice",
      "+case=workload"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/audio_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/audio_part/config.mk",
    "sdc": [
      "constraints/audio_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
