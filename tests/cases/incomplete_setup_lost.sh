make -s chains-rtl RTL_EDIT=tests/cases/incomplete_setup_lost.sed 2>&1 | grep -q '^BENCH FAIL'
