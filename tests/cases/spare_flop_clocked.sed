# a spare flop that a change has clocked, with its scan enable still tied low
s/\.CLK(spare_02_low4)/.CLK(clknet_0_clk_lhc)/
