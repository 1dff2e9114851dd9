{
  "top": "esp_engine",
  "files": [
    "build/src/rtl/esp_clock_gate.sv",
    "build/src/rtl/esp_sram_2p_256x32.sv",
    "build/src/rtl/esp_sram_1p_64x64.sv",
    "build/src/rtl/esp_ipv4_checksum.sv",
    "build/src/rtl/esp_hdr_reader.sv",
    "build/src/rtl/esp_hdr_buf.sv",
    "build/src/rtl/esp_parser.sv",
    "build/src/rtl/esp_sa_cache.sv",
    "build/src/rtl/esp_job_builder.sv",
    "build/src/rtl/esp_completion.sv",
    "build/src/rtl/esp_thread_ctl.sv",
    "build/src/rtl/esp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esp_cluster_tb",
    "files": [
      "build/src/rtl/esp_reset_sync.sv",
      "build/src/rtl/esp_sram_1p_256x64.sv",
      "build/src/rtl/esp_sram_1p_512x64.sv",
      "build/src/rtl/esp_latency_monitor.sv",
      "build/src/rtl/esp_replay_bank.sv",
      "build/src/rtl/esp_replay.sv",
      "build/src/rtl/esp_sa_table.sv",
      "build/src/rtl/esp_lifetime.sv",
      "build/src/rtl/esp_config.sv",
      "build/src/rtl/esp_dispatch.sv",
      "build/src/rtl/esp_lane_arb.sv",
      "build/src/rtl/esp_egress.sv",
      "build/src/rtl/esp_cluster.sv",
      "build/src/tb/esp_ref_pkg.sv",
      "build/src/tb/esp_pkt_buffer_model.sv",
      "build/src/tb/esp_crypto_model.sv",
      "build/src/tb/esp_cluster_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_sa +seed=2",
      "+test=latency +seed=3",
      "+test=config +seed=4",
      "+test=errors +seed=5",
      "+test=order +seed=6",
      "+test=rewrite +seed=7",
      "+test=templates +seed=8",
      "+test=cache +seed=9",
      "+test=reset_mid +seed=10",
      "+test=reset_min +seed=11",
      "+test=replay +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/tb/esp_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/esp_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-level Architecture of an IPSec-dedicated System on Chip"
    ]
  }
}
