{
  "net_prefix": "eco_relu_",
  "spare_prefix": "spare_",
  "constants": {"scan_en": 0},
  "outputs_not_compared": ["scan_out"],
  "seed": 1,
  "registers": [
    {"name": "u_ctrl.pending_relu", "data": "u_ahb.access_wdata[8]",
     "near": "u_ctrl.pending_shift[0]", "cone": ["u_ctrl.pending_shift[0]", "u_ctrl.pending_shift[5]"]},
    {"name": "u_ctrl.relu", "data": "u_ctrl.pending_relu",
     "near": "u_ctrl.shift[0]", "cone": ["u_ctrl.shift[0]", "u_ctrl.shift[5]"]},
    {"name": "u_engine.u_requant.relu_active", "data": "u_ctrl.relu",
     "near": "u_engine.u_requant.shift_active[0]",
     "cone": ["u_engine.u_requant.shift_active[0]", "u_engine.u_requant.drain_run", "u_ctrl.shift[0]"]}
  ],
  "changed": [
    {"name": "u_ctrl.access_rdata[8]", "cone": ["u_ctrl.access_rdata[0]", "u_ctrl.access_rdata[5]", "u_ctrl.access_rdata[8]"],
     "uses": ["u_ctrl.pending_relu"]},
    {"name": "u_ahb.ahb_rdata[8]", "cone": ["u_ahb.ahb_rdata[8]", "u_ahb.ahb_rdata[1]", "u_ahb.ahb_rdata[9]"]},
    {"name": "u_ahb.ahb_rdata[9]", "cone": ["u_ahb.ahb_rdata[9]", "u_ahb.ahb_rdata[1]", "u_ahb.ahb_rdata[8]"]}
  ],
  "cuts": [
    {"value": "u_engine.u_requant.g_bank[0].u_lane.out_value", "width": 8, "sign": 7,
     "enable": "u_engine.u_requant.relu_active", "consumers": "^u_engine\\.u_requant\\.(assembly|fifo_data)\\["},
    {"value": "u_engine.u_requant.g_bank[1].u_lane.out_value", "width": 8, "sign": 7,
     "enable": "u_engine.u_requant.relu_active", "consumers": "^u_engine\\.u_requant\\.(assembly|fifo_data)\\["}
  ]
}
