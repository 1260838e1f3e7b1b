make -s chains-rtl RTL_EDIT=tests/cases/early_load_stage4.sed 2>&1 | grep -q '^BENCH FAIL'
