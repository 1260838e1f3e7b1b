make -s chains-rtl RTL_EDIT=tests/cases/seen_clear_any_write.sed CHAINS_TESTS=incomplete_status 2>&1 | grep -q '^BENCH FAIL'
