{
  "top": "spectrum_engine",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_1p_512x16.sv",
    "build/eco/src/rtl/sram_1p_256x48.sv",
    "build/eco/src/rtl/sram_1p_512x64.sv",
    "build/eco/src/rtl/cordic_vector.sv",
    "build/eco/src/rtl/phase_difference.sv",
    "build/eco/src/rtl/sample_input.sv",
    "build/eco/src/rtl/overlap_buffer.sv",
    "build/eco/src/rtl/twiddle_table.sv",
    "build/eco/src/rtl/window_unit.sv",
    "build/eco/src/rtl/fft_engine.sv",
    "build/eco/src/rtl/separation_unit.sv",
    "build/eco/src/rtl/spectrum_accumulator.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/host_memory_port.sv",
    "build/eco/src/rtl/dsp_crossing.sv",
    "build/eco/src/rtl/host_interface.sv",
    "build/eco/src/rtl/spectrum_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/eco/src/tb/spectrum_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=stalls +seed=1 +period_ns=7.5",
      "+test=stalls +seed=2 +power_order=fabric_alone +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+4 +period_ns=7.5",
      "+test=limits +period_ns=7.5",
      "+test=host +seed=1 +period_ns=7.5",
      "+test=host +seed=2 +power_order=dsp +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=7.5",
      "+test=host +seed=3 +power_order=fabric_alone +power_gap_ns=20000 +dsp_clock_delay_ns=1000 +verilator+rand+reset+2 +verilator+seed+11 +period_ns=7.5",
      "+test=resets +seed=1 +period_ns=7.5",
      "+test=resets +seed=2 +power_order=fabric_alone +power_gap_ns=20000 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=7.5",
      "+test=resets +seed=3 +power_order=fabric +verilator+rand+reset+2 +verilator+seed+5 +period_ns=7.5",
      "+test=handshakes +seed=1 +period_ns=7.5",
      "+test=handshakes +seed=2 +verilator+rand+reset+2 +verilator+seed+6 +period_ns=7.5"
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
      "constraints/fast/func.sdc"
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
