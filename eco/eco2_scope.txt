# registers whose next state the change alters; their data pins must differ
register spare_g103_flop_0
register u_cfg_ctrl.rsp_rdata[16]$_DFFE_PP_
# registers that take a clock in the change, with the clock port behind their tree
clock spare_g103_flop_0 core_clk
# output ports that those registers drive; these are read from the registers through
# the same cells as before, so their own compare points must stay equal
