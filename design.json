{
  "top": "ranohira_dsp",
  "files": [
    "rtl/ranohira_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/program_ram.sv",
    "rtl/table_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/operand_select.sv",
    "rtl/register_file.sv",
    "rtl/alu_unit.sv",
    "rtl/mac_multiplier.sv",
    "rtl/mac_readout.sv",
    "rtl/mac_unit.sv",
    "rtl/load_store_unit.sv",
    "rtl/execute_stage.sv",
    "rtl/front_end.sv",
    "rtl/run_control.sv",
    "rtl/sample_fifo.sv",
    "rtl/result_fifo.sv",
    "rtl/host_loader.sv",
    "rtl/command_sender.sv",
    "rtl/command_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/status_receiver.sv",
    "rtl/ring_node.sv",
    "rtl/ranohira_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ranohira_dsp_tb",
    "files": [
      "tb/ranohira_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=units",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=streams +seed=3",
      "+test=host",
      "+test=ring",
      "+test=breakpoints",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=workload",
      "+test=restart +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ranohira_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Space Exploration for an Embedded Processor with Flexible Datapath Interconnect"
    ]
  }
}
