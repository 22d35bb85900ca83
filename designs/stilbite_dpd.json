{
  "top": "stilbite_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/path_input_stage.sv",
    "rtl/path_envelope.sv",
    "rtl/path_resampler.sv",
    "rtl/path_coef_bank.sv",
    "rtl/path_horner_step.sv",
    "rtl/path_gain_unit.sv",
    "rtl/path_mac_lane.sv",
    "rtl/path_mac_engine.sv",
    "rtl/path_output_stage.sv",
    "rtl/dpd_path.sv",
    "rtl/regfile_128x64.sv",
    "rtl/gram_sequencer.sv",
    "rtl/gram_basis.sv",
    "rtl/gram_mac.sv",
    "rtl/gram_engine.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_reset.sv",
    "rtl/top_sync.sv",
    "rtl/top_flag_capture.sv",
    "rtl/apb_request.sv",
    "rtl/apb_acknowledge.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_regfile.sv",
    "rtl/coef_broadcast.sv",
    "rtl/ref_select_stage.sv",
    "rtl/ref_select.sv",
    "rtl/capture_stream.sv",
    "rtl/capture_memory.sv",
    "rtl/capture_control.sv",
    "rtl/run_outcome.sv",
    "rtl/stilbite_dpd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.813802, "target_ns": 0.813802},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "stilbite_dpd_tb", "files": ["tb/stilbite_dpd_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 20,
            "plusargs": ["+test=workload+saturation", "+test=rst_traffic+sync_slip+collisions+commit",
                         "+test=apb_resets", "+test=capture", "+test=run_back_to_back+run_abort+run_end", "+test=loop_pairing", "+test=gram_phase"]},
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "dpd_path"],
  "platform": "asap7",
  "flow": {"config": "flow/stilbite_dpd/config.mk", "sdc": ["constraints/stilbite_dpd.func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Hardware Software Codesign of Applications on the Edge: Accelerating Digital PreDistortion for Wireless Communications",
    "Efficient Look-up Table-based FPGA Implementation of the Simplified Bi-dimensional Memory Polynomial Model"]}
}
