make -s chains-rtl RTL_EDIT=tests/cases/incomplete_word_bits.sed 2>&1 | grep -q '^BENCH FAIL'
