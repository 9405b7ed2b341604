{
  "top": "lsa",
  "files": [
    "rtl/lsa_sync.sv",
    "rtl/lsa_clock_gate.sv",
    "rtl/lsa_sram_256x128.sv",
    "rtl/lsa_sram_64x256.sv",
    "rtl/lsa_time_base.sv",
    "rtl/lsa_rx_stamp.sv",
    "rtl/lsa_tx_stamp.sv",
    "rtl/lsa_merge.sv",
    "rtl/lsa_match_bank.sv",
    "rtl/lsa_result.sv",
    "rtl/lsa_skew.sv",
    "rtl/lsa_hist.sv",
    "rtl/lsa_regs.sv",
    "rtl/lsa_ahb.sv",
    "rtl/lsa_tap.sv",
    "rtl/lsa_mbist.sv",
    "rtl/lsa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lsa_tb",
    "files": ["tb/lsa_tb.sv"],
    "inc": ["tb"],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "defines": ["LSA_MACRO_FAULTS"],
    "plusargs": ["+test=workload",
               "+test=latency",
               "+test=loopback32",
               "+test=rst_clk",
               "+test=rst_ahb",
               "+test=rst_tap",
               "+test=bist",
               "+test=hazards",
               "+test=wraps",
               "+test=regs",
               "+test=skew",
               "+test=skew_hold"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsa_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/lsa_func.sdc"]},
  "goal": {"figure": "bench_marker_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
