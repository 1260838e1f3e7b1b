make -s chains-rtl RTL_EDIT=tests/cases/closing_older_due_520.sed CHAINS_TESTS=closing_slot 2>&1 | grep -q '^BENCH FAIL'
