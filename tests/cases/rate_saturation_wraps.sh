make -s rate-saturation RTL_EDIT=tests/cases/rate_saturation_wraps.sed 2>&1 | grep -q '^FAIL (simulation exit'
