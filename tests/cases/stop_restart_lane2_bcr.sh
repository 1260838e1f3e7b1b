make -s stop-restart-netlist STOP_SEEDS=1 TOP_EDIT=tests/cases/stop_restart_lane2_bcr.sed 2>&1 | grep -q '^seed 1: FAIL'
