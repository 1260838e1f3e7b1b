# a record store turned to R0 in the settings must fail the floorplan check
python3 scripts/check_floorplan.py --settings flow/hre_lane.tcl tests/cases/floorplan_store_r0.tcl > build/hre_lane/case_floorplan_settings.out; test $? -eq 1 && grep -q '^FAIL  settings: store_orientation R0' build/hre_lane/case_floorplan_settings.out
