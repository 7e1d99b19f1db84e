{
  "top": "cda",
  "files": [
    "rtl/cda_sync.sv",
    "rtl/cda_reset_sync.sv",
    "rtl/cda_clock_gate.sv",
    "rtl/cda_sram_512x64.sv",
    "rtl/cda_sram_256x48.sv",
    "rtl/cda_sram_512x32.sv",
    "rtl/cda_ring_node.sv",
    "rtl/cda_config_sync.sv",
    "rtl/cda_sample_in.sv",
    "rtl/cda_capture.sv",
    "rtl/cda_scrambler.sv",
    "rtl/cda_descrambler.sv",
    "rtl/cda_search.sv",
    "rtl/cda_rotator.sv",
    "rtl/cda_fwht.sv",
    "rtl/cda_corner_turn.sv",
    "rtl/cda_accumulator.sv",
    "rtl/cda_cordic.sv",
    "rtl/cda_divider.sv",
    "rtl/cda_decision.sv",
    "rtl/cda_reconstruct.sv",
    "rtl/cda_sequencer.sv",
    "rtl/cda_result_out.sv",
    "rtl/cda.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cda_tb",
    "files": ["tb/cda_tb_ports.sv", "tb/cda_tb_ring.sv", "tb/cda_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=edges",
      "+test=corners",
      "+test=tree",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=triggers",
      "+test=config_during",
      "+test=status",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "slot_cycles_at_32_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
