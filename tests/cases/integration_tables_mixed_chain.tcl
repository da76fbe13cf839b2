# Move one link input register of chain 0 onto a clk_core leaf net
set link_flop [$block findInst {g_link\[1\].u_link_input.valid_reg}]
set core_flop [$block findInst {u_hit_decoder.hit_data\[16\]_reg}]
set core_net [[$core_flop findITerm CLK] getNet]
[$link_flop findITerm CLK] disconnect
[$link_flop findITerm CLK] connect $core_net
