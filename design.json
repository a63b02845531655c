{
  "top": "btb",
  "files": [
    "rtl/btb_sync.v",
    "rtl/btb_clock_gate.v",
    "rtl/btb_sram.v",
    "rtl/btb_scanner_adder.v",
    "rtl/btb_scanner_compound_adder.v",
    "rtl/btb_scanner_lane.v",
    "rtl/btb_scanner_merge.v",
    "rtl/btb_scanner_pack.v",
    "rtl/btb_scanner_rank.v",
    "rtl/btb_scanner_select.v",
    "rtl/btb_scanner.v",
    "rtl/btb_bank_entry.v",
    "rtl/btb_bank_l1.v",
    "rtl/btb_bank_round_robin.v",
    "rtl/btb_bank_slot_select.v",
    "rtl/btb_bank_way_select.v",
    "rtl/btb_bank.v",
    "rtl/btb_insert_scheduler.v",
    "rtl/btb_page_encode.v",
    "rtl/btb_page_table.v",
    "rtl/btb_predict.v",
    "rtl/btb_prefix_or.v",
    "rtl/btb_register_bridge.v",
    "rtl/btb_registers.v",
    "rtl/btb_reset.v",
    "rtl/btb_sweep.v",
    "rtl/btb_victim_select.v",
    "rtl/btb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "model/btb_model.sv",
      "tb/btb_tb_if.sv",
      "tb/btb_bench.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=pages",
      "+test=encodings",
      "+test=registers",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=refill",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_model.sv",
  "macros": [
    "btb_scanner",
    "btb_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb/config.mk",
    "sdc": [
      "constraints/btb_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
