${PYTHON_EXE:-python3} scripts/tm2_spacing.py tests/cases/tm2_close_straps.def | grep -q '^FAIL TM2.bR'
