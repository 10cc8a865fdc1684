{
  "top": "dsfec",
  "files": [
    "build/dsfec_eco/src/rtl/gf_pkg.sv",
    "build/dsfec_eco/src/rtl/sync_cell.sv",
    "build/dsfec_eco/src/rtl/reset_sync.sv",
    "build/dsfec_eco/src/rtl/clock_gate.sv",
    "build/dsfec_eco/src/rtl/in_fifo.sv",
    "build/dsfec_eco/src/rtl/psync_lane.sv",
    "build/dsfec_eco/src/rtl/frame_sync.sv",
    "build/dsfec_eco/src/rtl/descrambler.sv",
    "build/dsfec_eco/src/rtl/syndrome.sv",
    "build/dsfec_eco/src/rtl/kes_pe.sv",
    "build/dsfec_eco/src/rtl/kes.sv",
    "build/dsfec_eco/src/rtl/chien_forney.sv",
    "build/dsfec_eco/src/rtl/dl_ram.sv",
    "build/dsfec_eco/src/rtl/delay_line.sv",
    "build/dsfec_eco/src/rtl/out_stage.sv",
    "build/dsfec_eco/src/rtl/reg_ring.sv",
    "build/dsfec_eco/src/rtl/dsfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.16909,
      "target_ns": 1.16909
    },
    {
      "port": "clk_word",
      "period_ns": 1.286,
      "target_ns": 1.286
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_word_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsfec_tb",
    "files": [
      "build/dsfec_eco/src/tb/line_pkg.sv",
      "build/dsfec_eco/src/tb/dsfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 24,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=boundary +seed=3",
      "+test=erasures +seed=4",
      "+test=dr6 +seed=5",
      "+test=sync +seed=6",
      "+test=valid_drop +seed=7",
      "+test=core_reset +seed=8",
      "+test=word_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=ring +seed=11",
      "+test=slow_word +seed=12"
    ]
  },
  "spec": "build/dsfec_eco/src/doc/spec.rst",
  "model": "build/dsfec_eco/src/model/decoder.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
