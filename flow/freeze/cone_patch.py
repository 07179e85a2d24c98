import argparse
import gzip
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--new-registers", required=True, help="register record of the patched netlist")
parser.add_argument("--old-registers", required=True, help="register record of the released netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the cells' pin directions")
parser.add_argument("--top", default="xeng_top")
parser.add_argument("--points", required=True, help="RTL names of the registers that the patch changes")
parser.add_argument("--out", required=True, help="patch for the layout round")
args = parser.parse_args()

# LIBRARIES
# Output pins by cell, whatever its threshold voltage.
def cell_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


outputs_of = defaultdict(set)
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs_of[cell_kind(cell)].add(pin)


def outputs(master):
    return outputs_of.get(cell_kind(master), set())


# NETLIST
def split_connections(text):
    pins = {}
    for found in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
        value = found.group(2).strip()
        if value.startswith("{"):
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            width = len(bits)
            for index, bit in enumerate(bits):
                pins[f"{found.group(1)}[{width - 1 - index}]"] = bit
        else:
            pins[found.group(1)] = value
    return pins


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index(f"module {args.top}(")
    body = text[start:text.index("endmodule", start)]
    inputs = set()
    for found in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;", body, re.M):
        name = clean(found.group(4))
        if found.group(1):
            high, low = int(found.group(2)), int(found.group(3))
            inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(name)
    cells = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = found.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in split_connections(connections).items()})
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in outputs(master) or (cell_kind(master) not in outputs_of and is_box_output(master, base)):
                drivers[net] = (name, pin)
    return inputs, cells, drivers


# Pins of the boxes (the slices, the memories and the synchronizers) that drive nets.
BOX_OUTPUTS = {
    "xeng_sync": {"q"},
    "fakeram7_256x256": {"rd_out"},
}


def is_box_output(master, pin):
    if master == "xeng_slice":
        return pin.startswith(("smp_ready", "vis_", "pwr_", "ring_rd_ack", "ring_rd_data", "status_", "scan_out")) \
            and pin != "vis_ready" and pin != "pwr_ready"
    return pin in BOX_OUTPUTS.get(master, ())


def register_record(path):
    gates = {}
    sources = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] != "kept":
            continue
        found = re.search(r"behind the clock gate (\S+)", fields[5])
        gates[fields[2]] = found.group(1) if found else None
        sources[fields[0]] = fields[2]
    return gates, sources


new_inputs, new_cells, new_drivers = read_netlist(args.new)
new_gates, new_sources = register_record(args.new_registers)
old_gates, old_sources = register_record(args.old_registers)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def is_box(master):
    return master in ("xeng_slice", "xeng_sync") or master.startswith("fakeram")


