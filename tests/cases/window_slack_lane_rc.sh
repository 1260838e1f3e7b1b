make -s window-slack SPEF_EDIT=tests/cases/lane_rc_high.sed 2>&1 | grep -q '^FAIL window selector setup slack at the slow corner'
