{
  "top": "umbrail_xbar",
  "files": [
    "rtl/umb_pkg.sv",
    "rtl/umb_sram_128x64.sv",
    "rtl/umb_clock_gate.sv",
    "rtl/umb_sync.sv",
    "rtl/umb_reset_sync.sv",
    "rtl/umb_route.sv",
    "rtl/umb_input_buffer.sv",
    "rtl/umb_split_table.sv",
    "rtl/umb_reorder_buffer.sv",
    "rtl/umb_cpu_port.sv",
    "rtl/umb_link_port.sv",
    "rtl/umb_switch_alloc.sv",
    "rtl/umb_crossbar.sv",
    "rtl/umb_reg_port.sv",
    "rtl/umb_reg_file.sv",
    "rtl/umb_pass_through.sv",
    "rtl/umbrail_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "umbrail_xbar_tb",
    "files": [
      "tb/umb_tb_pkg.sv",
      "tb/umb_ref_model.sv",
      "tb/umb_cpu_partner.sv",
      "tb/umb_link_partner.sv",
      "tb/umbrail_xbar_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=permutation",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=misses",
      "+test=credits",
      "+test=reg_traffic",
      "+test=four_readers",
      "+test=req_out_stall",
      "+test=mixed_windows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umbrail_xbar/setup.tcl",
    "sdc": [
      "constraints/umbrail_xbar_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of the Godson-2E Multiprocessor Chipset"
    ]
  }
}
