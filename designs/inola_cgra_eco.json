{
  "top": "inola_cgra",
  "files": [
    "build/eco/rtl/cgra_sync.v",
    "build/eco/rtl/cgra_clock_gate.v",
    "build/eco/rtl/cgra_link_segment.v",
    "build/eco/rtl/cgra_operand_fifo.v",
    "build/eco/rtl/cgra_pe_decode.v",
    "build/eco/rtl/cgra_pe_contexts.v",
    "build/eco/rtl/cgra_pe_alu.v",
    "build/eco/rtl/cgra_pe_stage2.v",
    "build/eco/rtl/cgra_pe.v",
    "build/eco/rtl/cgra_port_arbiter.v",
    "build/eco/rtl/cgra_ring_handshake.v",
    "build/eco/rtl/cgra_ring_node.v",
    "build/eco/rtl/cgra_cluster_control.v",
    "build/eco/rtl/cgra_cluster.v",
    "build/eco/rtl/cgra_sram.v",
    "build/eco/rtl/cgra_counter.v",
    "build/eco/rtl/cgra_sram_port.v",
    "build/eco/rtl/cgra_bank.v",
    "build/eco/rtl/cgra_context_port.v",
    "build/eco/rtl/cgra_config_manager.v",
    "build/eco/rtl/cgra_port_queue.v",
    "build/eco/rtl/cgra_response_station.v",
    "build/eco/rtl/cgra_crossbar.v",
    "build/eco/rtl/cgra_stream_buffer.v",
    "build/eco/rtl/cgra_dma.v",
    "build/eco/rtl/cgra_stream_in.v",
    "build/eco/rtl/cgra_stream_out.v",
    "build/eco/rtl/cgra_band_station.v",
    "build/eco/rtl/cgra_ring_stage.v",
    "build/eco/rtl/cgra_test_mux.v",
    "build/eco/rtl/cgra_reset_control.v",
    "build/eco/rtl/cgra_scan_stage.v",
    "build/eco/rtl/cgra_lockup_latch.v",
    "build/eco/rtl/inola_cgra.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ring_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inola_cgra_tb",
    "files": [
      "tb/inola_cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=memory",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=burst_backpressure",
      "+test=mac_backpressure",
      "+test=event_parity",
      "+test=store_load",
      "+test=reconfig",
      "+test=fir2",
      "+test=operations"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/cgra_model.py",
  "macros": [
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    },
    {
      "name": "cgra_cluster"
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/inola_cgra/settings.tcl",
    "sdc": [
      "constraints/inola_cgra/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
