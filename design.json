{
  "top": "lifou_smc",
  "files": [
    "rtl/smc_sync.v",
    "rtl/smc_rstsync.v",
    "rtl/smc_icg.v",
    "rtl/smc_clkmux.v",
    "rtl/smc_sram.v",
    "rtl/smc_afifo.v",
    "rtl/smc_rstctl.v",
    "rtl/smc_pixin.v",
    "rtl/smc_memport.v",
    "rtl/smc_front.v",
    "rtl/smc_inbank.v",
    "rtl/smc_dec.v",
    "rtl/smc_wgt.v",
    "rtl/smc_enc.v",
    "rtl/smc_lane.v",
    "rtl/smc_packer.v",
    "rtl/smc_outbank.v",
    "rtl/smc_comp.v",
    "rtl/lifou_smc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pix_clk",
      "period_ns": 21.367,
      "target_ns": 21.367
    },
    {
      "port": "mem_clk",
      "period_ns": 14.992,
      "target_ns": 14.992
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lifou_smc_tb",
    "files": [
      "tb/lifou_smc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=capacity",
      "+test=clamp",
      "+test=packets",
      "+test=map_errors",
      "+test=drops",
      "+test=fifo_full",
      "+test=stalls +case=basic +seed=1",
      "+test=stalls +case=workload +seed=2",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capacity_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
