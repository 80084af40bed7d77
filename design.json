{
  "top": "dcr_top",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/dcr_sync.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_sram_line.sv",
    "rtl/dcr_sram_dots.sv",
    "rtl/dcr_sram_hist.sv",
    "rtl/dcr_pix_in.sv",
    "rtl/dcr_linebuf.sv",
    "rtl/dcr_window.sv",
    "rtl/dcr_detect_lane.sv",
    "rtl/dcr_lane_tag.sv",
    "rtl/dcr_dotlist.sv",
    "rtl/dcr_vote_bank.sv",
    "rtl/dcr_vote_lane.sv",
    "rtl/dcr_vote_order.sv",
    "rtl/dcr_vote_pick.sv",
    "rtl/dcr_vote.sv",
    "rtl/dcr_hist_incr.sv",
    "rtl/dcr_hist_bank.sv",
    "rtl/dcr_divider.sv",
    "rtl/dcr_peak.sv",
    "rtl/dcr_mult.sv",
    "rtl/dcr_lattice.sv",
    "rtl/dcr_sampler.sv",
    "rtl/dcr_result.sv",
    "rtl/dcr_seq.sv",
    "rtl/dcr_regport.sv",
    "rtl/dcr_regs.sv",
    "rtl/dcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_tb",
    "files": [
      "tb/dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=frames",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=stalls",
      "+test=stalls +seed=3",
      "+test=dense",
      "+test=hist",
      "+test=smallest"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dcr/setup.tcl",
    "sdc": [
      "constraints/dcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
