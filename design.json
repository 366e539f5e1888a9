{
  "top": "trogon_psw",
  "files": [
    "rtl/psw_synchronizer.v",
    "rtl/psw_reset_sync.v",
    "rtl/psw_core_reset.v",
    "rtl/psw_clock_gate.v",
    "rtl/psw_sram_256x64.v",
    "rtl/psw_round.v",
    "rtl/psw_lane.v",
    "rtl/psw_row_buffer.v",
    "rtl/psw_crossbar.v",
    "rtl/psw_correction_banks.v",
    "rtl/psw_output_packer.v",
    "rtl/psw_sequencer.v",
    "rtl/psw_core_config.v",
    "rtl/psw_ring_node.v",
    "rtl/trogon_psw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9435,
      "target_ns": 0.9435
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "trogon_psw_tb",
    "files": [
      "tb/psw_tb_reference.sv",
      "tb/trogon_psw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=1",
      "+test=status +seed=1",
      "+test=cases",
      "+test=status +seed=2 +test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/psw_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rebuild_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
