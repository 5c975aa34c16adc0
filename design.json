{
  "top": "rusel_lpd",
  "files": [
    "rtl/lpd_pkg.sv",
    "rtl/lpd_sync.sv",
    "rtl/lpd_handshake.sv",
    "rtl/lpd_reset_sync.sv",
    "rtl/lpd_clock_gate.sv",
    "rtl/lpd_sram_2p_128x64.sv",
    "rtl/lpd_sram_1p_256x128.sv",
    "rtl/lpd_rx_ingress.sv",
    "rtl/lpd_slot_decode.sv",
    "rtl/lpd_header_check.sv",
    "rtl/lpd_tag_bank.sv",
    "rtl/lpd_tag_xbar.sv",
    "rtl/lpd_header_queue.sv",
    "rtl/lpd_payload_buffer.sv",
    "rtl/lpd_egress.sv",
    "rtl/lpd_regs.sv",
    "rtl/rusel_lpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "link_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "link_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rusel_lpd_tb",
    "files": ["tb/lpd_ref_model.sv", "tb/rusel_lpd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=conflict",
      "+test=alloc",
      "+test=gaps",
      "+test=backpressure",
      "+test=link_reset",
      "+test=apb_reset,first_access,cut_access",
      "+test=apb",
      "+test=sparse",
      "+test=check_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lpd_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "rx_bits_per_cycle", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
