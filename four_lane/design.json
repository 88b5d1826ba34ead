{
  "top": "cumbia_pre_4lane",
  "files": [
    "four_lane/source/rtl/cumbia_pre_pkg.sv",
    "four_lane/source/rtl/prefix_adder.sv",
    "four_lane/source/rtl/clock_gate.sv",
    "four_lane/source/rtl/reset_synchronizer.sv",
    "four_lane/source/rtl/sram_256x64.sv",
    "four_lane/source/rtl/phase_lane.sv",
    "four_lane/source/rtl/transform_sequencer.sv",
    "four_lane/source/rtl/acquisition_port.sv",
    "four_lane/source/rtl/pass_through.sv",
    "four_lane/source/rtl/pattern_lock.sv",
    "four_lane/source/rtl/config_registers.sv",
    "four_lane/source/rtl/result_unit.sv",
    "four_lane/source/rtl/cumbia_pre_4lane.sv"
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
      "four_lane/source/tb/cumbia_pre_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CUMBIA_PRE_4LANE"
    ],
    "data": [
      "four_lane/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=four_lane/source/tests/cases/",
      "+case=stalls +seed=1 +gaps=30 +ready=random +cases=four_lane/source/tests/cases/",
      "+case=stalls +seed=2 +gaps=60 +ready=random +ready_low=50 +ready_burst=8 +inject=23 +cases=four_lane/source/tests/cases/",
      "+case=n256 +ready=sweep +cases=four_lane/source/tests/cases/",
      "+case=extremes +gap_pairs +ready=sweep +inject=37 +cases=four_lane/source/tests/cases/",
      "+case=crosstalk +ready=sweep +inject=13 +cases=four_lane/source/tests/cases/",
      "+case=lock +seed=4 +gaps=20 +ready=random +cases=four_lane/source/tests/cases/",
      "+case=reads +overflow +cases=four_lane/source/tests/cases/",
      "+case=reset +reset=quiet +cases=four_lane/source/tests/cases/",
      "+case=reset +reset=traffic +seed=6 +ready=random +ready_low=50 +ready_burst=4 +cases=four_lane/source/tests/cases/",
      "+case=n1 +seed=7 +ready=random +ready_low=40 +ready_burst=12 +inject=11 +cases=four_lane/source/tests/cases/",
      "+case=phases +seed=8 +ready=wait +cases=four_lane/source/tests/cases/"
    ]
  },
  "spec": "four_lane/source/doc/specification.rst",
  "model": "four_lane/source/model/cumbia_pre_model.py",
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
