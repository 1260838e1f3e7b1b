make -s chains-rtl RTL_EDIT=tests/cases/closing_whole_fresh.sed CHAINS_TESTS=closing_slot 2>&1 | grep -q '^BENCH FAIL'
