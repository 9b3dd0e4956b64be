{
  "top": "cdr_channel",
  "files": [
    "rtl/cdr_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_xfer.sv",
    "rtl/fetch_xfer.sv",
    "rtl/chan_regs.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/mem_collar_1rw.sv",
    "rtl/mem_collar_1r1w.sv",
    "rtl/chan_bist.sv",
    "rtl/chan_input.sv",
    "rtl/edge_select.sv",
    "rtl/edge_interp.sv",
    "rtl/edge_store.sv",
    "rtl/capture_ctrl.sv",
    "rtl/delay_match.sv",
    "rtl/jtf_fir.sv",
    "rtl/chan_phase.sv",
    "rtl/tie_calc.sv",
    "rtl/hist_update.sv",
    "rtl/cdr_channel.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_sync_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_sync_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "groyne_cdr_tb",
    "instance": "dut.u_chan0",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/top_regs.sv",
      "rtl/lane_select.sv",
      "rtl/phase_detect.sv",
      "rtl/loop_filter.sv",
      "rtl/nco.sv",
      "rtl/phase_bcast.sv",
      "rtl/tie_merge.sv",
      "rtl/bist_ctrl.sv",
      "rtl/groyne_cdr.sv",
      "tb/groyne_cdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.cfg.memh",
      "tests/cases/workload.stim.memh",
      "tests/cases/workload.exp0.memh",
      "tests/cases/workload.exp1.memh",
      "tests/cases/workload.len.memh",
      "tests/cases/r1.cfg.memh",
      "tests/cases/r1.stim.memh",
      "tests/cases/r1.exp0.memh",
      "tests/cases/r1.exp1.memh",
      "tests/cases/r1.len.memh"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_cut",
      "+test=ring",
      "+test=loop",
      "+test=lanes",
      "+test=edges",
      "+test=bist",
      "+test=bist_stuck +bist_fault=stuck:u_chan3.u_hist1,stuck1:u_chan0.u_hist0,stuck:u_chan1.u_cap1,stuck1:u_chan6.u_edgebuf,stuck:u_chan4.u_dly",
      "+test=bist_addr +bist_fault=addr:u_chan5.u_cap0,addr:u_chan2.u_dly,addr:u_chan7.u_edgebuf,addr:u_chan0.u_hist3",
      "+test=buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/cdr_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
