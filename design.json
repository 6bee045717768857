{
  "top": "ribwort_mpcp",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/queue_ram.v",
    "rtl/single_port_ram.v",
    "rtl/ingress.v",
    "rtl/queue_pair.v",
    "rtl/grant_store.v",
    "rtl/time_base.v",
    "rtl/apb_regs.v",
    "rtl/stamp_log.v",
    "rtl/tdm_scheduler.v",
    "rtl/queue_reader.v",
    "rtl/mpcpdu_builder.v",
    "rtl/stamper.v",
    "rtl/framer.v",
    "rtl/east_port.v",
    "rtl/ribwort_mpcp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "fab_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "tod_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_tod_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "ribwort_mpcp_tb", "files": ["tb/mpcp_model.sv", "tb/mpcp_harness.sv", "tb/ribwort_mpcp_tb.sv"], "inc": [], "data": [], "seconds": 30,
            "plusargs": ["+test=workload", "+test=small", "+test=lengths", "+test=ptp", "+test=tod_sweep", "+test=reset_fab", "+test=reset_core", "+test=reset_tod_apb", "+test=grants", "+test=errors", "+test=contexts", "+test=registers +scan"]},
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["dual_clock_ram_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
