{
  "top": "rodeo_ktls",
  "files": [
    "build/rodeo_ktls_eco/src/rtl/ktls_pkg.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_align.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_axil_regs.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_clock_gate.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_ctr_gen.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_egress.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_event_counter.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_fetch_port.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_gf128_digit_multiply.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_gf128_reduce.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_ghash.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_intake.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_keystream_buffer.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_payload_fifo.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_record_walker.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_reset_sync.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_rf_128x64.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_ring.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_round_stage.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_sbox.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_sram_256x128.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_sram_256x64.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_sram_64x256.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_tracker.sv",
    "build/rodeo_ktls_eco/src/rtl/ktls_unit_queue.sv",
    "build/rodeo_ktls_eco/src/rtl/rodeo_ktls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rodeo_ktls_tb",
    "files": [
      "build/rodeo_ktls_eco/src/tb/ktls_tb_model.sv",
      "build/rodeo_ktls_eco/src/tb/rodeo_ktls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=retransmit",
      "+test=context",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=fetch",
      "+test=random +seed=11",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ktls_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rodeo_ktls.sdc"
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
