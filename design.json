{
  "top": "keady_ppht",
  "files": [
    "rtl/common/ppht_angle_table.v",
    "rtl/common/ppht_clock_gate.v",
    "rtl/common/ppht_reset_sync.v",
    "rtl/common/ppht_sram_2048x39.v",
    "rtl/common/ppht_sram_256x128.v",
    "rtl/common/ppht_sram_256x64.v",
    "rtl/common/ppht_sync2.v",
    "rtl/accum/ppht_accum.v",
    "rtl/accum/ppht_accum_bin.v",
    "rtl/accum/ppht_accum_booth.v",
    "rtl/accum/ppht_accum_csa.v",
    "rtl/accum/ppht_accum_group.v",
    "rtl/accum/ppht_accum_lane.v",
    "rtl/accum/ppht_accum_peak_select.v",
    "rtl/accum/ppht_accum_peak_tree.v",
    "rtl/walker/ppht_walker.v",
    "rtl/walker/ppht_walker_corridor.v",
    "rtl/walker/ppht_walker_port.v",
    "rtl/walker/ppht_walker_stepper.v",
    "rtl/walker/ppht_walker_unvote_queue.v",
    "rtl/top/keady_ppht.v",
    "rtl/top/ppht_dispatcher.v",
    "rtl/top/ppht_event_counter.v",
    "rtl/top/ppht_loader.v",
    "rtl/top/ppht_output_queue.v",
    "rtl/top/ppht_peak_station.v",
    "rtl/top/ppht_pool.v",
    "rtl/top/ppht_register_bridge.v",
    "rtl/top/ppht_register_file.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keady_ppht_tb",
    "files": [
      "tb/ppht_ram_mirror.sv",
      "tb/keady_ppht_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PPHT_RAM_MIRROR"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=2",
      "+test=r6_two_frames +seed=3",
      "+test=overflow",
      "+test=saturate",
      "+test=malformed",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=reg_resets +seed=7",
      "+test=reg_resets +seed=8",
      "+test=sensitive"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppht_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "ppht_accum",
    "ppht_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/keady_ppht.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Emulation of a prototype FPGA track finder for the CMS Phase-2 upgrade with the CIDAF emulation framework"
    ]
  }
}
