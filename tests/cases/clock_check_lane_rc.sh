make -s clock-check SPEF_EDIT=tests/cases/lane_rc_high.sed 2>&1 | grep -q '^FAIL clk_lhc: '
