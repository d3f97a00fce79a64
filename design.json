{
  "top": "lpm",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram.sv",
    "rtl/lpm_request.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_stash.sv",
    "rtl/lpm_probe.sv",
    "rtl/lpm_level_write.sv",
    "rtl/lpm_insert.sv",
    "rtl/lpm_result.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_axi.sv",
    "rtl/lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lpm_tb",
    "files": ["model/lpm_model_pkg.sv", "tb/fakeram_256x128.sv", "tb/lpm_pins.sv", "tb/lpm_tb_pkg.sv",
              "tb/lpm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=fill", "+test=ecc,count_edges",
                 "+test=core_reset,core_reset_sweep", "+test=cfg_reset,cfg_reset_sweep",
                 "+test=reset_first,clear_edges", "+test=race", "+test=clear", "+test=hash",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lpm_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
