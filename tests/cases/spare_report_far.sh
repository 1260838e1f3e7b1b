# a placed lane without the islands in and beside its sampler rows must fail the spare report on reach
rm -f build/hre_lane/case_spare_far.out
islands=$(awk '$2 ~ /^spare_[0-9]+_00$/ && $8 < 60000 { split($2, part, "_"); print part[2] }' build/hre_lane/place.def | paste -sd '|' -)
test -n "$islands" || exit 1
grep -Ev "^ *- spare_($islands)_" build/hre_lane/place.def > build/hre_lane/case_spare_far.def || exit 1
python3 scripts/spare_report.py --level hre_lane --def build/hre_lane/case_spare_far.def > build/hre_lane/case_spare_far.out; test $? -eq 1 && grep -q '^FAIL  every logic cell within 140 um of an island' build/hre_lane/case_spare_far.out
