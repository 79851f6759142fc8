{
  "top": "lupine_sar",
  "files": ["rtl/common/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "cfg_clk", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "line_clk0", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk1", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk2", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk3", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk4", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk5", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk6", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "line_clk7", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "line_rst_n0", "active": "low", "sync": false},
    {"port": "line_rst_n1", "active": "low", "sync": false},
    {"port": "line_rst_n2", "active": "low", "sync": false},
    {"port": "line_rst_n3", "active": "low", "sync": false},
    {"port": "line_rst_n4", "active": "low", "sync": false},
    {"port": "line_rst_n5", "active": "low", "sync": false},
    {"port": "line_rst_n6", "active": "low", "sync": false},
    {"port": "line_rst_n7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lupine_tb",
    "files": ["model/lupine_model_pkg.sv", "tb/lupine_bench_pkg.sv", "tb/lupine_axi_master.sv", "tb/lupine_fabric.sv",
              "tb/lupine_framer.sv", "tb/lupine_tb.sv"],
    "plusargs": ["+test=workload", "+test=resets", "+test=provision", "+test=reorder", "+test=sync_delay",
                 "+test=axi", "+test=linkreset", "+test=framer", "+test=ais_pacing", "+test=bankstress", "+test=odu2",
                 "+test=scanprov"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lupine_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "lupine_port"],
  "platform": "asap7",
  "flow": {"config": "flow/lupine_sar/setup.tcl", "sdc": ["constraints/lupine_sar/func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
