{
  "top": "a2a_partition",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/partition/a2a_ecc_pkg.sv",
    "rtl/cells/a2a_clock_gate.sv",
    "rtl/memory/a2a_bank.sv",
    "rtl/memory/a2a_sram_256x128.sv",
    "rtl/memory/a2a_sram_256x32.sv",
    "rtl/partition/a2a_column_allocator.sv",
    "rtl/partition/a2a_column_drain.sv",
    "rtl/partition/a2a_ecc_decoder.sv",
    "rtl/partition/a2a_egress_fifo.sv",
    "rtl/partition/a2a_input_buffer.sv",
    "rtl/partition/a2a_march_bist.sv",
    "rtl/partition/a2a_partition.sv",
    "rtl/partition/a2a_write_arbiter.sv",
    "rtl/partition/a2a_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "a2a_engine_tb",
    "files": [
      "rtl/cells/a2a_clock_gate.sv",
      "rtl/cells/a2a_clock_mux.sv",
      "rtl/cells/a2a_synchronizer.sv",
      "rtl/engine/a2a_band_relay.sv",
      "rtl/engine/a2a_bist_sequencer.sv",
      "rtl/engine/a2a_engine.sv",
      "rtl/engine/a2a_ijtag_network.sv",
      "rtl/engine/a2a_ingress_parser.sv",
      "rtl/engine/a2a_register_file.sv",
      "rtl/engine/a2a_register_port.sv",
      "rtl/engine/a2a_reset_control.sv",
      "rtl/engine/a2a_spine_hub.sv",
      "rtl/engine/a2a_tap_controller.sv",
      "rtl/engine/a2a_test_access.sv",
      "model/reference/a2a_reference_pkg.sv",
      "tb/a2a_bench_pkg.sv",
      "tb/a2a_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=ready_random",
      "+test=same_cycle",
      "+test=drops",
      "+test=single",
      "+test=registers",
      "+test=bist",
      "+test=bist +sram_stuck=u_partition5.gen_bank[2].u_bank.u_data_high.u_macro",
      "+test=bist +sram_stuck=u_macro",
      "+test=tap_random",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/a2a_reference_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/a2a_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  }
}
