{
  "top": "deneb_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_afifo.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_rf_128x64.sv",
    "rtl/dpd_fb_rx.sv",
    "rtl/dpd_ref_rx.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_eb_datapath.sv",
    "rtl/dpd_eb_row_fifo.sv",
    "rtl/dpd_err_basis.sv",
    "rtl/dpd_qr_rsqrt_table.sv",
    "rtl/dpd_qr_boundary.sv",
    "rtl/dpd_qr_rotate.sv",
    "rtl/dpd_qr_array.sv",
    "rtl/dpd_bs_mult.sv",
    "rtl/dpd_bs_solver.sv",
    "rtl/dpd_coef_tx.sv",
    "rtl/dpd_back_sub.sv",
    "rtl/dpd_apb_regs.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/deneb_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "fb_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_tx",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deneb_dpd_tb",
    "files": [
      "tb/dpd_tb_apb.sv",
      "tb/dpd_tb_solver.sv",
      "tb/dpd_tb_streams.sv",
      "tb/dpd_tb_actuator.sv",
      "tb/deneb_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delay_min",
      "+test=delay_max",
      "+test=swap_capture",
      "+test=silent",
      "+test=reset_write",
      "+test=registers",
      "+test=apb",
      "+test=resets +seed=7",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
