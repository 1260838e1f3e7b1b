make -s chains-rtl RTL_EDIT=tests/cases/chain_fresh_kept.sed 2>&1 | grep -q '^BENCH FAIL'
