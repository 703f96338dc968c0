{
  "top": "hif_partition",
  "files": ["rtl/common/hif_clock_gate.sv", "rtl/macros/hif_sum_bank.sv", "rtl/macros/hif_coef_ram.sv",
            "rtl/macros/hif_delay_ram_*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hif_partition_tb",
    "files": ["models/hif_sram_fault_pkg.sv", "tb/hif_partition_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=mbist", "+test=bfp", "+seed=1", "+seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hif_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/hif_partition_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
