{
  "top": "cumbia_pre",
  "files": [
    "rtl/cumbia_pre_pkg.sv",
    "rtl/prefix_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/phase_lane.sv",
    "rtl/transform_sequencer.sv",
    "rtl/acquisition_port.sv",
    "rtl/pass_through.sv",
    "rtl/pattern_lock.sv",
    "rtl/config_registers.sv",
    "rtl/result_unit.sv",
    "rtl/cumbia_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cumbia_pre_tb",
    "files": [
      "tb/cumbia_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=stalls +seed=1 +gaps=30 +ready=random",
      "+case=stalls +seed=2 +gaps=60 +ready=random +ready_low=50 +ready_burst=8 +inject=23",
      "+case=n256 +ready=sweep",
      "+case=extremes +gap_pairs +ready=sweep +inject=37",
      "+case=crosstalk +ready=sweep +inject=13",
      "+case=lock +seed=4 +gaps=20 +ready=random",
      "+case=reads +overflow",
      "+case=reset +reset=quiet",
      "+case=reset +reset=traffic +seed=6 +ready=random +ready_low=50 +ready_burst=4",
      "+case=n1 +seed=7 +ready=random +ready_low=40 +ready_burst=12 +inject=11",
      "+case=phases +seed=8 +ready=wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cumbia_pre_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": 5500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
