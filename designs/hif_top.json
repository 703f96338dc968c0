{
  "top": "hif_top",
  "files": ["rtl/common/*.sv", "rtl/macros/*.sv", "rtl/partition/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hif_tb",
    "files": ["models/hif_sram_fault_pkg.sv", "tb/hif_tb_pkg.sv", "tb/hif_ahb_master.sv",
              "tb/hif_sensor_driver.sv", "tb/hif_image_monitor.sv", "tb/hif_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=halfrate", "+test=idle", "+test=basic +first_frames=3", "+test=flow",
                 "+test=edges", "+test=bfp", "+test=outexp", "+test=abort",
                 "+test=resets", "+test=ahb", "+test=mbist"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hif_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64",
             "fakeram7_128x64", "hif_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/hif_top_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
