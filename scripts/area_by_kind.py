#!/usr/bin/env python3
"""Cell count and area of a placed sca database by kind of cell.

Run as: python3 scripts/area_by_kind.py build/flow/4_hold.odb
"""

import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__, *sys.argv[1:]])

# Name prefixes of the cells that the flow adds, by the stage that adds them
CLOCK_TREE = re.compile(r"(clkbuf|delaybuf|leaf_delay|sram_clock|clkload)")
REPAIR = re.compile(r"(place|rebuffer|fanout|wire|input|output|split|max_length|load_slew|scan_en)")


def kind_of(inst):
    master = inst.getMaster()
    cell = master.getName()
    name = inst.getName()
    if master.isBlock():
        return "SRAM macros"
    if "dfrbp" in cell:
        return "flops"
    if "slgcp" in cell:
        return "clock gates"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("reset_tree"):
        return "reset tree buffers"
    if REPAIR.match(name) and ("buf" in cell or "dlygate" in cell):
        return "repair and port buffers"
    return "logic"


def main(path):
    if not os.path.isfile(path):
        print(f"area_by_kind: FAIL (no database at {path})")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    area = collections.Counter()
    count = collections.Counter()
    for inst in db.getChip().getBlock().getInsts():
        cell = inst.getMaster().getName()
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        kind = kind_of(inst)
        master = inst.getMaster()
        area[kind] += master.getWidth() * master.getHeight() / 1e6
        count[kind] += 1
    if not count:
        print(f"area_by_kind: FAIL (no cells in {path})")
        return 1
    total = sum(area.values())
    print("| Kind | Cells | Area (um2) | Share |")
    print("|---|---|---|---|")
    for kind, value in area.most_common():
        print(f"| {kind} | {count[kind]:,} | {value:,.0f} | {100 * value / total:.1f}% |")
    print(f"| total | {sum(count.values()):,} | {total:,.0f} | 100% |")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: python3 scripts/area_by_kind.py PLACED.odb")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
