make -s reset-release TOP_EDIT=tests/cases/reset_release_lane1_port.sed 2>&1 | grep -q '^FAIL [0-9]* reset ends are reached by no release flop'