# POINTS
# The registers whose next state the patch changes are listed by their RTL names, with * as a wildcard.
# Each keeps its released clock gate. A released gate whose registers are all listed takes the enable
# that its registers have in the patched netlist, which must be one net.
def listed(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


patterns = [line.split("#")[0].strip() for line in open(args.points)]
patterns = [pattern for pattern in patterns if pattern]
source_of = {instance: source for source, instance in new_sources.items()}
changed_registers = []
added_registers = []
for name, (master, pins) in sorted(new_cells.items()):
    if not is_flop(master):
        continue
    if name not in old_gates:
        added_registers.append(name)
    elif listed(source_of[name], patterns):
        changed_registers.append(name)
for pattern in patterns:
    if not any(listed(source_of[name], [pattern]) for name in changed_registers):
        sys.exit(f"cone patch: {pattern} matches no register")

changed = set(changed_registers)
changed_gates = {}
for name in changed_registers:
    gate = old_gates.get(name)
    if gate is None:
        if new_gates.get(name) is not None:
            sys.exit(f"cone patch: {name} has a clock gate only in the patched netlist")
        continue
    sinks = {register for register, other in old_gates.items() if other == gate}
    if not sinks <= changed:
        continue
    enables = {new_cells[new_gates[register]][1]["ENA"] for register in sinks if new_gates.get(register)}
    if len(enables) != 1 or len(sinks) != sum(1 for register in sinks if new_gates.get(register)):
        sys.exit(f"cone patch: the registers of {gate} have no single enable in the patched netlist")
    changed_gates[gate] = enables.pop()


# PATCH
# Each changed cone is copied from the patched netlist back to registers, boxes and ports. A copied cell
# takes the prefix freeze_c and its output net freeze_n, since a cell may not share a net's name.
lines = []
copied = {}
tie_count = 0


def sanitized(name, kind):
    return f"freeze_{kind}" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def reference(net):
    global tie_count
    if net in copied:
        return copied[net]
    if net in new_inputs:
        result = f"port\t{net}"
    elif net in ("1'b0", "1'h0"):
        result = "tie\t0"
    elif net in ("1'b1", "1'h1"):
        result = "tie\t1"
    elif net not in new_drivers:
        sys.exit(f"cone patch: net {net} has no driver")
    else:
        name, pin = new_drivers[net]
        master, pins = new_cells[name]
        if is_flop(master):
            result = f"register\t{name}"
        elif is_gate(master):
            sys.exit(f"cone patch: a data cone reaches the clock gate {name}")
        elif is_box(master):
            if master == "xeng_sync":
                sys.exit(f"cone patch: a data cone reaches the synchronizer {name}")
            result = f"pin\t{name}\t{pin}"
        elif master.startswith("TIEHI"):
            result = "tie\t1"
        elif master.startswith("TIELO"):
            result = "tie\t0"
        else:
            copy = sanitized(name, "c")
            output_net = sanitized(net, "n")
            copied[net] = f"net\t{output_net}"
            inputs = []
            for input_pin, input_net in sorted(pins.items()):
                if input_pin not in outputs(master):
                    inputs.append((input_pin, reference(input_net)))
            lines.append(f"cell\t{copy}\t{master}")
            lines.append(f"output\t{copy}\t{pin}\t{output_net}")
            for input_pin, input_reference in inputs:
                lines.append(f"input\t{copy}\t{input_pin}\t{input_reference}")
            result = f"net\t{output_net}"
    copied[net] = result
    return result


# Added registers become scan flops of the same drive, on the clock of their siblings: the registers that
# share their clock gate in the patched netlist, or the ungated clock. An added register behind a gate
# that the released netlist lacks takes its enable into its data instead: D = ENA ? D : Q.
def scan_master(master):
    drive = re.search(r"x(\d+)", master).group(1)
    return f"SDFHx{drive}_ASAP7_75t_R"


# Registers of the top on the ungated core clock. The register port's, the resets' and the synchronizers'
# flops are not on it.
def ungated_siblings(name):
    return sorted(register for register, gate in old_gates.items()
                  if gate is None and not register.startswith(("u_reg_port.", "u_resets."))
                  and "_sync" not in register)


# A patched gate is new when none of its registers is released; otherwise its released registers must
# share one released gate, whose clock the added ones join.
added = set(added_registers)
folded = set()
for name in added_registers:
    master, pins = new_cells[name]
    gate = new_gates.get(name)
    released = {register for register, other in new_gates.items() if gate and other == gate} - added
    if gate is None or not released:
        if gate is not None:
            folded.add(name)
        siblings = ungated_siblings(name)
        clock = "clock\tclk"
    else:
        old_gate = {old_gates.get(register) for register in released}
        if len(old_gate) != 1 or None in old_gate:
            sys.exit(f"cone patch: the released registers beside {name} have no single released gate")
        old_gate = old_gate.pop()
        siblings = sorted(register for register, other in old_gates.items() if other == old_gate)
        clock = f"gate\t{old_gate}"
    lines.append(f"flop\t{name}\t{scan_master(master)}\t{clock}\t{','.join(siblings)}")

for name in added_registers:
    master, pins = new_cells[name]
    gate = new_gates.get(name)
    data = reference(pins["D"])
    if name in folded:
        enable = reference(new_cells[gate][1]["ENA"])
        base = sanitized(name, "c")
        lines.append(f"cell\t{base}_hold\tINVx1_ASAP7_75t_R")
        lines.append(f"output\t{base}_hold\tY\t{base}_q")
        lines.append(f"input\t{base}_hold\tA\tregister\t{name}")
        lines.append(f"cell\t{base}_idle\tINVx1_ASAP7_75t_R")
        lines.append(f"output\t{base}_idle\tY\t{base}_idle_n")
        lines.append(f"input\t{base}_idle\tA\t{enable}")
        lines.append(f"cell\t{base}_load\tAO22x1_ASAP7_75t_R")
        lines.append(f"output\t{base}_load\tY\t{base}_d")
        lines.append(f"input\t{base}_load\tA1\t{enable}")
        lines.append(f"input\t{base}_load\tA2\t{data}")
        lines.append(f"input\t{base}_load\tB1\tnet\t{base}_idle_n")
        lines.append(f"input\t{base}_load\tB2\tnet\t{base}_q")
        data = f"net\t{base}_d"
    lines.append(f"drive\t{name}\tD\t{data}")

for name in changed_registers:
    lines.append(f"drive\t{name}\tD\t{reference(new_cells[name][1]['D'])}")

for name, enable in sorted(changed_gates.items()):
    lines.append(f"drive\t{name}\tENA\t{reference(enable)}")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")

cells = sum(1 for line in lines if line.startswith("cell\t"))
print(f"cone patch: {len(changed_registers)} registers changed, {len(added_registers)} added, "
      f"{len(changed_gates)} clock gates with a new enable, {cells} cells copied")
for name in changed_registers:
    print(f"changed: {name}")
for name in added_registers:
    print(f"added: {name} ({new_gates.get(name) or 'no clock gate'})")
for name in changed_gates:
    print(f"enable: {name}")
