make -s chains-rtl RTL_EDIT=tests/cases/incomplete_never_set.sed 2>&1 | grep -q '^BENCH FAIL'
