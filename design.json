{
  "top": "gardiner_pa",
  "files": [
    "rtl/gardiner_pa_pkg.sv",
    "rtl/axi_read.sv",
    "rtl/clock_gate.sv",
    "rtl/fill_engine.sv",
    "rtl/gardiner_pa.sv",
    "rtl/pending_queue.sv",
    "rtl/read_crossbar.sv",
    "rtl/record_decoder.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/sram_tp_64x64.sv",
    "rtl/stream_fetch.sv",
    "rtl/sync_2ff.sv",
    "rtl/tri_output.sv",
    "rtl/tri_rebuilder.sv",
    "rtl/vertex_banks.sv",
    "rtl/vertex_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gardiner_pa_tb",
    "files": [
      "tb/gardiner_pa_tb_pkg.sv",
      "tb/clock_source.sv",
      "tb/tile_driver.sv",
      "tb/axi_read_slave.sv",
      "tb/triangle_sink.sv",
      "tb/register_requester.sv",
      "tb/packet_scoreboard.sv",
      "tb/protocol_checks.sv",
      "tb/gardiner_pa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=conflicts",
      "+test=latency",
      "+test=decoder_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/gardiner_pa_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}