make -s lane-checks CHECK_EDIT=tests/cases/supply_open.tcl 2>&1 | grep '^FAIL supply_pins'
