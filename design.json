{
  "top": "pcl",
  "files": [
    "rtl/pcl_sram_256x128.sv",
    "rtl/pcl_sram_256x64.sv",
    "rtl/pcl_sram_256x32.sv",
    "rtl/pcl_sram_64x256.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_prefix_match.sv",
    "rtl/pcl_key_compare.sv",
    "rtl/pcl_child_address.sv",
    "rtl/pcl_pair_stage.sv",
    "rtl/pcl_node_stage.sv",
    "rtl/pcl_leaf_stage.sv",
    "rtl/pcl_search.sv",
    "rtl/pcl_trie_walk.sv",
    "rtl/pcl_port_label.sv",
    "rtl/pcl_proto_label.sv",
    "rtl/pcl_encoder.sv",
    "rtl/pcl_reset_pipe.sv",
    "rtl/pcl_ahb_regs.sv",
    "rtl/pcl_write_path.sv",
    "rtl/pcl_label_stage.sv",
    "rtl/pcl_tag_delay.sv",
    "rtl/pcl_top_tree.sv",
    "rtl/pcl_resolver.sv",
    "rtl/pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcl_tb",
    "files": [
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=full",
      "+test=ports",
      "+test=hosts",
      "+test=writes",
      "+test=clear",
      "+test=core_reset",
      "+test=fabric_reset +hclk_phase_ps=1100",
      "+test=first_access +hclk_phase_ps=650",
      "+test=wildcard",
      "+test=case +case=update +hclk_phase_ps=1530 +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rules.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "pcl_search",
    "pcl_encoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl/setup.tcl",
    "sdc": [
      "constraints/pcl_func.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A multi-pipeline architecture for high-speed packet classification (Pao and Lu), sections 1 and 2",
      "Range-enhanced packet classification to improve computational performance on field programmable gate array (Ponnuswamy and Devi), section 2"
    ]
  }
}
