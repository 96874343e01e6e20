"""Hold a placed sca database to the floorplan targets.

Run as: python3 scripts/check_floorplan.py build/flow/3_place.odb
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # The database module lives inside OpenROAD, so run there.
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__, *sys.argv[1:]])

UTILISATION = 53.0
UTILISATION_TOLERANCE = 1.0
CHANNEL_UM = (90.0, 110.0)
CORRIDOR_UM = (15.0, 25.0)
PIN_SIDES = [
    (re.compile(r"(in_|scan_in)"), "west"),
    (re.compile(r"(out_|scan_out)"), "east"),
]
CHANNEL_CELLS = re.compile(r"sg13g2_(s?dfrbpq?_\d|tie(hi|lo)|buf_\d+|dlygate\w+|inv_\d+|antennanp|fill_\d|decap_\d)$")
# The clock gates of the read capture flops may follow them into the channel.
CAPTURE_GATE = re.compile(r"u_capture_gate/u_cell(_group\d)?$")
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal1"

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")


def report(name, failures):
    """One check over many objects, printing the first few that fail."""
    detail = f"{len(failures)} wrong: " + "; ".join(failures[:3]) if failures else ""
    check(name, not failures, detail)


def name_of(obj):
    return obj.getName().replace("\\", "")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(obj):
    box = obj.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def pin_edge(inst):
    """Side of the macro that holds its signal pins, from their mean position."""
    left, _, right, _ = box_of(inst)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "east" if right - mean < mean - left else "west"


def starting_cell(inst):
    """Cells of the scan netlist with its ties, leaving out repair buffers."""
    tie = inst.getMaster().getName().startswith("sg13g2_tie")
    return tie or str(inst.getSourceType()) not in ("TIMING", "DIST")


def main(path):
    if not os.path.isfile(path):
        print(f"FAIL  no database at {path}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    insts = list(block.getInsts())
    macros = sorted((inst for inst in insts if inst.getMaster().isBlock()), key=lambda inst: box_of(inst)[0])

    # Starting utilisation, on the grid stage's database where placement
    # starts if it lies beside, since setup repair resizes cells afterwards
    start_path = os.path.join(os.path.dirname(path), "2_5_pdn.odb")
    start_insts = insts
    if os.path.isfile(start_path):
        start_db = odb.dbDatabase.create()
        odb.read_db(start_db, start_path)
        start_insts = list(start_db.getChip().getBlock().getInsts())
    area = 0
    for inst in start_insts:
        master = inst.getMaster()
        if master.isBlock() or starting_cell(inst):
            area += master.getWidth() * master.getHeight()
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilisation = 100.0 * area / core_area
    check("starting utilisation", abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
          f"{utilisation:.1f}% against {UTILISATION:.0f} +/- {UTILISATION_TOLERANCE:.0f}%"
          f" ({os.path.basename(start_path) if start_insts is not insts else os.path.basename(path)})")

    width, height = core_box[2] - core_box[0], core_box[3] - core_box[1]
    check("outline 2:1, long axis east-west", abs(width / height - 2.0) < 0.02,
          f"core {um(block, width):.1f} x {um(block, height):.1f} um")

    # Macro orientation: upright strips along the north edge, pins to a channel
    check("SRAMs in facing pairs", len(macros) >= 2 and len(macros) % 2 == 0, f"{len(macros)} SRAMs")
    if len(macros) < 2:
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1
    row_height = max(row.getSite().getHeight() for row in block.getRows())
    wrong = []
    for inst in macros:
        box = box_of(inst)
        upright = (box[3] - box[1]) > (box[2] - box[0])
        north = core_box[3] - box[3] < row_height and box[3] <= core_box[3]
        if not (upright and north and inside(box, core_box)):
            wrong.append(f"{name_of(inst)} {inst.getOrient()} at ({um(block, box[0]):.1f}, {um(block, box[1]):.1f})")
    report("SRAMs upright along the north edge", wrong)

    # Channels and corridors between neighbouring strips
    soft = [box_of(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
    gaps = []
    wrong = [f"{name_of(inst)} faces the core edge" for inst, edge in ((macros[0], "west"), (macros[-1], "east"))
             if pin_edge(inst) == edge]
    for west, east in zip(macros, macros[1:]):
        west_box, east_box = box_of(west), box_of(east)
        gap = (west_box[2], max(west_box[1], east_box[1]), east_box[0], core_box[3])
        edges = (pin_edge(west), pin_edge(east))
        kind = {("east", "west"): "channel", ("west", "east"): "corridor"}.get(edges, "mismatch")
        limits = CHANNEL_UM if kind == "channel" else CORRIDOR_UM
        width_um = um(block, gap[2] - gap[0])
        if kind == "mismatch" or not limits[0] <= width_um <= limits[1]:
            wrong.append(f"{kind} of {width_um:.1f} um east of {name_of(west)}")
        gaps.append((kind, gap, f"{kind} east of {name_of(west)}"))
    report("pin channels of about 100 um and corridors of about 20 um", wrong)
    report("soft blockages over channels and corridors",
           [label for _, gap, label in gaps if not any(inside(gap, blocked) for blocked in soft)])

    intruders = []
    for kind, gap, label in gaps:
        for inst in insts:
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced() or not overlap(box_of(inst), gap):
                continue
            allowed = CHANNEL_CELLS.match(master.getName()) or CAPTURE_GATE.search(name_of(inst))
            if kind == "corridor" or not allowed:
                intruders.append(f"{name_of(inst)} ({master.getName()}) in the {label}")
    report("channels hold only capture flops, their clock gates and buffers, corridors nothing", intruders)

    # Pin sides
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = "south"
        for pattern, side in PIN_SIDES:
            if pattern.match(name):
                want = side
        boxes = [box_of(bpin) for bpin in bterm.getBPins()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            sides = {
                "west": box[0] <= die_box[0], "east": box[2] >= die_box[2],
                "south": box[1] <= die_box[1], "north": box[3] >= die_box[3],
            }
            if not sides[want] or sides["north"]:
                misplaced.append(f"{name} not on the {want} edge")
    report("pin sides", misplaced)

    # Routing and supply layers
    top = tech.findLayer(TOP_LAYER)
    highest = block.getMaxRoutingLayer()
    lowest = block.getMinRoutingLayer()
    check("signal routing Metal1 to TopMetal1", highest == top.getRoutingLevel() and lowest >= 1,
          f"levels {lowest} to {highest}")
    above = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    above.append(f"{net.getName()} on {layer.getName()}")
    report("no supply wire above TopMetal1", above)
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        check(f"{name} pins on {SUPPLY_LAYER}", layers == {SUPPLY_LAYER}, ", ".join(sorted(layers)) or "no pins")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: python3 scripts/check_floorplan.py PLACED.odb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
