{
  "top": "nds_part",
  "files": [
    "rtl/nds_pkg.sv",
    "rtl/nds_bank_arb.sv",
    "rtl/nds_icg.sv",
    "rtl/nds_fill_rx.sv",
    "rtl/nds_miss_tx.sv",
    "rtl/nds_sram_64x21.sv",
    "rtl/nds_sram_64x256.sv",
    "rtl/nds_node_cache.sv",
    "rtl/nds_pend_table.sv",
    "rtl/nds_reader_port.sv",
    "rtl/nds_unpack_axis.sv",
    "rtl/nds_unpack_bound.sv",
    "rtl/nds_unpack_child.sv",
    "rtl/nds_unpack.sv",
    "rtl/nds_part.sv"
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
      "rtl/nds_axi_rd.sv",
      "rtl/nds_sync.sv",
      "rtl/nds_clk_rst.sv",
      "rtl/nds_csr.sv",
      "rtl/nds_fill_bus.sv",
      "rtl/nds_fill_tracker.sv",
      "rtl/nds_sram_256x128.sv",
      "rtl/nds_sram_256x32.sv",
      "rtl/nds_line_cache.sv",
      "rtl/nds_miss_arb.sv",
      "rtl/nds_tex_stage.sv",
      "rtl/nds_top.sv",
      "tb/nds_tb_pkg.sv",
      "tb/nds_tb_reader.sv",
      "tb/nds_tb_mem.sv",
      "tb/nds_tb.sv"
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
      "+test=arb_base"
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
