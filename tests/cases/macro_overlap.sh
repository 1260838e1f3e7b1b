make -s lane-checks CHECK_EDIT=tests/cases/macro_overlap.tcl 2>&1 | grep '^FAIL macros'
