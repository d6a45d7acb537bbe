{
  "top": "rcal_top",
  "files": [
    "rtl/rcal_pkg.sv",
    "rtl/rcal_fitter_pkg.sv",
    "rtl/rcal_accumulator.sv",
    "rtl/rcal_bin_reader.sv",
    "rtl/rcal_chain.sv",
    "rtl/rcal_chain_settings.sv",
    "rtl/rcal_chain_status.sv",
    "rtl/rcal_clock_div2.sv",
    "rtl/rcal_clock_div4.sv",
    "rtl/rcal_clock_gate.sv",
    "rtl/rcal_clock_mux.sv",
    "rtl/rcal_clock_reset.sv",
    "rtl/rcal_fitter.sv",
    "rtl/rcal_fitter_datapath.sv",
    "rtl/rcal_fitter_handover.sv",
    "rtl/rcal_fitter_inputs.sv",
    "rtl/rcal_fitter_issue.sv",
    "rtl/rcal_fitter_program.sv",
    "rtl/rcal_fitter_sequencer.sv",
    "rtl/rcal_fp_fma.sv",
    "rtl/rcal_fp_from_int.sv",
    "rtl/rcal_fp_less.sv",
    "rtl/rcal_fp_recip.sv",
    "rtl/rcal_fp_to_fixed.sv",
    "rtl/rcal_knot_table.sv",
    "rtl/rcal_loader.sv",
    "rtl/rcal_orx_capture.sv",
    "rtl/rcal_packet.sv",
    "rtl/rcal_reset_sync.sv",
    "rtl/rcal_sram_64x64.sv",
    "rtl/rcal_stat_front.sv",
    "rtl/rcal_stat_record.sv",
    "rtl/rcal_strobe_pipe.sv",
    "rtl/rcal_top.sv",
    "rtl/rcal_tx_interp.sv",
    "rtl/rcal_tx_level.sv",
    "rtl/rcal_tx_multiply.sv",
    "rtl/rcal_tx_path.sv",
    "rtl/rcal_tx_power.sv",
    "rtl/rcal_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcal_tb",
    "files": [
      "tb/rcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fitter",
      "+test=loop_delay",
      "+test=accumulators",
      "+test=strobe",
      "+test=swap_traffic",
      "+test=packets",
      "+test=resets",
      "+test=reset_sweep",
      "+test=fit_parameters",
      "+test=half_check",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcal_model.py",
  "macros": [
    "fakeregfile_64x64",
    "rcal_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcal_top/config.mk",
    "sdc": [
      "constraints/rcal_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}