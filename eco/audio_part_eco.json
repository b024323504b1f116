{
  "top": "audio_part",
  "files": [
    "build/eco/src/rtl/common/anc_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_1p_512x64.sv",
    "build/eco/src/rtl/part/anc_parser.sv",
    "build/eco/src/rtl/part/audio_part.sv",
    "build/eco/src/rtl/part/bank_writer.sv",
    "build/eco/src/rtl/part/filter_sequencer.sv",
    "build/eco/src/rtl/part/mac_array.sv",
    "build/eco/src/rtl/part/mac_lane.sv",
    "build/eco/src/rtl/part/part_config.sv",
    "build/eco/src/rtl/part/pending_buffer.sv",
    "build/eco/src/rtl/part/rate_tracker.sv"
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
      "build/eco/src/rtl/common/sram_2p_512x32.sv",
      "build/eco/src/rtl/top/anc_formatter.sv",
      "build/eco/src/rtl/top/audio_shuffle.sv",
      "build/eco/src/rtl/top/bank_arbiter.sv",
      "build/eco/src/rtl/top/channel_status.sv",
      "build/eco/src/rtl/top/config_decoder.sv",
      "build/eco/src/rtl/top/house_sync.sv",
      "build/eco/src/rtl/top/reset_sync.sv",
      "build/eco/src/rtl/top/rx_skid.sv",
      "build/eco/src/rtl/top/sample_bank.sv",
      "build/eco/src/rtl/top/slot_crossbar.sv",
      "build/eco/src/rtl/top/word_buffer.sv",
      "build/eco/src/tb/audio_shuffle_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=bad_packets +cases=build/eco/src/tests/cases",
      "+case=coef_reload +cases=build/eco/src/tests/cases",
      "+case=failed_hold +cases=build/eco/src/tests/cases",
      "+case=hd_1080p24_gap +cases=build/eco/src/tests/cases",
      "+case=house_phase +cases=build/eco/src/tests/cases",
      "+case=interp_edge +cases=build/eco/src/tests/cases",
      "+case=line_field +cases=build/eco/src/tests/cases",
      "+case=overflow +cases=build/eco/src/tests/cases",
      "+case=reset_mid +cases=build/eco/src/tests/cases",
      "+case=workload +cases=build/eco/src/tests/cases"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/audio_model.py",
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
