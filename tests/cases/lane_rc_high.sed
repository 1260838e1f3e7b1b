/^\*DESIGN "hre_lane"/,/^\*C_UNIT/s/^\*C_UNIT 1 PF/*C_UNIT 3 PF/
