make -s flat-timing SPEF_EDIT=tests/cases/lane_rc_high.sed 2>&1 | grep -q '^clk_lhc  *setup  *-'
