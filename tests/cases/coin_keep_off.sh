# without the copy of an entry about to be written, a queued read's entry must be seen written under it on the RTL
make -s regressions-rtl RTL_EDIT=tests/cases/coin_keep_off.sed REGRESSION_TESTS=coin_queue > /dev/null 2>&1
grep -q 'written under queued read' build/checks/$(sed -n "s/^RELEASE := //p" Makefile)/rtl/fault${CASE:+/$CASE}/regression_coin_queue.log
