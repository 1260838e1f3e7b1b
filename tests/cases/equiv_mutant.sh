make -s lane-equiv EQUIV_EDIT=tests/cases/equiv_mutant.sed 2>&1 | grep '^FAIL equiv: exit [12]$'
