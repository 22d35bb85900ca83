{
  "top": "stilbite_dpd",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.813802, "target_ns": 0.813802},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/stilbite_dpd/config.mk", "sdc": ["constraints/stilbite_dpd.func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Hardware Software Codesign of Applications on the Edge: Accelerating Digital PreDistortion for Wireless Communications",
    "Efficient Look-up Table-based FPGA Implementation of the Simplified Bi-dimensional Memory Polynomial Model"]}
}
