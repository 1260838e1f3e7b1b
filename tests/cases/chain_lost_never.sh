make -s chains-rtl RTL_EDIT=tests/cases/chain_lost_never.sed 2>&1 | grep -q '^BENCH FAIL'
