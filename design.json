{
  "top": "beluga_stm",
  "files": [
    "rtl/bstm_reset_sync.sv",
    "rtl/bstm_clock_gate.sv",
    "rtl/bstm_sram_256x128.sv",
    "rtl/bstm_sram_256x64.sv",
    "rtl/bstm_sram_256x32.sv",
    "rtl/bstm_first_set.sv",
    "rtl/bstm_match_compare.sv",
    "rtl/bstm_add_select.sv",
    "rtl/bstm_port_buffer.sv",
    "rtl/bstm_release_buffer.sv",
    "rtl/bstm_window.sv",
    "rtl/bstm_append_fifo.sv",
    "rtl/bstm_result_fifo.sv",
    "rtl/bstm_spill.sv",
    "rtl/bstm_unexp.sv",
    "rtl/bstm_order.sv",
    "rtl/bstm_intake.sv",
    "rtl/bstm_counter.sv",
    "rtl/bstm_tx.sv",
    "rtl/bstm_regs_counter.sv",
    "rtl/bstm_regs_axi.sv",
    "rtl/bstm_regs_core.sv",
    "rtl/bstm_regs.sv",
    "rtl/beluga_stm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_axi",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beluga_stm_tb",
    "files": [
      "model/bstm_model.sv",
      "tb/beluga_stm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review",
      "+test=second",
      "+test=murphi",
      "+test=registers",
      "+test=resets",
      "+test=full_list",
      "+test=counter_read",
      "+test=append_room"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bstm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beluga_stm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
