{
  "top": "hif_partition",
  "files": ["rtl/common/hif_clock_gate.sv", "rtl/macros/hif_sum_bank.sv", "rtl/macros/hif_coef_ram.sv",
            "rtl/macros/hif_delay_ram_*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hif_tb",
    "instance": "dut.u_partition_0",
    "files": ["rtl/common/hif_clock_mux.sv", "rtl/common/hif_reset_sync.sv", "rtl/common/hif_sync.sv",
              "rtl/macros/hif_tm_bank.sv", "rtl/top/*.sv",
              "models/hif_sram_fault_pkg.sv", "tb/hif_tb_pkg.sv", "tb/hif_ahb_master.sv",
              "tb/hif_sensor_driver.sv", "tb/hif_image_monitor.sv", "tb/hif_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=halfrate", "+test=idle", "+test=basic +first_frames=3", "+test=flow",
                 "+test=edges", "+test=bfp", "+test=outexp", "+test=abort",
                 "+test=resets", "+test=ahb", "+test=mbist"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hif_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/hif_partition_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
