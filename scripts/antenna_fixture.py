"""Three small layouts for the self-test of the strict antenna check.

Each holds an sg13g2_inv_1 whose input pin rises through a Via1 to a wide
Metal2 wire of 500 um2, some 2,000 times the inverter's gate area.
- bad: nothing else joins the wire.
- good: an sg13g2_antennanp joins the wire through a Via1 of its own, so
  that the diode protects the gate from Metal2 up.
- high: the diode joins the gate only through a Metal3 bridge, so the
  Metal2 wire is charged before the diode is connected. The kit's own deck
  counts this diode; the strict reading does not.
The strict check must fail bad and high and pass good.

Usage: antenna_fixture.py OUT_DIR   (writes bad.gds, good.gds and high.gds)
The cells' layouts and pin shapes are read from the kit's files at run time.
"""

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
CELLS_GDS = os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")
CELLS_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")

VIA1, METAL2, VIA2, METAL3 = (19, 0), (10, 0), (29, 0), (30, 0)
VIA_SIZE = 0.19


def pin_rect(lef_text, cell, pin):
    """First Metal1 rectangle of a pin in the cell library's LEF, in um."""
    macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (cell, cell), lef_text, re.S | re.M)
    if not macro:
        raise SystemExit("antenna_fixture: no macro %s in %s" % (cell, CELLS_LEF))
    block = re.search(r"PIN %s\n(.*?)END %s\n" % (pin, pin), macro.group(1), re.S)
    if not block:
        raise SystemExit("antenna_fixture: no pin %s of %s" % (pin, cell))
    rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block.group(1))
    if not rect:
        raise SystemExit("antenna_fixture: no shape for %s/%s" % (cell, pin))
    return [float(value) for value in rect.groups()]


def via_at(shapes, rect, dx):
    """A Via1 at the centre of a pin rectangle, shifted by dx."""
    x = (rect[0] + rect[2]) / 2 + dx
    y = (rect[1] + rect[3]) / 2
    half = VIA_SIZE / 2
    shapes.insert(db.DBox(x - half, y - half, x + half, y + half))
    return x, y


def join(shapes, points):
    """An L of 0.4 um wide metal from the first point to the last."""
    (x0, y0), (x1, y1) = points[0], points[-1]
    shapes.insert(db.DBox(min(x0, x1) - 0.2, y0 - 0.2, max(x0, x1) + 0.2, y0 + 0.2))
    shapes.insert(db.DBox(x1 - 0.2, min(y0, y1) - 0.2, x1 + 0.2, max(y0, y1) + 0.2))


def build(kind, path):
    cells = db.Layout()
    cells.read(CELLS_GDS)
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("fixture")
    with open(CELLS_LEF) as stream:
        lef_text = stream.read()

    names = ["sg13g2_inv_1"] + (["sg13g2_antennanp"] if kind != "bad" else [])
    offsets = {"sg13g2_inv_1": 0.0, "sg13g2_antennanp": 1.44}
    via1 = top.shapes(layout.layer(*VIA1))
    metal2 = top.shapes(layout.layer(*METAL2))
    points = []
    for name in names:
        source = cells.cell(name)
        if source is None:
            raise SystemExit("antenna_fixture: no cell %s in %s" % (name, CELLS_GDS))
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(offsets[name], 0.0)))
        points.append(via_at(via1, pin_rect(lef_text, name, "A"), offsets[name]))

    # Metal2 pads over the vias
    for x, y in points:
        metal2.insert(db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
    x_gate, y = points[0]
    if kind == "high":
        # The wire runs west from the gate alone; Via2 and Metal3 join the
        # diode's pad.
        metal2.insert(db.DBox(x_gate - 100.0, y - 2.5, x_gate - 1.0, y + 2.5))
        metal2.insert(db.DBox(x_gate - 1.0, y - 0.2, x_gate, y + 0.2))
        via2 = top.shapes(layout.layer(*VIA2))
        for x, y_pin in points:
            via2.insert(db.DBox(x - VIA_SIZE / 2, y_pin - VIA_SIZE / 2, x + VIA_SIZE / 2, y_pin + VIA_SIZE / 2))
        join(top.shapes(layout.layer(*METAL3)), points)
    else:
        # Metal2 joins the pads and runs east as the wide wire.
        join(metal2, points)
        metal2.insert(db.DBox(points[-1][0], y - 2.5, points[-1][0] + 100.0, y + 2.5))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for kind in ("bad", "good", "high"):
        build(kind, os.path.join(out, kind + ".gds"))


if __name__ == "__main__":
    main()
