"""Verdict of the strict antenna check from its KLayout report.

Reads the report database that the strict copy of the kit's antenna deck
writes (scripts/antenna_check.sh) and prints one line for each gate over a
limit: the rule, its judged ratio against the limit, the gate's location
and, given the final DEF and the LEFs, the instance that holds the gate.

Exit status 1 when any item is over its limit by more than the allowance
(--allow, 1.1 by default: a cumulative metal ratio up to 220 against the
limit of 200 may stand under this stricter reading, as the sign-off
command's closing notes give), when an item of a rule without a ratio is
reported, or when an item, category or limit cannot be read. Items over
the limit but inside the allowance are listed and do not fail.

Usage: antenna_report.py REPORT.lyrdb [--def FINAL.def --lef A.lef ...]
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4",
          "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4",
        "TopVia1": "tv1", "TopVia2": "tv2"}


def fail(message):
    print("antenna: FAIL: " + message)
    sys.exit(1)


def judged_value(rule):
    """Name of the value that a cumulative rule compares with its limit."""
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", rule)
    if not match:
        return None
    kind, layer = match.groups()
    if kind in "be":
        if layer not in METALS:
            fail("unknown metal in rule %s" % rule)
        return "m1_ratio" if layer == "Metal1" else "sum_m1_" + METALS[layer]
    if layer not in VIAS:
        fail("unknown via in rule %s" % rule)
    return "sum_v1" if layer == "Via1" else "sum_v1_" + VIAS[layer]


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read %s: %s" % (path, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("%s has no categories or no items section" % path)
    limits = {}
    for category in categories.findall("category"):
        name = category.findtext("name", "").strip("'")
        text = category.findtext("description", "")
        if not name:
            fail("category without a name: %r" % text)
        if judged_value(name) is None:
            # Rules without a ratio (Ant.a, Ant.c, Ant.g to Ant.i): any item fails.
            limits[name] = None
            continue
        limit = re.search(r"= ([\d.]+?)\.?$", text)
        if not limit:
            fail("rule %s without a limit: %r" % (name, text))
        limits[name] = float(limit.group(1))
    if not any(limits.values()):
        fail("%s lists no rule with a limit" % path)
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            fail("item of unknown rule %r" % rule)
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: ([-+\d.eE]+)", text)
            if not match:
                fail("unparsed value %r in an item of %s" % (text, rule))
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail("item of %s without a polygon" % rule)
        points = [tuple(float(v) for v in p.split(","))
                  for p in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        if not points:
            fail("unparsed polygon %r" % polygon)
        key = judged_value(rule)
        if key is not None and key not in values:
            fail("item of %s without its value %s" % (rule, key))
        ratio = values[key] if key is not None else None
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        found.append((rule, ratio, limits[rule], centre))
    return limits, found


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(
                r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_components(path, sizes):
    """Bounding boxes of the placed components, in microns."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail("%s has no units or no components" % path)
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section.group(1), re.M):
        if master not in sizes:
            fail("no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    if not boxes:
        fail("no placed components in %s" % path)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--allow", type=float, default=1.1)
    args = parser.parse_args()

    limits, found = read_report(args.report)
    boxes = read_components(args.def_file, read_sizes(args.lef)) if args.def_file else []

    # One line a gate: the rule with the highest ratio over its limit
    gates = {}
    for rule, ratio, limit, centre in found:
        key = (round(centre[0], 3), round(centre[1], 3))
        share = ratio / limit if ratio is not None and limit else float("inf")
        if key not in gates or share > gates[key][0]:
            gates[key] = (share, rule, ratio, limit)

    failed = 0
    for (x, y), (share, rule, ratio, limit) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        holder = next(("%s (%s)" % (box[4], box[5]) for box in boxes
                       if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "-")
        over = share > args.allow
        failed += over
        ratio_text = "%.1f" % ratio if ratio is not None else "item"
        limit_text = "%g" % limit if limit else "no item allowed"
        print("antenna: %s %s %s against %s at (%.2f, %.2f) in %s" % (
            "over" if over else "stands", rule, ratio_text, limit_text, x, y, holder))
    print("antenna: %d rules read, %d items, %d gates over a limit, %d over %.2f times it" % (
        len(limits), len(found), len(gates), failed, args.allow))
    if failed:
        fail("%d gates over the allowance" % failed)
    print("antenna: PASS")


if __name__ == "__main__":
    main()
