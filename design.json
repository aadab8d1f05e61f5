{
  "top": "lanyard_rx",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/acc_lane.sv",
    "rtl/acc_lanes.sv",
    "rtl/bank_pool.sv",
    "rtl/bin_search.sv",
    "rtl/capture.sv",
    "rtl/carrier_rotator.sv",
    "rtl/carrier_track.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_control.sv",
    "rtl/corr_engine.sv",
    "rtl/corr_peak.sv",
    "rtl/corr_unit.sv",
    "rtl/decoder_unit.sv",
    "rtl/demod_arctan.sv", "rtl/demod_measure.sv", "rtl/demod_reduce.sv", "rtl/demod_timing.sv",
    "rtl/demod_burst.sv",
    "rtl/demod_search.sv",
    "rtl/demod_unit.sv",
    "rtl/demod_writer.sv",
    "rtl/first_path.sv",
    "rtl/gf_multiply.sv",
    "rtl/host_if.sv",
    "rtl/lanyard_rx.sv",
    "rtl/pool_bank.sv",
    "rtl/reg_file.sv",
    "rtl/report_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_decoder.sv",
    "rtl/rx_core.sv",
    "rtl/sample_delay.sv",
    "rtl/sample_fifo.sv",
    "rtl/secded_check.sv",
    "rtl/spi_bridge.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/xbar_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 10.016,
      "target_ns": 10.016
    },
    {
      "port": "spi_sclk",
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
    "top": "lanyard_rx_tb",
    "files": [
      "tb/front_end.sv",
      "tb/spi_host.sv",
      "tb/lanyard_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_short",
      "+test=registers",
      "+test=resets_hard",
      "+test=resets_soft",
      "+test=slow_host",
      "+test=sync_mid",
      "+test=carrier",
      "+test=search",
      "+test=shift_mode",
      "+test=errors",
      "+test=queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
