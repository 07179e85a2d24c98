#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
AXES = {
    "setup": ("related_pin_transition", "constrained_pin_transition"),
    "hold": ("related_pin_transition", "constrained_pin_transition"),
    "late_output": ("input_net_transition", "total_output_net_capacitance"),
    "early_output": ("input_net_transition", "total_output_net_capacitance"),
}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = unquote(value)
            return
        if tokens[position] != "(":
            raise SystemExit(f"FAIL {path}: cannot read the Liberty near '{name} {tokens[position]}'")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex[name] = args

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"FAIL {path}: expected one library, found {len(libraries)}")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        if template is None and group.name() != "scalar":
            raise SystemExit(f"FAIL table {group.kind}: no template {group.name()}")
        self.axes = []
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}") if template else None
            values = group.complex.get(f"index_{index}") or (template.complex.get(f"index_{index}") if template else None)
            if variable and values:
                self.axes.append((variable, numbers(values)))
        self.values = numbers(group.complex.get("values", []))
        expected = 1
        for _, values in self.axes:
            expected *= len(values)
        if len(self.values) != expected:
            raise SystemExit(f"FAIL table {group.kind}({group.name()}): {len(self.values)} values for {expected} points")

    def at(self, point):
        if not self.axes:
            return self.values[0]
        return self._interpolate(0, 0, point)

    def _interpolate(self, depth, offset, point):
        variable, index = self.axes[depth]
        if variable not in point:
            raise SystemExit(f"FAIL no value for the table axis {variable}")
        stride = 1
        for _, later in self.axes[depth + 1:]:
            stride *= len(later)
        if len(index) == 1:
            return self._entry(depth, offset, point)
        x = point[variable]
        upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
        lower = upper - 1
        low = self._entry(depth, offset + lower * stride, point)
        high = self._entry(depth, offset + upper * stride, point)
        return low + (high - low) * (x - index[lower]) / (index[upper] - index[lower])

    def _entry(self, depth, offset, point):
        if depth + 1 == len(self.axes):
            return self.values[offset]
        return self._interpolate(depth + 1, offset, point)


def model_arcs(path):
    library = parse_liberty(path)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise SystemExit(f"FAIL {path}: expected one cell, found {len(cells)}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    arcs = {}
    unknown = []
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CLOCK_ARCS:
                continue
            if kind in CHECKS:
                kind = CHECKS[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                kind = "early_output" if "sdf_cond" in timing.attributes else "late_output"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                unknown.append(f"{pin.name()} {kind} {clock}")
                continue
            for edge, table_kind in tables.items():
                for group in timing.children(table_kind):
                    arcs[(kind, pin.name(), clock, edge)] = Table(group, templates)
    return arcs, unknown


def read_reference(path):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"kind", "port", "clock", "edge", "slew", "load", "value"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SystemExit(f"FAIL {path}: header must name {sorted(needed)}")
        for row in reader:
            try:
                rows.append((row["kind"], row["port"], row["clock"], row["edge"], float(row["slew"]),
                             float(row["load"]), float(row["value"])))
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL {path}: cannot read line {reader.line_num}")
    if not rows:
        raise SystemExit(f"FAIL {path}: no port timing")
    return rows


def compare(corner, library, reference, bound, shown):
    arcs, unknown = model_arcs(library)
    rows = read_reference(reference)
    measured = set()
    differences = []
    missing_arcs = set()
    for kind, port, clock, edge, slew, load, value in rows:
        key = (kind, port, clock, edge)
        measured.add(key)
        if key not in arcs:
            missing_arcs.add(key)
            continue
        first, second = AXES[kind]
        point = {first: slew, second: load if kind.endswith("output") else slew}
        model = arcs[key].at(point)
        differences.append((abs(model - value), model - value, kind, port, clock, edge, slew, load, model, value))
    unmeasured = sorted(set(arcs) - measured)

    failures = 0
    differences.sort(reverse=True)
    if differences:
        size, _, kind, port, clock, edge, slew, load, model, value = differences[0]
        where = f"load {load:g} fF" if kind.endswith("output") else "data"
        print(f"model {corner}: {len(differences)} points of {len(measured) - len(missing_arcs)} arcs, largest difference "
              f"{size:.2f} ps at {kind} {port} {edge} on {clock} (slew {slew:g} ps, {where}): "
              f"model {model:.2f} ps, netlist {value:.2f} ps")
    for size, signed, kind, port, clock, edge, slew, load, model, value in differences[:shown]:
        print(f"  {signed:+8.2f} ps  {kind:12s} {port:20s} {clock:8s} {edge:4s} slew {slew:g} load {load:g}")
    over = [entry for entry in differences if entry[0] > bound]
    if over:
        print(f"FAIL model {corner}: {len(over)} of {len(differences)} points differ by more than {bound:g} ps")
        failures += 1
    if not differences:
        print(f"FAIL model {corner}: no arc of the model was compared")
        failures += 1
    if missing_arcs:
        print(f"FAIL model {corner}: {len(missing_arcs)} netlist paths have no arc in the model, "
              f"first {' '.join(sorted(missing_arcs)[0])}")
        failures += 1
    if unmeasured:
        print(f"FAIL model {corner}: {len(unmeasured)} arcs of the model have no netlist path, "
              f"first {' '.join(unmeasured[0])}")
        failures += 1
    if unknown:
        print(f"FAIL model {corner}: {len(unknown)} arcs of a kind not compared, first {unknown[0]}")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "REFERENCE"))
    parser.add_argument("--bound", type=float, default=5.0, help="largest difference allowed, ps")
    parser.add_argument("--show", type=int, default=5, help="largest differences listed per corner")
    args = parser.parse_args()
    failures = sum(compare(name, library, reference, args.bound, args.show) for name, library, reference in args.corner)
    if failures:
        return 1
    print(f"PASS model within {args.bound:g} ps of the netlist at {', '.join(name for name, _, _ in args.corner)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
