{
  "top": "dsfec",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/in_fifo.sv",
    "rtl/psync_lane.sv",
    "rtl/frame_sync.sv",
    "rtl/descrambler.sv",
    "rtl/syndrome.sv",
    "rtl/kes_pe.sv",
    "rtl/kes.sv",
    "rtl/chien_forney.sv",
    "rtl/dl_ram.sv",
    "rtl/delay_line.sv",
    "rtl/out_stage.sv",
    "rtl/reg_ring.sv",
    "rtl/dsfec.sv"
  ],
  "inc": [],
  "defines": [
    "DSFEC_GRADE_1010"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.98923,
      "target_ns": 0.98923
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
      "tb/line_pkg.sv",
      "tb/dsfec_tb.sv"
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
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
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
