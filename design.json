{
  "top": "tartu_sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_apb_bridge.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_command_tracker.sv",
    "rtl/sch_descriptor_store.sv",
    "rtl/sch_dispatcher.sv",
    "rtl/sch_free_slots.sv",
    "rtl/sch_group_queues.sv",
    "rtl/sch_inflight_table.sv",
    "rtl/sch_ingress.sv",
    "rtl/sch_list_engine.sv",
    "rtl/sch_list_manager.sv",
    "rtl/sch_march_sequencer.sv",
    "rtl/sch_mbist.sv",
    "rtl/sch_memory_port.sv",
    "rtl/sch_port.sv",
    "rtl/sch_registers.sv",
    "rtl/sch_replicator.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_sram_2048x39.sv",
    "rtl/sch_sram_256x34.sv",
    "rtl/sch_sram_256x64.sv",
    "rtl/sch_sync_bit.sv",
    "rtl/sch_tag_switch.sv",
    "rtl/sch_tap.sv",
    "rtl/tartu_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.952, "target_ns": 0.952},
    {"port": "apb_clk", "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "tck",     "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tartu_sch_tb",
    "files": ["tb/sch_tb_pkg.sv", "tb/sch_tb_apb.sv", "tb/sch_tb_tap.sv", "tb/tartu_sch_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "data": ["tests/cases/errors.hex"],
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +fault_macro=5 +sram_fault=u_desc.g_bank[5].",
      "+test=resets",
      "+test=registers_tap",
      "+test=errors",
      "+test=link_macro",
      "+test=multicast",
      "+test=switching",
      "+test=hot_tags",
      "+test=stress",
      "+test=complete_burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_2048x39", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["sdc/tartu_sch_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
