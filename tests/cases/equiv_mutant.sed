# the first NAND gate of the netlist becomes a NOR
0,/sg13g2_nand2_1 /s/sg13g2_nand2_1 /sg13g2_nor2_1 /
