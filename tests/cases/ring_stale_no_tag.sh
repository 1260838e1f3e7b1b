make -s ring-stale-rtl RTL_EDIT=tests/cases/ring_stale_no_tag.sed 2>&1 | grep -q '^RING STALE FAIL'
