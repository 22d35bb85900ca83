{
  "top": "dpd_path",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.813802, "target_ns": 0.813802}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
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
