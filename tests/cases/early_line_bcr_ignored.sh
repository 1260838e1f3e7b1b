make -s chains-rtl RTL_EDIT=tests/cases/early_line_bcr_ignored.sed 2>&1 | grep -q '^BENCH FAIL'
