make -s chains-1.4 2>&1 | grep -q '^BENCH FAIL'
