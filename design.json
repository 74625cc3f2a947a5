{
  "top": "ort",
  "files": [
    "rtl/ort_clock_gate.v",
    "rtl/ort_sync.v",
    "rtl/ort_rst_sync.v",
    "rtl/ort_sram_256x64.v",
    "rtl/ort_sram_256x128.v",
    "rtl/ort_hash.v",
    "rtl/ort_req_in.v",
    "rtl/ort_rsp_in.v",
    "rtl/ort_insert.v",
    "rtl/ort_match.v",
    "rtl/ort_timeout.v",
    "rtl/ort_xbar.v",
    "rtl/ort_bank_state.v",
    "rtl/ort_free_map.v",
    "rtl/ort_cpl_out.v",
    "rtl/ort_rty_out.v",
    "rtl/ort_dac.v",
    "rtl/ort_apb.v",
    "rtl/ort_regs.v",
    "rtl/ort_mbist.v",
    "rtl/ort_tap.v",
    "rtl/ort.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ort_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=chains",
      "+test=overflow",
      "+test=timeouts",
      "+test=hops",
      "+test=dac",
      "+test=apb",
      "+test=mbist",
      "+test=resets",
      "+test=random +seed=1",
      "+test=hazards"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ort_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
