{
  "top": "nds_part",
  "files": [
    "build/eco/rtl/nds_pkg.sv",
    "build/eco/rtl/nds_bank_arb.sv",
    "build/eco/rtl/nds_icg.sv",
    "build/eco/rtl/nds_fill_rx.sv",
    "build/eco/rtl/nds_miss_tx.sv",
    "build/eco/rtl/nds_sram_64x21.sv",
    "build/eco/rtl/nds_sram_64x256.sv",
    "build/eco/rtl/nds_node_cache.sv",
    "build/eco/rtl/nds_pend_table.sv",
    "build/eco/rtl/nds_reader_port.sv",
    "build/eco/rtl/nds_unpack_axis.sv",
    "build/eco/rtl/nds_unpack_bound.sv",
    "build/eco/rtl/nds_unpack_child.sv",
    "build/eco/rtl/nds_unpack.sv",
    "build/eco/rtl/nds_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nds_tb",
    "files": [
      "build/eco/rtl/nds_axi_rd.sv",
      "build/eco/rtl/nds_sync.sv",
      "build/eco/rtl/nds_clk_rst.sv",
      "build/eco/rtl/nds_csr.sv",
      "build/eco/rtl/nds_fill_bus.sv",
      "build/eco/rtl/nds_fill_tracker.sv",
      "build/eco/rtl/nds_sram_256x128.sv",
      "build/eco/rtl/nds_sram_256x32.sv",
      "build/eco/rtl/nds_line_cache.sv",
      "build/eco/rtl/nds_miss_arb.sv",
      "build/eco/rtl/nds_tex_stage.sv",
      "build/eco/rtl/nds_top.sv",
      "build/eco/tb/nds_tb_pkg.sv",
      "build/eco/tb/nds_tb_reader.sv",
      "build/eco/tb/nds_tb_mem.sv",
      "build/eco/tb/nds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_blocks.hex",
      "tests/cases/decode_nodes.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=fill_stream",
      "+test=merge,full",
      "+test=same_set",
      "+test=axi_order +seed=1",
      "+test=axi_order +seed=2",
      "+test=axi_error",
      "+test=reset_core,reset_lite",
      "+test=invalidate",
      "+test=csr",
      "+test=arb_revised",
      "+test=arb_bound"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nds_format.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/macros/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram7_64x21",
      "model": [
        "tb/macros/fakeram7_64x21.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/macros/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nds_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_reads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
