{
  "top": "nqe",
  "files": [
    "rtl/nqe_clock_gate.sv",
    "rtl/nqe_sram_256x128.sv",
    "rtl/nqe_sram_256x32.sv",
    "rtl/nqe_sram_256x34.sv",
    "rtl/nqe_sram_64x256.sv",
    "rtl/nqe_port_in.sv",
    "rtl/nqe_port_out.sv",
    "rtl/nqe_dbc_decode.sv",
    "rtl/nqe_queue_state.sv",
    "rtl/nqe_arbiter.sv",
    "rtl/nqe_fetcher.sv",
    "rtl/nqe_xchg_binder.sv",
    "rtl/nqe_iu_builder.sv",
    "rtl/nqe_iu_parser.sv",
    "rtl/nqe_cpl_writer.sv",
    "rtl/nqe_coalescer.sv",
    "rtl/nqe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nqe_tb",
    "files": ["tb/nqe_tb_pkg.sv", "tb/nqe_tb_host.sv", "tb/nqe_tb_fc.sv", "tb/nqe_tb_score.sv", "tb/nqe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=delete", "+test=sqhead,refetch", "+test=exchanges", "+test=cqfull", "+test=terminate", "+test=coalesce", "+test=vectors", "+test=stress +seed=1", "+test=models"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nqe_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_command", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
