make -s chains-rtl RTL_EDIT=tests/cases/early_keep_stage3.sed 2>&1 | grep -q '^BENCH FAIL'
