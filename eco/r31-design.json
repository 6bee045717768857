{
  "top": "ribwort_mpcp",
  "files": [
    "build/r31/src/rtl/clock_mux.v",
    "build/r31/src/rtl/clock_gate.v",
    "build/r31/src/rtl/synchronizer.v",
    "build/r31/src/rtl/reset_synchronizer.v",
    "build/r31/src/rtl/queue_ram.v",
    "build/r31/src/rtl/single_port_ram.v",
    "build/r31/src/rtl/ingress.v",
    "build/r31/src/rtl/queue_pair.v",
    "build/r31/src/rtl/grant_store.v",
    "build/r31/src/rtl/time_base.v",
    "build/r31/src/rtl/apb_regs.v",
    "build/r31/src/rtl/stamp_log.v",
    "build/r31/src/rtl/tdm_scheduler.v",
    "build/r31/src/rtl/queue_reader.v",
    "build/r31/src/rtl/mpcpdu_builder.v",
    "build/r31/src/rtl/stamper.v",
    "build/r31/src/rtl/framer.v",
    "build/r31/src/rtl/east_port.v",
    "build/r31/src/rtl/ribwort_mpcp.v"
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
  "bench": {"top": "ribwort_mpcp_tb", "files": ["build/r31/src/tb/mpcp_model.sv", "build/r31/src/tb/mpcp_harness.sv", "build/r31/src/tb/ribwort_mpcp_tb.sv"], "inc": [], "data": [], "seconds": 30,
            "plusargs": ["+test=workload", "+test=small +then=repair_queues", "+test=lengths", "+test=ptp", "+test=tod_sweep",
                         "+test=reset_fab +then=repair_resets", "+test=reset_core +apb_phase +then=repair_apb",
                         "+test=reset_tod_apb", "+test=grants", "+test=errors +then=repair_slots", "+test=contexts",
                         "+test=registers +scan"]},
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["dual_clock_ram_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
