# a placed lane that has lost one spare island must fail the floorplan check
grep -v '^ *- spare_00_' build/hre_lane/place.def > build/hre_lane/case_spares.def && python3 scripts/check_floorplan.py --def build/hre_lane/case_spares.def > build/hre_lane/case_floorplan_spares.out; test $? -eq 1 && grep -q '^FAIL  the layout holds the [0-9]* spare cells' build/hre_lane/case_floorplan_spares.out
