{
  "top": "sangay_chip",
  "files": [
    "rtl/sangay_pkg.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/crc32.sv",
    "rtl/rmii_rx.sv",
    "rtl/rmii_tx.sv",
    "rtl/cdc_fifo.sv",
    "rtl/rmii_mac.sv",
    "rtl/port_ingress.sv",
    "rtl/classifier.sv",
    "rtl/seq_recovery.sv",
    "rtl/crossbar.sv",
    "rtl/bank_arbiter.sv",
    "rtl/packet_bank.sv",
    "rtl/buffer_manager.sv",
    "rtl/port_egress.sv",
    "rtl/queue_manager.sv",
    "rtl/eligibility.sv",
    "rtl/gate_engine.sv",
    "rtl/gate_memory.sv",
    "rtl/tod_clock.sv",
    "rtl/spi_target.sv",
    "rtl/csr_block.sv",
    "rtl/mdio_master.sv",
    "rtl/sangay_core.sv",
    "rtl/sangay_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ref_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sangay_tb",
    "files": [
      "tb/rmii_phy.sv",
      "tb/spi_master.sv",
      "tb/mdio_phy.sv",
      "tb/sangay_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=twins",
      "+test=gates",
      "+test=multicast",
      "+test=port_reset",
      "+test=spi",
      "+test=resets",
      "+test=history", "+test=fifo_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sangay_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
