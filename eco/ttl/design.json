{
  "top": "terryn_spp",
  "files": [
    "build/ttl/src/rtl/spp_clock_gate.sv",
    "build/ttl/src/rtl/spp_gated_reg.sv",
    "build/ttl/src/rtl/spp_sync2.sv",
    "build/ttl/src/rtl/spp_reset.sv",
    "build/ttl/src/rtl/spp_ingress.sv",
    "build/ttl/src/rtl/spp_delay_line.sv",
    "build/ttl/src/rtl/spp_parser.sv",
    "build/ttl/src/rtl/spp_ram_path.sv",
    "build/ttl/src/rtl/spp_ram_hop.sv",
    "build/ttl/src/rtl/spp_ram_template.sv",
    "build/ttl/src/rtl/spp_lookup.sv",
    "build/ttl/src/rtl/spp_tlv_walker.sv",
    "build/ttl/src/rtl/spp_edit_control.sv",
    "build/ttl/src/rtl/spp_csum.sv",
    "build/ttl/src/rtl/spp_rewrite.sv",
    "build/ttl/src/rtl/spp_egress.sv",
    "build/ttl/src/rtl/terryn_spp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "terryn_spp_tb",
    "files": [
      "build/ttl/src/tb/terryn_spp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ttl/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=encaps",
      "+test=strips",
      "+test=lookup",
      "+test=outer",
      "+test=exceptions",
      "+test=config",
      "+test=reset_egress",
      "+test=reset_traffic",
      "+test=random",
      "+test=sweep",
      "+test=walks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ttl/src/model/spp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/terryn_spp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
