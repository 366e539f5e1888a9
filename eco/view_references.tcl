# The registers of release 1.0's views
clk {u_banks\/g_macro[2].addr_q[6]$_DFFE_PP_/CLK}
ring_clk {u_ring_node\/config_acknowledge$_DFF_P_/CLK}
