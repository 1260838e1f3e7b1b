[ "$(make -s scan-shift TOP_EDIT=tests/cases/scan_lane2_enable.sed 2>&1 | grep -c '^ *\(8\|9\) .* None$')" -eq 2 ]
