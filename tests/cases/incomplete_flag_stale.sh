make -s chains-rtl RTL_EDIT=tests/cases/incomplete_flag_stale.sed 2>&1 | grep -q '^BENCH FAIL'
