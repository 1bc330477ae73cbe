{
  "top": "spectrum_engine",
  "files": [
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sync_cell.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/memory_test_collar.sv",
    "build/lp/src/rtl/sram_2p_512x32.sv",
    "build/lp/src/rtl/sram_1p_512x16.sv",
    "build/lp/src/rtl/sram_1p_256x48.sv",
    "build/lp/src/rtl/sram_1p_512x64.sv",
    "build/lp/src/rtl/cordic_vector.sv",
    "build/lp/src/rtl/phase_difference.sv",
    "build/lp/src/rtl/sample_input.sv",
    "build/lp/src/rtl/overlap_buffer.sv",
    "build/lp/src/rtl/twiddle_table.sv",
    "build/lp/src/rtl/window_unit.sv",
    "build/lp/src/rtl/fft_engine.sv",
    "build/lp/src/rtl/separation_unit.sv",
    "build/lp/src/rtl/spectrum_accumulator.sv",
    "build/lp/src/rtl/sequencer.sv",
    "build/lp/src/rtl/host_memory_port.sv",
    "build/lp/src/rtl/dsp_crossing.sv",
    "build/lp/src/rtl/host_interface.sv",
    "build/lp/src/rtl/memory_test_controller.sv",
    "build/lp/src/rtl/spectrum_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spectrum_engine_tb",
    "files": [
      "build/lp/src/tb/spectrum_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +power_order=fabric_alone +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=limits",
      "+test=host +seed=1",
      "+test=host +seed=2 +power_order=dsp +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=host +seed=3 +power_order=fabric_alone +power_gap_ns=20000 +dsp_clock_delay_ns=1000 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +power_order=fabric_alone +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=3 +power_order=fabric +verilator+rand+reset+2 +verilator+seed+5",
      "+test=handshakes +seed=1",
      "+test=handshakes +seed=2 +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spectrum_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spectrum_engine/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
