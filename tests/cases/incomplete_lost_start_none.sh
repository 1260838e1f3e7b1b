make -s chains-rtl RTL_EDIT=tests/cases/incomplete_lost_start_none.sed 2>&1 | grep -q '^BENCH FAIL'
