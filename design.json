{
  "top": "gannat_cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/late_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_fifo.sv",
    "rtl/deskew_lane.sv",
    "rtl/deskew_ctrl.sv",
    "rtl/carry_save.sv",
    "rtl/prefix_adder.sv",
    "rtl/sincos_rom.sv",
    "rtl/stream_nco.sv",
    "rtl/loop_filter.sv",
    "rtl/phase_detector.sv",
    "rtl/pilot_reader.sv",
    "rtl/derotator.sv",
    "rtl/tap_rotator.sv",
    "rtl/qam_slicer.sv",
    "rtl/xtalk_canceller.sv",
    "rtl/cpr_datapath.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/dec_port.sv",
    "rtl/tx_pipe.sv",
    "rtl/gannat_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "rxl_clk0",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rxl_clk1",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rxl_clk2",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rxl_clk3",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "clk_tx",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rxl0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxl1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxl2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxl3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gannat_cpr_tb",
    "files": [
      "tb/gannat_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=resets",
      "+test=skew",
      "+test=stall_bound",
      "+test=bubbles",
      "+test=crosstalk",
      "+test=config",
      "+test=pilot_rewrite",
      "+test=realign",
      "+test=loop_gains",
      "+test=overrun_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
