make -s chains-rtl RTL_EDIT=tests/cases/early_keep_none.sed 2>&1 | grep -q '^BENCH FAIL'
