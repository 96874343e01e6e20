#!/usr/bin/env python3
"""Window of the SRAM clock lead, from the kit's Liberty tables.

Run as: python3 scripts/sram_window.py [--target NS]

The lead is the read capture flops' clock arrival minus the SRAM clock
pin's arrival, both at the slow corner unless a line says fast.
"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"sram_window: FAIL ({message})")
    sys.exit(1)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    newline = False
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == "\n":
            newline = True
            continue
        quoted = word.startswith('"')
        yield (word[1:-1] if quoted else word), quoted, newline
        newline = False


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")

    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        value = stream[index][0]
        if value == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            index += 1
            continue
        if value == ";":
            index += 1
            continue
        name = value
        index += 1
        if index >= len(stream):
            break
        follow = stream[index][0]

        # Simple attribute, ended by a semicolon or, in the SRAM files, by a line end
        if follow == ":":
            index += 1
            words = []
            while index < len(stream):
                word, _, newline = stream[index]
                if word in (";", "}") or (words and newline):
                    break
                words.append(word)
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            continue

        # Group or complex attribute
        if follow == "(":
            index += 1
            args = []
            while index < len(stream) and stream[index][0] != ")":
                word = stream[index][0]
                if word != ",":
                    args.append(word)
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise LibertyError(f"{path}: unexpected '{follow}' after '{name}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    library = root.find("library")
    if len(library) != 1:
        raise LibertyError(f"{path}: no library group")
    return library[0]


def numbers(values):
    text = " ".join(values) if isinstance(values, list) else values
    return [float(item) for item in re.split(r"[\s,]+", text.replace('"', "").strip()) if item]


class Table:
    def __init__(self, library, group):
        template_name = group.args[0] if group.args else ""
        self.variables = []
        self.axes = []
        if template_name == "scalar":
            self.values = numbers(group.attributes["values"])
            return
        templates = library.find("lu_table_template", template_name)
        if not templates:
            raise LibertyError(f"no template {template_name}")
        template = templates[0]
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            axis = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if axis is None:
                raise LibertyError(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        self.values = numbers(group.attributes["values"])
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if size != len(self.values):
            raise LibertyError(f"table {group.kind} has {len(self.values)} values for {size} points")

    def lookup(self, **point):
        if not self.axes:
            return self.values[0]
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"table needs {variable}")
        if len(self.axes) == 1:
            return interpolate(self.axes[0], point[self.variables[0]], self.values)
        rows, columns = self.axes[0], self.axes[1]
        width = len(columns)
        line = [interpolate(columns, point[self.variables[1]], self.values[row * width:(row + 1) * width])
                for row in range(len(rows))]
        return interpolate(rows, point[self.variables[0]], line)


def interpolate(axis, value, values):
    # Linear between the two nearest points, extrapolated past the ends as the timers do
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    share = (value - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def cell(library, name):
    cells = library.find("cell", name)
    if len(cells) != 1:
        raise LibertyError(f"no cell {name} in {library.args[0]}")
    return cells[0]


def pin_groups(cell_group, name):
    # A bus pin keeps its timing in the bus group or in a pin group inside it
    found = []
    for group in cell_group.walk("pin"):
        if any(arg == name or arg.split("[")[0] == name for arg in group.args):
            found.append(group)
    for group in cell_group.find("bus"):
        if name in group.args:
            found.append(group)
            found.extend(group.walk("pin"))
    if not found:
        raise LibertyError(f"no pin {name} in {cell_group.args[0]}")
    return found


def arcs(library, cell_group, pin, related, timing_type, tables):
    """Every table of the given kinds on the arcs from related to pin"""
    found = []
    for group in pin_groups(cell_group, pin):
        for timing in group.find("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type", "combinational") != timing_type:
                continue
            for kind in tables:
                for table in timing.find(kind):
                    found.append(Table(library, table))
    if not found:
        raise LibertyError(f"no {timing_type} {'/'.join(tables)} table from {related} to {pin} in {cell_group.args[0]}")
    return found


# Timing margins of the sign-off constraints
PERIOD = 7.0
SETUP_UNCERTAINTY = 0.21
HOLD_UNCERTAINTY = 0.05
DERATE = 0.05

# Conditions at the pins, per corner: clock slew at every clock pin, data
# slew at the SRAM inputs (steep for hold, slow for setup), loads in pF, the
# tree's mean insertion delay, and the logic and wire budgets of the inputs.
CORNERS = {
    "slow": dict(sram="slow_1p08V_125C", cells="slow_1p08V_125C", clock_slew=0.15,
                 setup_slew=0.30, hold_slew=0.05, insertion=3.9),
    "fast": dict(sram="fast_1p32V_m55C", cells="fast_1p32V_m40C", clock_slew=0.10,
                 setup_slew=0.15, hold_slew=0.05, insertion=1.8),
}
DOUT_LOAD = 0.010
LAUNCH_LOAD = 0.020
LAUNCH_LOAD_MIN = 0.005
INPUT_BUDGET = 2.0
INPUT_MINIMUM = 0.0
FLOP = "sg13g2_sdfrbpq_1"
TREE_BUFFER = "sg13g2_buf_8"
TREE_LOAD = 0.08

# Pins that the wrappers drive from logic, and the read port
MASTERS = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": dict(
        inputs=["A_ADDR", "A_MEN", "A_WEN", "A_REN", "A_DIN", "A_BM",
                "A_BIST_ADDR", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_DIN", "A_BIST_BM"],
        output="A_DOUT"),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": dict(
        inputs=["A_ADDR", "A_MEN", "A_WEN", "A_DIN", "A_BIST_ADDR", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_DIN",
                "B_ADDR", "B_MEN", "B_REN", "B_BIST_ADDR", "B_BIST_MEN", "B_BIST_REN"],
        output="B_DOUT"),
}


def clock_of(pin):
    return pin.split("_")[0] + ("_BIST_CLK" if "_BIST_" in pin else "_CLK")


def worst(tables, pick=max, **point):
    return pick(table.lookup(**point) for table in tables)


def flop_timing(cells, corner):
    flop = cell(cells, FLOP)
    slew = corner["clock_slew"]
    clock_to_q = arcs(cells, flop, "Q", "CLK", "rising_edge", ["cell_rise", "cell_fall"])
    return dict(
        clock_to_q=worst(clock_to_q, input_net_transition=slew, total_output_net_capacitance=LAUNCH_LOAD),
        clock_to_q_min=worst(clock_to_q, min, input_net_transition=slew, total_output_net_capacitance=LAUNCH_LOAD_MIN),
        setup=lambda data_slew: worst(arcs(cells, flop, "D", "CLK", "setup_rising", ["rise_constraint", "fall_constraint"]),
                                      constrained_pin_transition=data_slew, related_pin_transition=slew),
    )


def buffer_delay(cells, corner):
    buffer = cell(cells, TREE_BUFFER)
    return worst(arcs(cells, buffer, "X", "A", "combinational", ["cell_rise", "cell_fall"]),
                 input_net_transition=corner["clock_slew"], total_output_net_capacitance=TREE_LOAD)


def sram_timing(library, name, corner):
    master = cell(library, name)
    ports = MASTERS[name]
    slew = corner["clock_slew"]
    output = ports["output"]
    delay = worst(arcs(library, master, output, clock_of(output), "rising_edge", ["cell_rise", "cell_fall"]),
                  input_net_transition=slew, total_output_net_capacitance=DOUT_LOAD)
    transition = worst(arcs(library, master, output, clock_of(output), "rising_edge", ["rise_transition", "fall_transition"]),
                       total_output_net_capacitance=DOUT_LOAD)
    setup = {}
    hold = {}
    for pin in ports["inputs"]:
        setup[pin] = worst(arcs(library, master, pin, clock_of(pin), "setup_rising", ["rise_constraint", "fall_constraint"]),
                           related_pin_transition=slew, constrained_pin_transition=corner["setup_slew"])
        hold[pin] = worst(arcs(library, master, pin, clock_of(pin), "hold_rising", ["rise_constraint", "fall_constraint"]),
                          related_pin_transition=slew, constrained_pin_transition=corner["hold_slew"])
    return dict(delay=delay, transition=transition, setup=setup, hold=hold)


def window(sram, flop, corner):
    # The SRAM shares only the root with the input flops, so their whole
    # insertion delay is derated. Its read capture flops hang below its own
    # clock net, so only the lead itself is derated on the read path.
    spread = 2 * DERATE * corner["insertion"]
    read = ((1 + DERATE) * sram["delay"] + flop["setup"](sram["transition"]) + SETUP_UNCERTAINTY - PERIOD) / (1 - DERATE)
    setup_pin = max(sram["setup"], key=sram["setup"].get)
    input_setup = (PERIOD - SETUP_UNCERTAINTY - sram["setup"][setup_pin]
                   - (1 + DERATE) * (flop["clock_to_q"] + INPUT_BUDGET) - spread) / (1 - DERATE)
    hold_pin = max(sram["hold"], key=sram["hold"].get)
    input_hold = (sram["hold"][hold_pin] + HOLD_UNCERTAINTY + spread
                  - (1 - DERATE) * (flop["clock_to_q_min"] + INPUT_MINIMUM)) / (1 + DERATE)
    return dict(read=read, input_setup=input_setup, setup_pin=setup_pin, input_hold=input_hold, hold_pin=hold_pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, help="slow-corner lead in ns to report margins for")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT"))
    options = parser.parse_args()
    if not options.pdk:
        fail("PDK_ROOT is not set")
    kit = os.path.join(options.pdk, "ihp-sg13g2", "libs.ref")

    results = {}
    scale = {}
    for corner_name, corner in CORNERS.items():
        cells = parse(os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner['cells']}.lib"))
        flop = flop_timing(cells, corner)
        scale[corner_name] = buffer_delay(cells, corner)
        print(f"{corner_name}: {FLOP} clock to Q {flop['clock_to_q']:.3f} ns at {LAUNCH_LOAD} pF, "
              f"{flop['clock_to_q_min']:.3f} ns at {LAUNCH_LOAD_MIN} pF; {TREE_BUFFER} {scale[corner_name]:.3f} ns")
        for name in MASTERS:
            library = parse(os.path.join(kit, "sg13g2_sram", "lib", f"{name}_{corner['sram']}.lib"))
            sram = sram_timing(library, name, corner)
            bounds = window(sram, flop, corner)
            bounds.update(sram=sram, flop_setup=flop["setup"](sram["transition"]))
            results[name, corner_name] = bounds

    ratio = scale["fast"] / scale["slow"]
    print(f"fast lead = {ratio:.2f} x slow lead ({TREE_BUFFER} delay ratio)")
    print()
    print(f"{'master':34} {'corner':6} {'clk>DOUT':>9} {'ff setup':>9} {'read >=':>8} "
          f"{'hold pin':>12} {'hold':>6} {'hold >=':>8} {'setup pin':>12} {'setup':>6} {'input <=':>9}")
    lower = []
    upper = []
    for (name, corner_name), bounds in results.items():
        sram = bounds["sram"]
        print(f"{name:34} {corner_name:6} {sram['delay']:9.3f} {bounds['flop_setup']:9.3f} {bounds['read']:8.2f} "
              f"{bounds['hold_pin']:>12} {sram['hold'][bounds['hold_pin']]:6.3f} {bounds['input_hold']:8.2f} "
              f"{bounds['setup_pin']:>12} {sram['setup'][bounds['setup_pin']]:6.3f} {bounds['input_setup']:9.2f}")

        # Setup is signed off at the slow corner only, hold at both
        factor = 1.0 if corner_name == "slow" else ratio
        if corner_name != "slow":
            print(f"{'':41} input hold as a slow-corner lead: L >= {bounds['input_hold'] / factor:.2f}")
        lower.append((bounds["input_hold"] / factor, f"{name} {corner_name} input hold"))
        if corner_name == "slow":
            lower.append((bounds["read"], f"{name} read setup"))
            upper.append((bounds["input_setup"], f"{name} input setup"))

    low, low_reason = max(lower)
    high, high_reason = min(upper)
    print()
    print(f"window at the slow corner: {low:.2f} ns ({low_reason}) to {high:.2f} ns ({high_reason})")
    if low > high:
        fail("the window is empty")
    target = options.target if options.target is not None else round((low + high) / 2, 1)
    print(f"target {target:.2f} ns: margin {target - low:.2f} ns to the lower bound, {high - target:.2f} ns to the upper bound")
    if not low <= target <= high:
        fail(f"target {target:.2f} ns is outside the window")


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        fail(str(error))
