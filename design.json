{
  "top": "acqmem",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_ring.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/lane_input.sv",
    "rtl/trigger_interp.sv",
    "rtl/trigger.sv",
    "rtl/decimator.sv",
    "rtl/packer.sv",
    "rtl/ring.sv",
    "rtl/slot_decoder.sv",
    "rtl/segment_manager.sv",
    "rtl/burst_scheduler.sv",
    "rtl/line_buffers.sv",
    "rtl/cdc_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/reg_file.sv",
    "rtl/link_tx.sv",
    "rtl/acqmem.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acqmem_tb",
    "files": [
      "tb/acqmem_tb_pkg.sv",
      "tb/acqmem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decimation",
      "+test=segments",
      "+test=trigger_align",
      "+test=held_set",
      "+test=registers",
      "+test=backpressure",
      "+test=lane_reset",
      "+test=link_reset",
      "+test=start_refused",
      "+test=reset_parity",
      "+test=trigger_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acqmem_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acqmem_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MEC3, a pipelined zero suppression and trigger matching chip",
      "CMS HCAL readout electronics, section 11.3.3"
    ]
  }
}
