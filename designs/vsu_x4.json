{
  "top": "vsu",
  "files": [
    "build/vsu_x4/lanes/vsu_pkg.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_reset_sync.sv",
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_sram_256x64.sv",
    "rtl/vsu_sram_256x32.sv",
    "rtl/vsu_sram_128x64.sv",
    "rtl/vsu_fifo.sv",
    "rtl/vsu_lane_lzc.sv",
    "rtl/vsu_lane.sv",
    "rtl/vsu_desc_queue.sv",
    "rtl/vsu_sequencer_stream.sv",
    "rtl/vsu_sequencer.sv",
    "rtl/vsu_rd_streamer_burst.sv",
    "rtl/vsu_rd_streamer.sv",
    "rtl/vsu_mask_streamer.sv",
    "rtl/vsu_axi_rd_port.sv",
    "rtl/vsu_stream_buf.sv",
    "rtl/vsu_mask_buf.sv",
    "rtl/vsu_mask_pipe.sv",
    "rtl/vsu_wr_gather.sv",
    "rtl/vsu_wr_buf.sv",
    "rtl/vsu_wr_planner.sv",
    "rtl/vsu_cpl.sv",
    "rtl/vsu_cdc_shadow.sv",
    "rtl/vsu_ahb_regs.sv",
    "rtl/vsu.sv"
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
      "tb/vsu_fp32_reference.sv",
      "tb/vsu_scoreboard.sv",
      "tb/vsu_axi_read_port.sv",
      "tb/vsu_axi_write_port.sv",
      "tb/vsu_protocol_checker.sv",
      "tb/vsu_tb.sv"
    ],
    "inc": [
      "tb"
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
    "config": "flow/vsu_x4/layout.mk",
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
