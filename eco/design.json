{
  "top": "cumbia_pre",
  "files": [
    "eco/source/rtl/cumbia_pre_pkg.sv",
    "eco/source/rtl/prefix_adder.sv",
    "eco/source/rtl/clock_gate.sv",
    "eco/source/rtl/reset_synchronizer.sv",
    "eco/source/rtl/sram_256x64.sv",
    "eco/source/rtl/phase_lane.sv",
    "eco/source/rtl/transform_sequencer.sv",
    "eco/source/rtl/acquisition_port.sv",
    "eco/source/rtl/pass_through.sv",
    "eco/source/rtl/pattern_lock.sv",
    "eco/source/rtl/config_registers.sv",
    "eco/source/rtl/result_unit.sv",
    "eco/source/rtl/cumbia_pre.sv"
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
      "eco/source/tb/cumbia_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=eco/source/tests/cases/",
      "+case=stalls +seed=1 +gaps=30 +ready=random +cases=eco/source/tests/cases/",
      "+case=stalls +seed=2 +gaps=60 +ready=random +ready_low=50 +ready_burst=8 +inject=23 +cases=eco/source/tests/cases/",
      "+case=n256 +ready=sweep +cases=eco/source/tests/cases/",
      "+case=extremes +gap_pairs +ready=sweep +inject=37 +cases=eco/source/tests/cases/",
      "+case=crosstalk +ready=sweep +inject=13 +cases=eco/source/tests/cases/",
      "+case=lock +seed=4 +gaps=20 +ready=random +cases=eco/source/tests/cases/",
      "+case=reads +overflow +cases=eco/source/tests/cases/",
      "+case=reset +reset=quiet +cases=eco/source/tests/cases/",
      "+case=reset +reset=traffic +seed=6 +ready=random +ready_low=50 +ready_burst=4 +cases=eco/source/tests/cases/",
      "+case=n1 +seed=7 +ready=random +ready_low=40 +ready_burst=12 +inject=11 +cases=eco/source/tests/cases/",
      "+case=phases +seed=8 +ready=wait +cases=eco/source/tests/cases/"
    ]
  },
  "spec": "eco/source/doc/specification.rst",
  "model": "eco/source/model/cumbia_pre_model.py",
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
