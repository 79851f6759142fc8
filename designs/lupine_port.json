{
  "top": "lupine_port",
  "files": ["rtl/common/*.sv", "rtl/port/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "line_clk", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "line_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lupine_tb",
    "files": ["rtl/top/*.sv", "model/lupine_model_pkg.sv", "tb/lupine_bench_pkg.sv", "tb/lupine_axi_master.sv", "tb/lupine_fabric.sv",
              "tb/lupine_framer.sv", "tb/lupine_tb.sv"],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=resets", "+test=provision", "+test=reorder", "+test=sync_delay", "+test=axi",
                 "+test=linkreset", "+test=framer", "+test=ais_pacing", "+test=bankstress", "+test=odu2", "+test=scanprov"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lupine_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lupine_port/setup.tcl", "sdc": ["constraints/lupine_port/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
