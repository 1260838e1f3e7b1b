#!/bin/bash
# the kit's Metal1 rules on the layout of one run of the case, in the folder given
set -euo pipefail
case_dir=$1
platform=$FLOW_HOME/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}

$python flow/merge_gds.py $case_dir/case.def $case_dir/case.gds $platform/sg13g2.lyt \
  --lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef --gds $platform/gds/sg13g2_stdcell.gds \
  2>&1 | grep -v '^Warning'
rm -rf $case_dir/drc
# the deck exits 1 where it finds markers; its report is read below
$python $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$case_dir/case.gds --topcell=decap_case \
  --table=metal1 --run_dir=$case_dir/drc > $case_dir/drc.log 2>&1 || true
grep -q 'Total DRC Run time' $case_dir/drc.log || { echo "the deck did not finish, see $case_dir/drc.log"; exit 1; }
$python tests/decap/markers.py $case_dir/drc/*.lyrdb
