{
  "top": "ranohira_dsp",
  "files": [
    "build/src/rtl/ranohira_pkg.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/synchronizer.sv",
    "build/src/rtl/reset_synchronizer.sv",
    "build/src/rtl/program_ram.sv",
    "build/src/rtl/table_ram.sv",
    "build/src/rtl/bank_ram.sv",
    "build/src/rtl/operand_select.sv",
    "build/src/rtl/register_file.sv",
    "build/src/rtl/alu_unit.sv",
    "build/src/rtl/mac_multiplier.sv",
    "build/src/rtl/mac_readout.sv",
    "build/src/rtl/mac_unit.sv",
    "build/src/rtl/load_store_unit.sv",
    "build/src/rtl/execute_stage.sv",
    "build/src/rtl/front_end.sv",
    "build/src/rtl/run_control.sv",
    "build/src/rtl/sample_fifo.sv",
    "build/src/rtl/result_fifo.sv",
    "build/src/rtl/host_loader.sv",
    "build/src/rtl/command_sender.sv",
    "build/src/rtl/command_receiver.sv",
    "build/src/rtl/status_sender.sv",
    "build/src/rtl/status_receiver.sv",
    "build/src/rtl/ring_node.sv",
    "build/src/rtl/ranohira_dsp.sv"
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
      "build/src/tb/ranohira_dsp_tb.sv"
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
