make -s sampling-spread LANE_EDIT=tests/cases/sampling_spread_slow_strip.sed 2>&1 | grep -q '^FAIL sampling spread at the slow corner'
