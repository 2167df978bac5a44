{
  "top": "okabena_flr",
  "files": [
    "rtl/flr_pkg.sv",
    "rtl/beat_fifo.sv",
    "rtl/cfg_transfer.sv",
    "rtl/clkrst.sv",
    "rtl/clock_mux.sv",
    "rtl/cplbuf.sv",
    "rtl/drain_pick.sv",
    "rtl/fakeram7_64x28.sv",
    "rtl/fakeregfile_64x64.sv",
    "rtl/fdec.sv",
    "rtl/first_one_picker.sv",
    "rtl/flr_dpath.sv",
    "rtl/flr_pll.sv",
    "rtl/hrt.sv",
    "rtl/iso.sv",
    "rtl/okabena_flr.sv",
    "rtl/port_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring.sv",
    "rtl/ring_regs.sv",
    "rtl/rx.sv",
    "rtl/sram_host.sv",
    "rtl/sram_payload.sv",
    "rtl/sram_tag_bank.sv",
    "rtl/status.sv",
    "rtl/sync_2ff.sv",
    "rtl/tagtab.sv",
    "rtl/timeout_window.sv",
    "rtl/tx.sv",
    "rtl/walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 4,
      "target_ns": 4
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "okabena_flr_tb",
    "files": [
      "tb/okabena_model.sv",
      "tb/okabena_flr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=cpl_order",
      "+test=full_tables",
      "+test=release_race,event_storm",
      "+test=stale_window,stale_tag",
      "+test=frozen_requests",
      "+test=decode_commit,config",
      "+test=resets,pll_rst_n",
      "+test=scan_mode",
      "+test=ur_order,ordering",
      "+test=kill_queued,kill_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/okabena_model.sv",
  "macros": [
    "flr_pll",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
