make -s chains-rtl RTL_EDIT=tests/cases/incomplete_late_kept.sed 2>&1 | grep -q '^BENCH FAIL'
