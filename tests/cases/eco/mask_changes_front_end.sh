# a shape added on Activ must fail the mask change list of a metal-only release
mkdir -p build/checks/cases
${PYTHON_EXE:-python3} - <<'LAYOUT' || exit 1
import klayout.db as db

for name, extra in (("mask_old", False), ("mask_new", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hre_lane")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 1000))
    top.shapes(layout.layer(5, 0)).insert(db.Box(900, -200, 1030, 1200))
    top.shapes(layout.layer(30, 0)).insert(db.Box(0, 2000, 8000, 2200))
    if extra:
        top.shapes(layout.layer(1, 0)).insert(db.Box(4000, 0, 5000, 1000))
        top.shapes(layout.layer(30, 0)).insert(db.Box(0, 2480, 8000, 2680))
    layout.write(f"build/checks/cases/{name}.gds")
LAYOUT
${PYTHON_EXE:-python3} scripts/mask_changes.py build/checks/cases/mask_old.gds build/checks/cases/mask_new.gds \
  --out build/checks/cases/mask_changes_front_end.txt
test $? -eq 1 && grep -q '^FAIL mask changes: changed shapes on layers other than metal and via: Activ.drawing (1/0) 1;' \
  build/checks/cases/mask_changes_front_end.txt
