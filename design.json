{
  "top": "makatite_mds",
  "files": [
    "rtl/mds_bitmap.sv",
    "rtl/mds_bitmap_queue.sv",
    "rtl/mds_bus.sv",
    "rtl/mds_classifier.sv",
    "rtl/mds_clock_gate.sv",
    "rtl/mds_dilate.sv",
    "rtl/mds_eq_adder.sv",
    "rtl/mds_eq_compare.sv",
    "rtl/mds_eq_csa_tree.sv",
    "rtl/mds_eq_multiplier.sv",
    "rtl/mds_eq_slicer.sv",
    "rtl/mds_eq_update_cell.sv",
    "rtl/mds_equalizer.sv",
    "rtl/mds_merge.sv",
    "rtl/mds_regs.sv",
    "rtl/mds_regs_copy.sv",
    "rtl/mds_regs_setting.sv",
    "rtl/mds_reset_sync.sv",
    "rtl/mds_rle.sv",
    "rtl/mds_rle_find_first.sv",
    "rtl/mds_sram_128x64.sv",
    "rtl/mds_sram_256x128.sv",
    "rtl/mds_sram_256x64.sv",
    "rtl/mds_tracker.sv",
    "rtl/makatite_mds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fmt_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mds_tb",
    "files": [
      "model/mds_model.sv",
      "tb/mds_tb_bus.sv",
      "tb/mds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=bands",
      "+test=overflow",
      "+test=stream",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_fmt",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mds_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/makatite_mds.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
