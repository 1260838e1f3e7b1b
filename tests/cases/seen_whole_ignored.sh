make -s chains-rtl RTL_EDIT=tests/cases/seen_whole_ignored.sed CHAINS_TESTS=incomplete_status 2>&1 | grep -q '^BENCH FAIL'
