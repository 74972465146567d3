{
  "top": "sooke_ft",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/h3_hash.sv",
    "rtl/key_bank.sv",
    "rtl/counter_bank.sv",
    "rtl/way_bank.sv",
    "rtl/request_port.sv",
    "rtl/admission.sv",
    "rtl/scoreboard.sv",
    "rtl/match_select.sv",
    "rtl/update_engine.sv",
    "rtl/learn_unit.sv",
    "rtl/response_port.sv",
    "rtl/aging_scanner.sv",
    "rtl/table_access.sv",
    "rtl/axi_lite_regs.sv",
    "rtl/sooke_ft.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.064, "target_ns": 1.064},
    {"port": "axi_clk", "period_ns": 2.128, "target_ns": 2.128}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sooke_ft_tb",
    "files": ["sim/fakeram_256x128.v", "sim/fakeregfile_128x64.v", "model/sooke_ft_model.sv", "tb/sooke_ft_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=collisions",
      "+test=backpressure",
      "+test=aging",
      "+test=indirect",
      "+test=resets",
      "+test=commands",
      "+test=random +seed=1",
      "+test=findings",
      "+test=random +seed=2",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sooke_ft_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/kit.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
