{
  "top": "owr",
  "files": ["rtl/owr_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "owr_tb",
    "files": ["tb/owr_model.sv", "tb/owr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=tiles", "+test=formats", "+test=axi",
                 "+test=resets", "+test=apb", "+test=tap", "+test=bist +sram_stuck=u_tmpl.g_bank[3].u_bank.u_macro", "+test=gating", "+test=frames"]
  },
  "spec": null,
  "model": "tb/owr_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/owr_flow.sdc"]},
  "goal": {"figure": "bench_gsamples_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
