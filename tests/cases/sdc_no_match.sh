make -s lane-checks CHECK_SDC=tests/cases/sdc_no_match.sdc 2>&1 | grep '^FAIL sdc_names'
