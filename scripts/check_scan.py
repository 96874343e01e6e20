"""Hold the scan chains of sca to the test targets.

Run as: python3 scripts/check_scan.py build/flow/sca.chains build/flow/3_stitch.v
"""

import re
import sys
from collections import Counter, defaultdict

GROUPS = 4
GROUP_SHARE_LIMIT = 27.0
BALANCE_LIMIT = 2.0
FIRST_STAGE = re.compile(r"/stage1_q\b")
SCAN_MASTER = re.compile(r"sg13g2_sdf\w+$")
GROUP_GATE = re.compile(r"u_clkrst/u_group_gate_(\d+)/u_cell$")
# Cells that may stand in a scan link or a clock path, and whether each inverts
LINK_CELLS = [
    (re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$"), False),
    (re.compile(r"sg13g2_inv_\d+$"), True),
]

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")


def report(name, failures):
    detail = f"{len(failures)} wrong: " + "; ".join(failures[:3]) if failures else ""
    check(name, not failures, detail)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) group (\d+) in (\S+) out (\S+) length (\d+)", line)
            if header:
                index, group, scan_in, scan_out, length = header.groups()
                chains.append({"index": int(index), "group": int(group), "in": scan_in,
                               "out": scan_out, "length": int(length), "cells": []})
            elif chains and " " not in line:
                chains[-1]["cells"].append(line)
            else:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
    return chains


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells with their pins, the driver of every net, and the aliases that
    assign statements make."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    cells = {}
    drivers = {}
    alias = {}
    ports = {}
    for width, name in re.findall(r"\b(?:input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text):
        bits = [int(bound) for bound in re.findall(r"\d+", width)] or [0]
        ports[name] = max(bits) - min(bits) + 1
    keywords = ("module", "endmodule", "input", "output", "wire", "inout")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(keywords):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            alias[net_name(target)] = net_name(source)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[net_name(name)] = (master, pins)
    for name, (master, pins) in cells.items():
        for pin in ("Q", "X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers, alias, ports


def scan_source(net, cells, drivers, alias):
    """The flop or port that drives a net through buffers and inverter pairs."""
    inverted = False
    for _ in range(64):
        while net in alias:
            net = alias[net]
        if net not in drivers:
            return net, inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        kind = next((inverts for pattern, inverts in LINK_CELLS if pattern.match(master)), None)
        if kind is None:
            return name, inverted
        inverted ^= kind
        net = pins["A"]
    return None, inverted


def enable_group(name, cells, drivers, alias, enables):
    """The group whose enable reaches a gate's GATE pin within a few cells."""
    nets = [cells[name][1]["GATE"]]
    for _ in range(8):
        inputs = []
        for net in nets:
            while net in alias:
                net = alias[net]
            if net in enables:
                return enables[net]
            if net in drivers:
                driver = drivers[net][0]
                inputs += [net for pin, net in cells[driver][1].items() if pin not in ("Q", "X", "Y", "GCLK")]
        nets = inputs
    return None


def clock_group(name, cells, drivers, alias, enables):
    """The scan group whose gate clocks a flop. Test mode selects A1 of a
    clock mux, and a gate fed from core_clk with no group gate above it (the
    AXI gate and its copies) belongs to the group whose enable it takes. In
    a netlist with a clock tree, buffers stand between every two of these."""
    net = cells[name][1]["CLK"]
    last_gate = None
    for _ in range(256):
        while net in alias:
            net = alias[net]
        if net not in drivers:
            return enable_group(last_gate, cells, drivers, alias, enables) if last_gate else None
        driver = drivers[net][0]
        gate = GROUP_GATE.search(driver)
        if gate:
            return int(gate.group(1))
        master, pins = cells[driver]
        if master.startswith("sg13g2_slgcp"):
            last_gate = driver
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2"):
            net = pins["A1"]
        elif any(pattern.match(master) for pattern, _ in LINK_CELLS):
            net = pins["A"]
        else:
            return None
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_scan.py CHAINS NETLIST")
    chains = read_chains(sys.argv[1])
    cells, drivers, alias, ports = read_netlist(sys.argv[2])
    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_MASTER.match(master)}
    total = len(scan_flops)
    print(f"scan flops in the netlist  {total}")
    print(f"chains                     {len(chains)}")

    # Ports
    ports_in = Counter(chain["in"] for chain in chains)
    ports_out = Counter(chain["out"] for chain in chains)
    report("every chain has its own scan ports",
           [port for port, count in (ports_in + ports_out).items() if count > 1])
    check("one chain for every scan input", len(chains) == ports.get("scan_in", 0) > 0,
          f"{len(chains)} chains, {ports.get('scan_in', 0)} scan inputs")

    # Membership
    listed = Counter(cell for chain in chains for cell in chain["cells"])
    report("no cell on two chains or twice on one", [cell for cell, count in listed.items() if count > 1])
    report("every listed cell is a scan flop", [cell for cell in listed if cell not in scan_flops])
    report("every scan flop is on a chain", sorted(scan_flops - set(listed)))
    report("stated lengths match the cells listed",
           [f"chain {chain['index']}" for chain in chains if chain["length"] != len(chain["cells"])])

    # Groups
    groups = defaultdict(int)
    for chain in chains:
        groups[chain["group"]] += len(chain["cells"])
    for group in sorted(groups):
        share = 100.0 * groups[group] / max(total, 1)
        check(f"group {group} share", share <= GROUP_SHARE_LIMIT,
              f"{groups[group]} scan flops, {share:.2f}% against {GROUP_SHARE_LIMIT:.0f}%")

    # Balance
    lengths = [len(chain["cells"]) for chain in chains]
    mean = sum(lengths) / max(len(lengths), 1)
    worst = max((abs(length - mean) / mean * 100.0 for length in lengths), default=100.0)
    check("chain balance", worst <= BALANCE_LIMIT,
          f"{min(lengths, default=0)} to {max(lengths, default=0)} cells, mean {mean:.2f}, "
          f"{worst:.2f}% from the mean against {BALANCE_LIMIT:.0f}%")

    # Ends
    report("no chain ends on a synchroniser's first stage",
           [f"chain {chain['index']} ends on {chain['cells'][-1]}" for chain in chains
            if chain["cells"] and FIRST_STAGE.search(chain["cells"][-1])])

    # Clocks in the netlist
    gates = {name: int(GROUP_GATE.search(name).group(1)) for name in cells if GROUP_GATE.search(name)}
    check("a gate for every group", len(gates) == GROUPS, f"{len(gates)} of {GROUPS} found")

    # A group's enable net, and the nets that buffer it to the gate
    enables = {}
    for name, group in gates.items():
        net = cells[name][1]["GATE"]
        for _ in range(64):
            while net in alias:
                net = alias[net]
            enables[net] = group
            if net not in drivers:
                break
            master, pins = cells[drivers[net][0]]
            if not LINK_CELLS[0][0].match(master):
                break
            net = pins["A"]
    misplaced = []
    for chain in chains:
        for cell in chain["cells"]:
            if cell in cells and "CLK" in cells[cell][1]:
                group = clock_group(cell, cells, drivers, alias, enables)
                if group != chain["group"]:
                    misplaced.append(f"{cell} of chain {chain['index']} is clocked by group {group}")
    report("every chain cell is clocked by its own group's gate", misplaced)

    # Links in the netlist
    broken = []
    for chain in chains:
        previous = chain["in"]
        for cell in chain["cells"]:
            if cell not in cells or "SCD" not in cells[cell][1]:
                broken.append(f"chain {chain['index']}: {cell} has no scan input")
                break
            source, inverted = scan_source(cells[cell][1]["SCD"], cells, drivers, alias)
            if source != previous or inverted:
                broken.append(f"chain {chain['index']}: {cell} takes {source}, not {previous}")
                break
            previous = cell
        else:
            source, inverted = scan_source(chain["out"], cells, drivers, alias)
            if source != previous or inverted:
                broken.append(f"chain {chain['index']}: {chain['out']} takes {source}, not {previous}")
    report("the netlist links each chain in the order listed", broken)

    failed = results.count(False)
    print(f"check_scan: {'FAIL' if failed else 'PASS'} ({len(results) - failed} passed, {failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
