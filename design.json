{
  "top": "rdc",
  "files": [
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_clock_reset.sv",
    "rtl/rdc_sample_in.sv",
    "rtl/rdc_sram_256x128.sv",
    "rtl/rdc_retry_buffer.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_tentative_vd.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_final_acs.sv",
    "rtl/rdc_final_adder.sv",
    "rtl/rdc_final_compare.sv",
    "rtl/rdc_final_step_metrics.sv",
    "rtl/rdc_final_vd.sv",
    "rtl/rdc_lms.sv",
    "rtl/rdc_ldpc_out.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rdc_tb",
    "files": ["tb/rdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=acquire", "+test=partial", "+test=full", "+test=target", "+test=lms", "+test=rstmid", "+test=axi", "+test=resets", "+test=gates", "+test=replay_lms", "+test=core_axi"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rdc_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
