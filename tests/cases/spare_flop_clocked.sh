# a spare flop put on the lane's clock, its scan enable still tied, must fail flat timing in shift
make -s flat-timing LANE_EDIT=tests/cases/spare_flop_clocked.sed 2>&1 | grep -q '^FAIL [0-9]* scan enables are not held high in shift, such as .*spare_02_23/SCE'
