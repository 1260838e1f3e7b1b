make -s chains-rtl RTL_EDIT=tests/cases/incomplete_lost_cut_none.sed 2>&1 | grep -q '^BENCH FAIL'
