make -s chains-rtl RTL_EDIT=tests/cases/incomplete_sent_absent.sed 2>&1 | grep -q '^BENCH FAIL'
