{
  "top": "mfe",
  "files": [
    "rtl/mfe_sync.sv",
    "rtl/mfe_reset_sync.sv",
    "rtl/mfe_clock_gate.sv",
    "rtl/mfe_sram_64x256.sv",
    "rtl/mfe_sram_64x21.sv",
    "rtl/mfe_ingress.sv",
    "rtl/mfe_line_alloc.sv",
    "rtl/mfe_mask_table.sv",
    "rtl/mfe_bank.sv",
    "rtl/mfe_ptr_queue.sv",
    "rtl/mfe_alloc.sv",
    "rtl/mfe_credit.sv",
    "rtl/mfe_xbar.sv",
    "rtl/mfe_egress.sv",
    "rtl/mfe_events.sv",
    "rtl/mfe_ring.sv",
    "rtl/mfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mfe_tb",
    "files": ["tb/mfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=core_reset", "+test=ring", "+test=errors", "+test=merge",
                 "+test=multicast", "+test=random +seed=1", "+test=random +seed=2 +test_mode=1",
                 "+test=model_bypass", "+test=model_resets", "+test=model_ring_reset",
                 "+test=lines +known_miss"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfe_ref.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/mfe_func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
