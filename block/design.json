{
  "top": "cumbia_pre",
  "files": [
    "block/source/rtl/cumbia_pre_pkg.sv",
    "block/source/rtl/prefix_adder.sv",
    "block/source/rtl/clock_gate.sv",
    "block/source/rtl/reset_synchronizer.sv",
    "block/source/rtl/sram_256x64.sv",
    "block/source/rtl/phase_lane.sv",
    "block/source/rtl/transform_sequencer.sv",
    "block/source/rtl/acquisition_port.sv",
    "block/source/rtl/pass_through.sv",
    "block/source/rtl/pattern_lock.sv",
    "block/source/rtl/config_registers.sv",
    "block/source/rtl/result_unit.sv",
    "block/source/rtl/cumbia_pre.sv"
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
      "block/source/tb/cumbia_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "block/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=block/source/tests/cases/",
      "+case=stalls +seed=1 +gaps=30 +ready=random +cases=block/source/tests/cases/",
      "+case=stalls +seed=2 +gaps=60 +ready=random +ready_low=50 +ready_burst=8 +inject=23 +cases=block/source/tests/cases/",
      "+case=n256 +ready=sweep +cases=block/source/tests/cases/",
      "+case=extremes +gap_pairs +ready=sweep +inject=37 +cases=block/source/tests/cases/",
      "+case=crosstalk +ready=sweep +inject=13 +cases=block/source/tests/cases/",
      "+case=lock +seed=4 +gaps=20 +ready=random +cases=block/source/tests/cases/",
      "+case=reads +overflow +cases=block/source/tests/cases/",
      "+case=reset +reset=quiet +cases=block/source/tests/cases/",
      "+case=reset +reset=traffic +seed=6 +ready=random +ready_low=50 +ready_burst=4 +cases=block/source/tests/cases/",
      "+case=n1 +seed=7 +ready=random +ready_low=40 +ready_burst=12 +inject=11 +cases=block/source/tests/cases/",
      "+case=phases +seed=8 +ready=wait +cases=block/source/tests/cases/"
    ]
  },
  "spec": "block/source/doc/specification.rst",
  "model": "block/source/model/cumbia_pre_model.py",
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
