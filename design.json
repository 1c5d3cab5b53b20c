{
  "top": "weardec",
  "files": [
    "rtl/weardec_clock_gate.v",
    "rtl/weardec_clock_mux.v",
    "rtl/weardec_reset_sync.v",
    "rtl/weardec_sync.v",
    "rtl/weardec_sram_2p_512x32.v",
    "rtl/weardec_sram_1p_256x64.v",
    "rtl/weardec_sram_2p_256x32.v",
    "rtl/weardec_sram_2p_512x16.v",
    "rtl/weardec_input_skid.v",
    "rtl/weardec_input_length.v",
    "rtl/weardec_input_fifo.v",
    "rtl/weardec_input.v",
    "rtl/weardec_header.v",
    "rtl/weardec_viterbi_acs.v",
    "rtl/weardec_viterbi_array.v",
    "rtl/weardec_viterbi_min_tree.v",
    "rtl/weardec_viterbi_position.v",
    "rtl/weardec_viterbi_erasure.v",
    "rtl/weardec_viterbi_geometry.v",
    "rtl/weardec_viterbi_ring.v",
    "rtl/weardec_viterbi_traceback.v",
    "rtl/weardec_viterbi.v",
    "rtl/weardec_gf64_mul.v",
    "rtl/weardec_gf64_inv.v",
    "rtl/weardec_gf64_exp.v",
    "rtl/weardec_rs_syndrome.v",
    "rtl/weardec_rs_keyeq.v",
    "rtl/weardec_rs_chien.v",
    "rtl/weardec_rs_correct.v",
    "rtl/weardec_rs.v",
    "rtl/weardec_output_fcs.v",
    "rtl/weardec_output_pack.v",
    "rtl/weardec_output_stream.v",
    "rtl/weardec_output.v",
    "rtl/weardec_regs_axil.v",
    "rtl/weardec_regs_core.v",
    "rtl/weardec_regs.v",
    "rtl/weardec_mbist_collar.v",
    "rtl/weardec_mbist.v",
    "rtl/weardec_tap.v",
    "rtl/weardec.v"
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
      "tb/weardec_tb.sv"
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
  "model": "model/weardec_model.py",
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
