# a spare flop that a change has clocked, with its scan enable still tied low
s/\.CLK(spare_03_low2)/.CLK(clknet_0_clk_lhc)/
