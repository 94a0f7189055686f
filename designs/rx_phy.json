{
  "top": "rx_phy",
  "files": [
    "rtl/cg_gate.sv",
    "rtl/mem_2p_128x64.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/rx_lane_fe.sv",
    "rtl/rx_am_engine.sv",
    "rtl/rx_xbar_order.sv",
    "rtl/rx_xbar_lane.sv",
    "rtl/rx_xbar_group.sv",
    "rtl/rx_xbar_port.sv",
    "rtl/rx_wr_xbar.sv",
    "rtl/rx_dsk_lane.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_descrambler.sv",
    "rtl/rx_rd_map.sv",
    "rtl/rx_rd.sv",
    "rtl/rx_phy_ctrl.sv",
    "rtl/rx_phy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rx_group_tb",
    "files": [
      "rtl/cdc_sync2.sv",
      "rtl/cdc_reset_sync.sv",
      "rtl/cdc_handshake.sv",
      "rtl/rx_oh_lock.sv",
      "rtl/rx_grp_deskew.sv",
      "rtl/rx_packer.sv",
      "rtl/rx_grp_ctrl.sv",
      "rtl/rx_grp_core.sv",
      "rtl/rx_grp_regs.sv",
      "rtl/rx_ahb_regs.sv",
      "rtl/rx_group.sv",
      "tb/rx_group_tb_pkg.sv",
      "tb/pcs_tx_model.sv",
      "tb/grp_scoreboard.sv",
      "tb/ahb_master.sv",
      "tb/rx_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors/smoke"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lane_skew",
      "+test=phy_skew",
      "+test=lane_map",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=7",
      "+test=bus",
      "+test=power",
      "+test=mbist",
      "+test=model"
    ],
    "instance": "dut.u_phy0"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxpcs/receive.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rx_phy/config.mk",
    "sdc": [
      "flow/rx_phy/func.sdc"
    ]
  },
  "goal": {
    "figure": "phy_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
