{
  "top": "partridge",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_divider.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_256x16.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_1p_256x32.v",
    "rtl/hit_receiver.v",
    "rtl/hit_fifo.v",
    "rtl/vote_generator.v",
    "rtl/vote_lane.v",
    "rtl/vote_crossbar.v",
    "rtl/accumulator_bank.v",
    "rtl/peak_finder.v",
    "rtl/peak_list.v",
    "rtl/scan_control.v",
    "rtl/pairing.v",
    "rtl/seed_output.v",
    "rtl/spi_slave.v",
    "rtl/register_file.v",
    "rtl/mbist.v",
    "rtl/partridge_core.v",
    "rtl/partridge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hit_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "partridge_tb",
    "files": [
      "tb/hit_link.sv",
      "tb/spi_master.sv",
      "tb/partridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=reference",
      "+test=virus",
      "+test=no_conflict",
      "+test=back_to_back",
      "+test=fifo_full",
      "+test=directed",
      "+test=pairing",
      "+test=random",
      "+test=resets",
      "+test=spi",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partridge_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vote_cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
