make -s flat-timing TOP_EDIT=tests/cases/scan_lane2_enable.sed 2>&1 | grep -q '^FAIL [0-9]* scan enables are not held high in shift'
