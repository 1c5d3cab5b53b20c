{
  "top": "weardec",
  "files": [
    "build/eco2/src/rtl/weardec_clock_gate.v",
    "build/eco2/src/rtl/weardec_clock_mux.v",
    "build/eco2/src/rtl/weardec_reset_sync.v",
    "build/eco2/src/rtl/weardec_sync.v",
    "build/eco2/src/rtl/weardec_sram_2p_512x32.v",
    "build/eco2/src/rtl/weardec_sram_1p_256x64.v",
    "build/eco2/src/rtl/weardec_sram_2p_256x32.v",
    "build/eco2/src/rtl/weardec_sram_2p_512x16.v",
    "build/eco2/src/rtl/weardec_input_skid.v",
    "build/eco2/src/rtl/weardec_input_length.v",
    "build/eco2/src/rtl/weardec_input_fifo.v",
    "build/eco2/src/rtl/weardec_input.v",
    "build/eco2/src/rtl/weardec_header.v",
    "build/eco2/src/rtl/weardec_viterbi_acs.v",
    "build/eco2/src/rtl/weardec_viterbi_array.v",
    "build/eco2/src/rtl/weardec_viterbi_min_tree.v",
    "build/eco2/src/rtl/weardec_viterbi_position.v",
    "build/eco2/src/rtl/weardec_viterbi_erasure.v",
    "build/eco2/src/rtl/weardec_viterbi_geometry.v",
    "build/eco2/src/rtl/weardec_viterbi_ring.v",
    "build/eco2/src/rtl/weardec_viterbi_traceback.v",
    "build/eco2/src/rtl/weardec_viterbi.v",
    "build/eco2/src/rtl/weardec_gf64_mul.v",
    "build/eco2/src/rtl/weardec_gf64_inv.v",
    "build/eco2/src/rtl/weardec_gf64_exp.v",
    "build/eco2/src/rtl/weardec_rs_syndrome.v",
    "build/eco2/src/rtl/weardec_rs_keyeq.v",
    "build/eco2/src/rtl/weardec_rs_chien.v",
    "build/eco2/src/rtl/weardec_rs_correct.v",
    "build/eco2/src/rtl/weardec_rs.v",
    "build/eco2/src/rtl/weardec_output_fcs.v",
    "build/eco2/src/rtl/weardec_output_pack.v",
    "build/eco2/src/rtl/weardec_output_stream.v",
    "build/eco2/src/rtl/weardec_output.v",
    "build/eco2/src/rtl/weardec_regs_axil.v",
    "build/eco2/src/rtl/weardec_regs_core.v",
    "build/eco2/src/rtl/weardec_regs.v",
    "build/eco2/src/rtl/weardec_mbist_collar.v",
    "build/eco2/src/rtl/weardec_mbist.v",
    "build/eco2/src/rtl/weardec_tap.v",
    "build/eco2/src/rtl/weardec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weardec_tb",
    "files": [
      "build/eco2/src/tb/weardec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames_k7",
      "+test=frames_k3",
      "+test=rs_errors",
      "+test=phr",
      "+test=mixed",
      "+test=backpressure +seed=1",
      "+test=resets",
      "+test=regs",
      "+test=mbist",
      "+test=counters",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/weardec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/weardec_func.sdc"
    ]
  },
  "goal": {
    "figure": "payload_msteps_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
