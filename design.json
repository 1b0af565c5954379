{
  "top": "fec_decoder",
  "files": [
    "rtl/turbo_trellis.sv",
    "rtl/apb_registers.sv",
    "rtl/check_codec.sv",
    "rtl/config_receiver.sv",
    "rtl/decoder_control.sv",
    "rtl/fec_decoder.sv",
    "rtl/input_buffer.sv",
    "rtl/ldpc_copy.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_output.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_schedule.sv",
    "rtl/ldpc_tables_pkg.sv",
    "rtl/memory_mux.sv",
    "rtl/output_stage.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/turbo_acs.sv",
    "rtl/turbo_branch.sv",
    "rtl/turbo_decoder.sv",
    "rtl/turbo_interleaver.sv",
    "rtl/turbo_llr.sv",
    "rtl/turbo_output.sv",
    "rtl/turbo_schedule.sv",
    "rtl/turbo_siso.sv",
    "rtl/turbo_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "tb/fec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ldpc12,early_stop,stopping",
      "+test=ldpc_rates",
      "+test=turbo,turbo_iter0",
      "+test=mixed",
      "+test=turbo_idle",
      "+test=length",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb,config_edge,clear_edge",
      "+test=stress",
      "+test=paced",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fec_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ldpc_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CCSDS TM Synchronization and Channel Coding Blue Book",
      "Design of Low-Density Parity-Check (LDPC) Codes for Deep-Space Applications"
    ]
  }
}