{
  "top": "beam_search_decoder",
  "files": [
    "build/revb/src/rtl/clock_gate.v",
    "build/revb/src/rtl/sync_cell.v",
    "build/revb/src/rtl/reset_sync.v",
    "build/revb/src/rtl/sram_64x256.v",
    "build/revb/src/rtl/sram_256x128.v",
    "build/revb/src/rtl/sram_128x64.v",
    "build/revb/src/rtl/logadd_table.v",
    "build/revb/src/rtl/score_lane.v",
    "build/revb/src/rtl/lane_array.v",
    "build/revb/src/rtl/score_ingest.v",
    "build/revb/src/rtl/score_table.v",
    "build/revb/src/rtl/beam_merge.v",
    "build/revb/src/rtl/state_gather.v",
    "build/revb/src/rtl/state_return.v",
    "build/revb/src/rtl/transcript_fifo.v",
    "build/revb/src/rtl/traceback.v",
    "build/revb/src/rtl/beam_search_decoder.v"
  ],
  "inc": [
    "build/revb/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "audio_clk",
      "period_ns": 5.086,
      "target_ns": 5.086
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "audio_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsd_tb",
    "files": [
      "build/revb/src/tb/bsd_tb.sv"
    ],
    "inc": [
      "build/revb/src/rtl"
    ],
    "data": [
      "tests/cases",
      "eco/revb/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=reset_core +verilator+quiet",
      "+test=reset_audio +verilator+quiet",
      "+test=errors +verilator+quiet",
      "+test=backpressure +verilator+quiet",
      "+test=commands +verilator+quiet",
      "+test=duplicates_revb +verilator+quiet",
      "+test=ties +verilator+quiet",
      "+test=traceback +verilator+quiet",
      "+test=bad_returns +verilator+quiet",
      "+test=corner_cases +verilator+quiet",
      "+test=logadd_rounding +cases=eco/revb/cases +verilator+quiet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revb/src/model/bsd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beam_search_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_score_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
