{
  "top": "dpd_path",
  "files": ["rtl/dpd_pkg.sv", "rtl/clock_gate.sv", "rtl/clock_divider.sv", "rtl/path_input_stage.sv", "rtl/path_envelope.sv", "rtl/path_resampler.sv", "rtl/path_horner_step.sv", "rtl/path_gain_unit.sv", "rtl/path_mac_lane.sv", "rtl/path_mac_engine.sv", "rtl/path_coef_bank.sv", "rtl/path_output_stage.sv", "rtl/dpd_path.sv"],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.813802, "target_ns": 0.813802}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dpd_path_tb", "files": ["tb/dpd_path_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=bubbles", "+test=commit", "+test=reset", "+test=sync", "+test=saturate", "+test=enable", "+test=decode", "+test=mixed1", "+test=mixed2"]},
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpd_path/config.mk", "sdc": ["constraints/dpd_path.func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Hardware Software Codesign of Applications on the Edge: Accelerating Digital PreDistortion for Wireless Communications",
    "Efficient Look-up Table-based FPGA Implementation of the Simplified Bi-dimensional Memory Polynomial Model"]}
}
