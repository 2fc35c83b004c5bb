{
  "top": "eca_top",
  "files": [
    "build/reset/src/rtl/pkg/eca_pkg.sv",
    "build/reset/src/rtl/common/eca_clock_gate.sv",
    "build/reset/src/rtl/common/eca_reset_sync.sv",
    "build/reset/src/rtl/common/eca_slot_ram.sv",
    "build/reset/src/rtl/common/eca_sync2.sv",
    "build/reset/src/rtl/slice/eca_credit.sv",
    "build/reset/src/rtl/slice/eca_mix.sv",
    "build/reset/src/rtl/slice/eca_pack.sv",
    "build/reset/src/rtl/slice/eca_readout.sv",
    "build/reset/src/rtl/slice/eca_slot_lists.sv",
    "build/reset/src/rtl/slice/eca_slot_meta.sv",
    "build/reset/src/rtl/slice/eca_slot_queue.sv",
    "build/reset/src/rtl/slice/eca_tag_count.sv",
    "build/reset/src/rtl/slice/eca_slice.sv",
    "build/reset/src/rtl/top/eca_csr_front.sv",
    "build/reset/src/rtl/top/eca_csr_regs.sv",
    "build/reset/src/rtl/top/eca_export_fanout.sv",
    "build/reset/src/rtl/top/eca_grant_loop.sv",
    "build/reset/src/rtl/top/eca_landing_merge.sv",
    "build/reset/src/rtl/top/eca_res_queue.sv",
    "build/reset/src/rtl/top/eca_retire_tracker.sv",
    "build/reset/src/rtl/top/eca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "eca_tb",
    "files": ["model/eca_model.sv", "tb/eca_tb_pkg.sv", "tb/eca_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=grant", "+test=credit", "+test=core_reset", "+test=reg_reset", "+test=errors", "+test=registers", "+test=stall", "+test=slots", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/eca_model.sv",
  "macros": ["fakeregfile_128x64", "eca_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/eca_top/setup.tcl", "sdc": ["constraints/eca_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["R. B. Lee, Subword Permutation Instructions for Two-Dimensional Multimedia Processing in MicroSIMD Architectures, section 3.2"]
  }
}
