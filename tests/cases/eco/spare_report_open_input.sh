# a spare in use in the ECO's lane whose input has lost its net must fail the spare report
make -s build/hre_lane_eco/final.def || exit 1
dir=build/checks/cases/${CASE:-spare_report_open_input}
mkdir -p $dir
sed -f tests/cases/spare_report_open_input.sed build/hre_lane_eco/final.def > $dir/lane.def || exit 1
! cmp -s build/hre_lane_eco/final.def $dir/lane.def || { echo "FAIL the edit changes nothing"; exit 1; }
python3 scripts/spare_report.py --level hre_lane --def $dir/lane.def > $dir/report.txt
test $? -eq 1 && grep -q '^FAIL  every input of a used spare is connected (1 left open' $dir/report.txt
