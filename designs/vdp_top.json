{
  "top": "vdp_top",
  "files": [
    "rtl/vdp_pkg.sv",
    "rtl/vdp_sync.sv",
    "rtl/vdp_handshake_sync.sv",
    "rtl/vdp_apb_registers.sv",
    "rtl/vdp_bf_frontend.sv",
    "rtl/vdp_clock_gate.sv",
    "rtl/vdp_clock_mux.sv",
    "rtl/vdp_reset_sync.sv",
    "rtl/vdp_clock_reset.sv",
    "rtl/vdp_dealer.sv",
    "rtl/vdp_dealer_stage.sv",
    "rtl/vdp_gate_fifo.sv",
    "rtl/vdp_lane_buffer.sv",
    "rtl/vdp_lane.sv",
    "rtl/vdp_output_queue.sv",
    "rtl/vdp_centroid_divider.sv",
    "rtl/vdp_sram_512x64.sv",
    "rtl/vdp_corner_bank.sv",
    "rtl/vdp_corner_turn.sv",
    "rtl/vdp_gate_tags.sv",
    "rtl/vdp_power_log.sv",
    "rtl/vdp_read_sequencer.sv",
    "rtl/vdp_ssb_window.sv",
    "rtl/vdp_fft_scale.sv",
    "rtl/vdp_pulse_delay.sv",
    "rtl/vdp_fft_stage_radix2.sv",
    "rtl/vdp_twiddle_table.sv",
    "rtl/vdp_twiddle_multiplier.sv",
    "rtl/vdp_fft_stage_radix4.sv",
    "rtl/vdp_transform.sv",
    "rtl/vdp_cosine_table.sv",
    "rtl/vdp_window_weight.sv",
    "rtl/vdp_partition.sv",
    "rtl/vdp_record_counters.sv",
    "rtl/vdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_bf",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vdp_tb",
    "files": [
      "tb/vdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=overload +seed=3",
      "+test=stop_restart +seed=4",
      "+test=stop_edges +seed=12",
      "+test=reset_dsp +seed=5",
      "+test=reset_bf +seed=6",
      "+test=reset_apb +seed=7",
      "+test=reset_chip +seed=8 +verilator+rand+reset+1",
      "+test=reset_all +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=markers",
      "+test=settings +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vdp_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vdp_top/config.mk",
    "sdc": [
      "constraints/vdp_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
