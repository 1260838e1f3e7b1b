make -s chains-rtl RTL_EDIT=tests/cases/early_line_reset_cycle_kept.sed 2>&1 | grep -q '^BENCH FAIL'
