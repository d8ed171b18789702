{
 "groups": [
  {"name": "u_cfg_ctrl.state", "width": 3, "value": 1},
  {"name": "u_cfg_ctrl.request_addr", "width": 16, "value": 1},
  {"name": "u_reset_ctrl.u_core_sync.stage2", "value": 1},
  {"name": "u_reset_ctrl.u_ring_in_core_sync.stage2", "value": 1},
  {"name": "u_cfg_ctrl.request_write", "value": 0},
  {"name": "s_axis_tvalid", "value": 1},
  {"name": "u_dispatch.s_axis_tready", "value": 1}
 ],
 "points": [
  {"name": "keep0", "expr": "v('s_axis_tkeep[0]')", "required": true},
  {"name": "keep1", "expr": "v('s_axis_tkeep[1]')", "required": true},
  {"name": "keep2", "expr": "v('s_axis_tkeep[2]')", "required": true},
  {"name": "keep3", "expr": "v('s_axis_tkeep[3]')", "required": true},
  {"name": "keep4", "expr": "v('s_axis_tkeep[4]')", "required": true},
  {"name": "keep5", "expr": "v('s_axis_tkeep[5]')", "required": true},
  {"name": "keep6", "expr": "v('s_axis_tkeep[6]')", "required": true},
  {"name": "keep7", "expr": "v('s_axis_tkeep[7]')", "required": true},
  {"name": "accept", "expr": "v('s_axis_tvalid') & v('u_dispatch.s_axis_tready')", "required": true},
  {"name": "core_up", "expr": "v('u_reset_ctrl.u_core_sync.stage2')", "required": true},
  {"name": "ring_up", "expr": "v('u_reset_ctrl.u_ring_in_core_sync.stage2')", "required": true},
  {"name": "execute", "expr": "eq('u_cfg_ctrl.state', 3, 1)", "required": true},
  {"name": "status", "expr": "eq('u_cfg_ctrl.request_addr', 16, 1)", "required": true},
  {"name": "write", "expr": "v('u_cfg_ctrl.request_write')", "required": true},
  {"name": "wdata16", "expr": "v('u_cfg_ctrl.request_wdata[16]')", "required": true}
 ],
 "gates": [
  {"name": "keep1_n", "kind": "inv", "inputs": {"A": "keep1"}},
  {"name": "keep2_n", "kind": "inv", "inputs": {"A": "keep2"}},
  {"name": "keep3_n", "kind": "inv", "inputs": {"A": "keep3"}},
  {"name": "keep4_n", "kind": "inv", "inputs": {"A": "keep4"}},
  {"name": "keep5_n", "kind": "inv", "inputs": {"A": "keep5"}},
  {"name": "keep6_n", "kind": "inv", "inputs": {"A": "keep6"}},
  {"name": "keep7_n", "kind": "inv", "inputs": {"A": "keep7"}},
  {"name": "keep0_port", "kind": "buf", "inputs": {"A": "keep0"}},
  {"name": "hole12", "kind": "oai22", "inputs": {"A1": "keep0_port", "A2": "keep1_n", "B1": "keep1", "B2": "keep2_n"}},
  {"name": "hole34", "kind": "oai22", "inputs": {"A1": "keep2", "A2": "keep3_n", "B1": "keep3", "B2": "keep4_n"}},
  {"name": "hole56", "kind": "oai22", "inputs": {"A1": "keep4", "A2": "keep5_n", "B1": "keep5", "B2": "keep6_n"}},
  {"name": "hole7", "kind": "oai22", "inputs": {"A1": "keep6", "A2": "keep7_n", "B1": "keep0_port", "B2": "keep0_port"}},
  {"name": "legal_low", "kind": "nor2", "inputs": {"A": "hole12", "B": "hole34"}},
  {"name": "legal_high", "kind": "nor2", "inputs": {"A": "hole56", "B": "hole7"}},
  {"name": "keep_set", "kind": "aoi22", "inputs": {"A1": "legal_low", "A2": "legal_high", "B1": "~accept", "B2": "~accept"}},
  {"name": "status_write", "kind": "nor2", "inputs": {"A": "~status", "B": "~write"}},
  {"name": "execute_ring_n", "kind": "nand2", "inputs": {"A": "execute", "B": "ring_up"}},
  {"name": "clear_bit", "kind": "nor2", "inputs": {"A": "~wdata16", "B": "execute_ring_n"}},
  {"name": "clear_n", "kind": "nand2", "inputs": {"A": "status_write", "B": "clear_bit"}},
  {"name": "clear", "kind": "inv", "inputs": {"A": "clear_n"}},
  {"name": "keep_hold", "kind": "nor2", "inputs": {"A": "keep_error_n", "B": "clear"}},
  {"name": "keep_next", "kind": "ao22", "inputs": {"A1": "core_up", "A2": "keep_set", "B1": "core_up", "B2": "keep_hold"}},
  {"name": "status_read", "kind": "nor2", "inputs": {"A": "~status", "B": "write"}},
  {"name": "up_execute_n", "kind": "nand2", "inputs": {"A": "core_up", "B": "execute"}},
  {"name": "flag_ready", "kind": "nor2", "inputs": {"A": "up_execute_n", "B": "keep_error_n"}},
  {"name": "flag_read_n", "kind": "nand2", "inputs": {"A": "status_read", "B": "flag_ready"}},
  {"name": "read_word", "kind": "ao22", "inputs": {"A1": "read_old", "A2": "flag_read_n", "B1": "read_old", "B2": "flag_read_n"}}
 ],
 "flop": {"name": "keep_error", "data": "keep_next", "output": "keep_error_n", "register": "u_cfg_ctrl.keep_error"},
 "rewire": {"register": "u_cfg_ctrl.rsp_rdata[16]", "register_pin": "D", "driver_pin": "A2", "old": "read_old", "new": "read_word"}
}
