make -s reset-check-rtl RTL_EDIT=tests/cases/reset_ro_valid.sed 2>&1 | grep -q '^UNKNOWN ro_valid'
