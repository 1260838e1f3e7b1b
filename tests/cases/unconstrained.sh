make -s lane-checks CHECK_SDC=tests/cases/unconstrained.sdc 2>&1 | grep '^FAIL constrained'
