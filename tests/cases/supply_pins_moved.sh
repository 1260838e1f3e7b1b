mkdir -p build/checks/cases
sed '/- VDD + NET VDD/,/- VSS/ s/( -61600 -533200 ) ( -58400 533200 )/( -31600 -533200 ) ( -28400 533200 )/' signoff/start/hre_lane.def > build/checks/cases/supply_moved.def
! cmp -s signoff/start/hre_lane.def build/checks/cases/supply_moved.def || exit 1
python3 scripts/supply_pins.py signoff/start/hre_lane.def build/checks/cases/supply_moved.def > build/checks/cases/supply_moved.out
test $? -eq 1 && grep -q '^FAIL  VDD: 1 shapes of the start missing, 1 new' build/checks/cases/supply_moved.out
