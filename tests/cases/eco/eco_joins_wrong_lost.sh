# stage_lost of entry 0 read from a net of another function must fail the proof of the ECO's joins
make -s build/hre_lane/final.v || exit 1
dir=build/checks/cases/${CASE:-joins}
mkdir -p $dir
python3 - $dir <<'EDIT' || exit 1
import re
import sys
text = open("build/hre_lane/final.v").read()
lost = re.search(r"(u_window\.stage_lost\[0\]\$_DFF_PN0_\s*\(.*?\.D\()([^()]*?)(\))", text, re.S)
past = re.search(r"u_window\.stage_past\[0\]\$_DFF_PN0_\s*\(.*?\.D\(([^()]*?)\)", text, re.S)
text = text[:lost.start(2)] + past.group(1).strip() + text[lost.end(2):]
open(sys.argv[1] + "/lane.v", "w").write(text)
EDIT
python3 flow/eco_joins.py $dir/lane.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $dir/joins.tcl $dir/parameters.txt $dir/past.sv 2>&1 | grep -q '^FAILED: entry 0: D of stage_lost is lost_now'
