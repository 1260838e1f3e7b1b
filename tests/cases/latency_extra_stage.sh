make -s latency-rtl RTL_EDIT=tests/cases/latency_extra_stage.sed 2>&1 | grep -q '^LATENCY FAIL'
