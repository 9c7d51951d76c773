{
  "top": "srm_chip",
  "files": [
    "rtl/add_capture.v",
    "rtl/add_framer.v",
    "rtl/async_fifo.v",
    "rtl/clock_gate.v",
    "rtl/demapper.v",
    "rtl/drop_launch.v",
    "rtl/elastic_store.v",
    "rtl/event_count.v",
    "rtl/mapper.v",
    "rtl/mbist.v",
    "rtl/mdm_rx.v",
    "rtl/mdm_tx.v",
    "rtl/ptr_gen.v",
    "rtl/ptr_interp.v",
    "rtl/reset_ctrl.v",
    "rtl/reset_sync.v",
    "rtl/spi_regs.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/srm_chip.v",
    "rtl/srm_core.v",
    "rtl/sync_2ff.v",
    "rtl/trace_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "add_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "mdm_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "srm_tb",
    "files": [
      "tb/srm_tb_pkg.sv",
      "tb/add_bus_gen.sv",
      "tb/drop_bus_mon.sv",
      "tb/modem_model.sv",
      "tb/spi_master.sv",
      "tb/srm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=pointer",
      "+test=radio",
      "+test=store +ppm=20"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srm_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "container_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}