# a placed lane whose islands have lost their flops must fail the window table's neighbourhood
rm -f build/hre_lane/case_spare_no_flops.out
grep -v '^ *- spare_[0-9]*_[0-9]* sg13g2_sdfrbpq_1 ' build/hre_lane/place.def > build/hre_lane/case_spare_no_flops.def || exit 1
python3 scripts/spare_report.py --level hre_lane --def build/hre_lane/case_spare_no_flops.def > build/hre_lane/case_spare_no_flops.out; test $? -eq 1 && grep -q '^FAIL  sg13g2_sdfrbpq_1: 0 within 140 um of the window table, 3 needed' build/hre_lane/case_spare_no_flops.out
