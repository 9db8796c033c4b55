{
  "top": "vsu",
  "files": [
    "build/vsu_eco/rtl/vsu_pkg.sv",
    "build/vsu_eco/rtl/vsu_sync.sv",
    "build/vsu_eco/rtl/vsu_reset_sync.sv",
    "build/vsu_eco/rtl/vsu_clock_gate.sv",
    "build/vsu_eco/rtl/vsu_sram_256x64.sv",
    "build/vsu_eco/rtl/vsu_sram_256x32.sv",
    "build/vsu_eco/rtl/vsu_sram_128x64.sv",
    "build/vsu_eco/rtl/vsu_fifo.sv",
    "build/vsu_eco/rtl/vsu_lane_lzc.sv",
    "build/vsu_eco/rtl/vsu_lane.sv",
    "build/vsu_eco/rtl/vsu_desc_queue.sv",
    "build/vsu_eco/rtl/vsu_sequencer_stream.sv",
    "build/vsu_eco/rtl/vsu_sequencer.sv",
    "build/vsu_eco/rtl/vsu_rd_streamer_burst.sv",
    "build/vsu_eco/rtl/vsu_rd_streamer.sv",
    "build/vsu_eco/rtl/vsu_mask_streamer.sv",
    "build/vsu_eco/rtl/vsu_axi_rd_port.sv",
    "build/vsu_eco/rtl/vsu_stream_buf.sv",
    "build/vsu_eco/rtl/vsu_mask_buf.sv",
    "build/vsu_eco/rtl/vsu_mask_pipe.sv",
    "build/vsu_eco/rtl/vsu_wr_gather.sv",
    "build/vsu_eco/rtl/vsu_wr_buf.sv",
    "build/vsu_eco/rtl/vsu_wr_planner.sv",
    "build/vsu_eco/rtl/vsu_cpl.sv",
    "build/vsu_eco/rtl/vsu_cdc_shadow.sv",
    "build/vsu_eco/rtl/vsu_ahb_regs.sv",
    "build/vsu_eco/rtl/vsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsu_tb",
    "files": [
      "build/vsu_eco/tb/vsu_fp32_reference.sv",
      "build/vsu_eco/tb/vsu_scoreboard.sv",
      "build/vsu_eco/tb/vsu_axi_read_port.sv",
      "build/vsu_eco/tb/vsu_axi_write_port.sv",
      "build/vsu_eco/tb/vsu_protocol_checker.sv",
      "build/vsu_eco/tb/vsu_tb.sv"
    ],
    "inc": [
      "build/vsu_eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4 +errors",
      "+test=offsets",
      "+test=errors",
      "+test=rejects",
      "+test=ahb",
      "+test=enable",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsu_eco/layout.mk",
    "sdc": [
      "constraints/vsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "odma_s2mm: Verification Report, sections 2 and 3"
    ]
  }
}
