{
  "top": "beam_search_decoder",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/sram_128x64.v",
    "rtl/logadd_table.v",
    "rtl/score_lane.v",
    "rtl/lane_array.v",
    "rtl/score_ingest.v",
    "rtl/score_table.v",
    "rtl/beam_merge.v",
    "rtl/state_gather.v",
    "rtl/state_return.v",
    "rtl/transcript_fifo.v",
    "rtl/traceback.v",
    "rtl/beam_search_decoder.v"
  ],
  "inc": [
    "rtl"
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
      "tb/bsd_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=reset_core +verilator+quiet",
      "+test=reset_audio +verilator+quiet",
      "+test=errors +verilator+quiet",
      "+test=backpressure +verilator+quiet",
      "+test=commands +verilator+quiet",
      "+test=duplicates +verilator+quiet",
      "+test=ties +verilator+quiet",
      "+test=traceback +verilator+quiet",
      "+test=bad_returns +verilator+quiet",
      "+test=corner_cases +verilator+quiet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsd_model.py",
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
