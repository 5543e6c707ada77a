{
  "top": "tte",
  "files": [
    "rtl/tte_pkg.sv",
    "rtl/tte.sv",
    "rtl/tte_buffer.sv",
    "rtl/tte_chunk.sv",
    "rtl/tte_egress.sv",
    "rtl/tte_frag.sv",
    "rtl/tte_ingress.sv",
    "rtl/tte_lookup.sv",
    "rtl/tte_mbist.sv",
    "rtl/tte_parse.sv",
    "rtl/tte_readout.sv",
    "rtl/tte_realign.sv",
    "rtl/tte_regport.sv",
    "rtl/tte_regs.sv",
    "rtl/tte_scrub.sv",
    "rtl/tte_sram_256x128.sv",
    "rtl/tte_sram_256x32.sv",
    "rtl/tte_sram_256x64.sv",
    "rtl/tte_sram_64x256.sv",
    "rtl/tte_sync.sv",
    "rtl/tte_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_tb",
    "files": [
      "tb/tte_frames.sv",
      "tb/tte_ref.sv",
      "tb/tte_stim.sv",
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers",
      "+test=reasm",
      "+test=timeout",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=bist_stuck +stuck=u_bank2_hi +stuck_addr=77 +stuck_bit=45 +stuck_val=1 +stuck2=u_bank0_hi +stuck2_addr=130 +stuck2_bit=100 +stuck2_val=0 +stuck3=u_context +stuck3_addr=20 +stuck3_bit=218 +stuck3_val=1",
      "+test=random +seed=7",
      "+test=bist_stuck +stuck=u_macro +stuck_addr=45 +stuck_bit=21 +stuck_val=0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tte_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
