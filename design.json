{
  "top": "ula",
  "files": [
    "rtl/ula_pkg.sv",
    "rtl/ula.sv",
    "rtl/ula_aes_key_step.sv",
    "rtl/ula_aes_sbox.sv",
    "rtl/ula_aes_unit.sv",
    "rtl/ula_aligner.sv",
    "rtl/ula_aligner_keystream.sv",
    "rtl/ula_aligner_pack.sv",
    "rtl/ula_aligner_sequencer.sv",
    "rtl/ula_aligner_skid.sv",
    "rtl/ula_axi_read_port.sv",
    "rtl/ula_clock_gate.sv",
    "rtl/ula_fifo.sv",
    "rtl/ula_gather_reader.sv",
    "rtl/ula_key_store.sv",
    "rtl/ula_keystream.sv",
    "rtl/ula_reg_bank.sv",
    "rtl/ula_reg_bridge.sv",
    "rtl/ula_regfile_128x128.sv",
    "rtl/ula_reset_sync.sv",
    "rtl/ula_sram_256x128.sv",
    "rtl/ula_sram_256x64.sv",
    "rtl/ula_sram_64x256.sv",
    "rtl/ula_sync.sv",
    "rtl/ula_walker.sv",
    "rtl/ula_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ula_tb",
    "files": [
      "model/ula_model.sv",
      "build/bench/tb/ula_tb_axi_read.sv",
      "build/bench/tb/ula_tb_axi_write.sv",
      "build/bench/tb/ula_tb_reg_driver.sv",
      "build/bench/tb/ula_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=fragments",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=ar_rate+count_wrap",
      "+test=padding+key_slots+bank_close",
      "+test=context+poll+ctx_reset",
      "+test=stop+stop_open+enable_error+idle_close",
      "+test=fragments +seed=2",
      "+test=errors +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ula_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ula_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
