# a gate on a long Metal1 wire whose diode only Metal2 joins must leave an Ant.b_Metal1 marker in the strict deck
mkdir -p build/checks/cases
${PYTHON_EXE:-python3} - <<'LAYOUT' || exit 1
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("long_wire")


def box(key, left, bottom, right, top_edge):
    top.shapes(layout.layer(*key)).insert(db.Box(left, bottom, right, top_edge))


# gate and its long Metal1 wire
box((1, 0), 0, 0, 1000, 2000)
box((5, 0), 400, -200, 530, 2200)
box((5, 0), 400, 2200, 800, 2600)
box((6, 0), 520, 2320, 680, 2480)
box((8, 0), 400, 2200, 150000, 2600)

# diode joined to the wire over Metal2 only
box((1, 0), 160000, 0, 161000, 1000)
box((99, 31), 160000, 0, 161000, 1000)
box((6, 0), 160420, 420, 160580, 580)
box((8, 0), 160300, 300, 160700, 2600)
box((19, 0), 160400, 2300, 160590, 2490)
box((19, 0), 149700, 2300, 149890, 2490)
box((10, 0), 149600, 2200, 160700, 2600)
layout.write("build/checks/cases/antenna_long_wire.gds")
LAYOUT
${PYTHON_EXE:-python3} scripts/antenna_strict.py build/checks/cases/antenna_long_wire.gds long_wire \
  build/checks/cases/antenna_long_wire.lyrdb --work build/checks/cases/antenna > build/checks/cases/antenna_long_wire.out
test $? -eq 2 && grep -q '^Ant.b_Metal1  *1  *[0-9.]*  *200' build/checks/cases/antenna_long_wire.out
