{
  "top": "hornbill_occ",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/hb_argmax.sv",
    "rtl/hb_bank_queue.sv",
    "rtl/hb_blend.sv",
    "rtl/hb_clock_gate.sv",
    "rtl/hb_compare.sv",
    "rtl/hb_corner_unit.sv",
    "rtl/hb_gather.sv",
    "rtl/hb_mac_lane.sv",
    "rtl/hb_mlp.sv",
    "rtl/hb_mlp_accumulator.sv",
    "rtl/hb_pkt_rx.sv",
    "rtl/hb_prefix_adder.sv",
    "rtl/hb_res_tx.sv",
    "rtl/hb_skid_buffer.sv",
    "rtl/hb_sram_256x128.sv",
    "rtl/hb_sram_64x256.sv",
    "rtl/hb_tex_rx.sv",
    "rtl/hb_tile_buf.sv",
    "rtl/hornbill_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hornbill_occ_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/hb_tb_model_pkg.sv",
      "tb/hornbill_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config +seed=2",
      "+test=tiles +seed=3",
      "+test=geometry +seed=4",
      "+test=coords +seed=5",
      "+test=stalls +seed=6",
      "+test=reset +seed=7",
      "+test=argmax +seed=8",
      "+test=vectors",
      "+test=latency +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hornbill_occ_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hornbill_occ_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
