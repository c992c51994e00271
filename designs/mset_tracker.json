{
  "top": "mset_tracker",
  "files": [
    "rtl/common/*.sv",
    "rtl/tracker/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "bench": {
    "top": "mset_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/mset_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "instance": "dut.u_tracker0",
    "plusargs": [
      "+test=virus",
      "+test=phantom",
      "+test=frames +sram_fault=u_tracker2.*u_pre_lo:300:12:0:A+u_strain_buffer:383:0:0",
      "+test=reset_core +seed=11",
      "+test=reset_ahb +seed=12",
      "+test=reset_min +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=ahb +seed=14 +sram_fault=u_tracker1.*u_post_hi:511:7:1+u_tracker3.*u_post_lo:200:20:0:B",
      "+test=bist +seed=15 +sram_fault=u_seed_buffer:447:31:1+u_tracker0.*u_pre_hi:17:3:1:A",
      "+test=backpressure +seed=16",
      "+test=passes +case=passes1+lateral +seed=17",
      "+test=passes +case=early+steps+ladder +seed=18",
      "+test=reset_min +seed=19 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/mset_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mset_tracker/config.mk",
    "sdc": [
      "constraints/mset_tracker.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
