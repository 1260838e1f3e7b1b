# stream fresh read from a net of another function must fail the proof of the ECO's joins
make -s build/hre_lane/final.v || exit 1
mkdir -p build/checks/cases/joins
python3 - <<'EDIT' || exit 1
import re
text = open("build/hre_lane/final.v").read()
cell = re.search(r"(u_window\.start_fresh\$_DFF_PN0_\s*\(.*?\.D\()([^()]*?)(\))", text, re.S)
mark = re.search(r"u_window\.mark_cycles\[0\]\$_DFFE_PN0P_\s*\(.*?\.Q\(([^()]*?)\)", text, re.S)
text = text[:cell.start(2)] + mark.group(1).strip() + text[cell.end(2):]
open("build/checks/cases/joins/lane.v", "w").write(text)
EDIT
python3 flow/eco_joins.py build/checks/cases/joins/lane.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  build/checks/cases/joins/joins.tcl build/checks/cases/joins/parameters.txt 2>&1 | grep -q '^FAILED: stream_fresh'
