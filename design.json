{
  "top": "terryn_spp",
  "files": [
    "rtl/spp_clock_gate.sv",
    "rtl/spp_gated_reg.sv",
    "rtl/spp_sync2.sv",
    "rtl/spp_reset.sv",
    "rtl/spp_ingress.sv",
    "rtl/spp_delay_line.sv",
    "rtl/spp_parser.sv",
    "rtl/spp_ram_path.sv",
    "rtl/spp_ram_hop.sv",
    "rtl/spp_ram_template.sv",
    "rtl/spp_lookup.sv",
    "rtl/spp_tlv_walker.sv",
    "rtl/spp_edit_control.sv",
    "rtl/spp_csum.sv",
    "rtl/spp_rewrite.sv",
    "rtl/spp_egress.sv",
    "rtl/terryn_spp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "terryn_spp_tb",
    "files": ["tb/terryn_spp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/spp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_2048x39", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/synth.mk", "sdc": ["constraints/terryn_spp_func.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
