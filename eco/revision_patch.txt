# TAPS
# Nets of the 1.2 netlist that the fix reads, each with the pin that drives it in 1.2.
tap ring_data_3        net10556        input10556/Y
tap ring_reset_n       _09562_         _46353_/Y
tap control_load       _09680_         _46471_/Y
tap control_hold       _09681_         _46472_/Y
tap snapshot_load      net6519         rebuffer6519/Y
tap snapshot_hold      _44602_         _78601_/Y
tap copy_load          _44674_         _78673_/Y
tap copy_clear_n       net6526         rebuffer6526/Y
tap strobe_nonempty    _45462_         _79449_/Y
tap mismatch_pattern   _45463_         _79450_/Y
tap read_take          net6525         rebuffer6525/Y
tap read_keep          _09641_         _46432_/Y
tap address_control    _09635_         _46426_/Y
tap address_high_zero  _09571_         _46362_/Y
tap address_3_n        _07932_         u_ring_node/address[3]$_DFFE_PP_/QN
tap address_2_n        _07931_         u_ring_node/address[2]$_DFFE_PP_/QN
tap address_1          _09581_         _46372_/Y
tap address_0          _09572_         _46363_/Y
tap read_bit_0         _09642_         _46433_/Y
tap read_bit_1         _09647_         _46438_/Y
tap read_bit_3         eco11_selected  eco11_select/Y
tap response_high      _09568_         _46359_/Y
tap response_read      _09576_         _46367_/Y
tap out_bit_0          _09588_         _46379_/Y

# REGISTERS
# Each takes a single spare flip-flop on its clock, the one nearest the named 1.2 register. The source
# <name>_n is the spare's QN.
register control_3     u_ring_node/control[3]$_DFFE_PP_     ring_clk  u_ring_node/control[2]$_DFFE_PP_
register snapshot_35   u_ring_node/snapshot[35]$_DFFE_PP_   ring_clk  u_ring_node/snapshot[34]$_DFFE_PP_
register copy_35       u_core_config/copy[35]$_DFFE_PP_     clk       u_core_config/copy[34]$_DFFE_PP_

# SITE
# Spares come from the west strip of the ring node, the core configuration and the command checks (um).
site 0 0 14 80

# SPARES SET ASIDE
# The output of spare_2_inv_0 can only be reached across the CLK via of event_acknowledge[1], which abuts it,
# and the router moved that via when the inverter was used.
avoid spare_2_inv_0

# GATES
# name, function and inputs; low and high are the island's ties. The output is net eco13_<name>.
gate control_data_n    NAND2  A=ring_data_3 B=ring_reset_n
gate control_next      AOI22  A1=control_load A2=control_data_n B1=control_hold B2=control_3_n
gate snapshot_next     OAI22  A1=snapshot_hold A2=control_3_n B1=snapshot_load B2=snapshot_35_n
gate copy_data_n       NAND2  A=copy_load B=copy_clear_n
gate copy_next         OAI22  A1=copy_data_n A2=snapshot_35_n B1=copy_load B2=copy_35_n
gate empty_flagged     NOR2   A=strobe_nonempty B=copy_35_n
gate mismatch_any_n    NOR2   A=mismatch_pattern B=empty_flagged
gate mismatch_any      INV    A=mismatch_any_n
gate control_read_n    NAND2  A=read_take B=address_control
gate read_bit_3_n      INV    A=read_bit_3
gate read_next_3       OAI22  A1=control_read_n A2=control_3_n B1=read_bit_3_n B2=low
gate revision_low_n    NAND2  A=address_high_zero B=address_3_n
gate revision_high     NOR2   A=revision_low_n B=address_2_n
gate revision_bottom   NOR2   A=address_1 B=address_0
gate revision_n        NAND2  A=revision_high B=revision_bottom
gate revision_take     NOR2   A=revision_n B=read_keep
gate read_next_0_n     NOR2   A=read_bit_0 B=revision_take
gate read_next_0       INV    A=read_next_0_n
gate read_next_1_n     NOR2   A=read_bit_1 B=revision_take
gate read_next_1       INV    A=read_next_1_n
gate response_high_n   NAND2  A=response_high B=response_read
gate revision_out      NOR2   A=revision_n B=response_high_n
gate out_next_0_n      NOR2   A=out_bit_0 B=revision_out
gate out_next_0        INV    A=out_next_0_n

# PINS
# Register data pins of 1.2 and of the spares, and the mismatch gate's input, moved to the fix's nets.
pin control_3/D                           control_next
pin snapshot_35/D                         snapshot_next
pin copy_35/D                             copy_next
pin _79451_/A1                            mismatch_any
pin u_ring_node/read_low[3]$_DFFE_PP_/D   read_next_3
pin u_ring_node/read_low[0]$_DFFE_PP_/D   read_next_0
pin u_ring_node/read_low[1]$_DFFE_PP_/D   read_next_1
pin u_ring_node/out_data[0]$_SDFF_PP0_/D  out_next_0
