# a window cut in the third's own cycle must keep its flag; without the stage_lost term it loses it
make -s chains-rtl RTL_EDIT=tests/cases/closing_pending_lost.sed CHAINS_TESTS=pending_cut 2>&1 | grep -q '^BENCH FAIL'
