#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the routed layout that the round starts from")
parser.add_argument("--out", required=True, help="patch for the layout round")
parser.add_argument("--top", default="xeng_top")
parser.add_argument("--streams", type=int, default=4)
parser.add_argument("--registers", help="list of the registers whose next state the patch changes, by RTL name")
args = parser.parse_args()

# NETLIST
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


with open(args.netlist) as stream:
    text = stream.read()
start = text.index(f"module {args.top}")
body = text[start:text.index("endmodule", start)]
cells = {}
drivers = {}
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
    master, name, connections = found.groups()
    if master in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    name = clean(name)
    pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name


registers = defaultdict(list)
for name in cells:
    found = re.fullmatch(r"(.+)\$_DFF\w*", name)
    if found:
        registers[found.group(1)].append(name)


def register(rtl_name):
    found = registers.get(rtl_name, [])
    if len(found) != 1:
        sys.exit(f"link patch: {len(found)} registers named {rtl_name}")
    return found[0]


# The clock gate of a register, through the buffers of the clock tree.
def clock_gate(name):
    net = cells[name][1]["CLK"]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        master, pins = cells[driver]
        if master.startswith("ICG"):
            return driver
        if "A" not in pins:
            sys.exit(f"link patch: the clock of {name} passes {driver} ({master})")
        net = pins["A"]
    sys.exit(f"link patch: no end to the clock tree of {name}")


# PATCH
# A head of the current dump from a slice that is done with it is dropped, as an older one is: the
# stream's link then takes it as if the engine's ready were 1. The terms read the registers' inverted
# outputs, so each compare is an XNOR of two of them and the AND of two terms a NOR of their outputs.
lines = []


def cell(name, master, output, inputs, pin="Y"):
    lines.append(f"cell\t{name}\t{master}")
    lines.append(f"output\t{name}\t{pin}\t{output}")
    for input_pin, source in inputs:
        lines.append(f"input\t{name}\t{input_pin}\t{source}")


cell("mend_started", "NAND2xp5_ASAP7_75t_R", "mend_started_n", [
    ("A", f"register\t{register('u_dedisp.state[2]')}"),
    ("B", f"register\t{register('u_dedisp.state[1]')}")])
cell("mend_run", "INVx1_ASAP7_75t_R", "mend_run_n", [
    ("A", f"register\t{register('u_resets.core_rst_n')}")])

drives = []
changed = []
gate_count = 0
for stream in range(args.streams):
    link = f"gen_stream[{stream}].u_pwr_link"
    base = f"mend{stream}"

    # HEAD OF THE CURRENT DUMP
    for bit in range(16):
        cell(f"{base}_eq{bit}", "XNOR2xp5_ASAP7_75t_R", f"{base}_eq{bit}_n", [
            ("A", f"register\t{register(f'{link}.out_data[{14 + bit}]')}"),
            ("B", f"register\t{register(f'u_dedisp.current_dump[{bit}]')}")])
    for group in range(4):
        cell(f"{base}_same{group}", "AND4x1_ASAP7_75t_R", f"{base}_same{group}_n",
             [(pin, f"net\t{base}_eq{4 * group + index}_n") for index, pin in enumerate("ABCD")])
    cell(f"{base}_same", "AND4x1_ASAP7_75t_R", f"{base}_same_n",
         [(pin, f"net\t{base}_same{index}_n") for index, pin in enumerate("ABCD")])
    cell(f"{base}_held", "NOR2xp33_ASAP7_75t_R", f"{base}_held_n", [
        ("A", f"register\t{register(f'{link}.out_valid')}"),
        ("B", f"register\t{register(f'u_dedisp.slice_done[{stream}]')}")])
    cell(f"{base}_drop", "AND3x1_ASAP7_75t_R", f"{base}_drop_n", [
        ("A", f"net\t{base}_same_n"), ("B", "net\tmend_started_n"), ("C", f"net\t{base}_held_n")])
    cell(f"{base}_take", "AND2x2_ASAP7_75t_R", f"{base}_take_n", [
        ("A", f"net\t{base}_drop_n"), ("B", "net\tmend_run_n")])
    cell(f"{base}_keep", "INVx1_ASAP7_75t_R", f"{base}_keep_n", [("A", f"net\t{base}_take_n")])

    # OUTPUT REGISTER
    # Its clock gates load it whenever the link may advance, reset or not, as the RTL does.
    gates = defaultdict(list)
    for bit in range(31):
        flop = register(f"{link}.out_data[{bit}]")
        changed.append(f"{link}.out_data[{bit}]")
        gate = clock_gate(flop)
        if gate is None:
            sys.exit(f"link patch: {flop} has no clock gate")
        gates[cells[gate][1]["ENA"]].append(gate)
    for index, (enable, names) in enumerate(sorted(gates.items())):
        gate_count += len(set(names))
        name = f"{base}_load{index}"
        cell(name, "OR2x2_ASAP7_75t_R", f"{name}_n", [
            ("A", f"pin\t{names[0]}\tENA"), ("B", f"net\t{base}_drop_n")])
        drives += [(gate, "ENA", f"net\t{name}_n") for gate in sorted(set(names))]

    # CONTROL REGISTERS
    # Out of reset, an advance sets in_ready, clears spare_valid and loads out_valid with
    # spare_valid || take. The released next states give that value: out_valid's where the link
    # advanced already, spare_valid's where it did not, and the output register's clock gate enable
    # tells which.
    ready = register(f"{link}.in_ready")
    spare = register(f"{link}.spare_valid")
    valid = register(f"{link}.out_valid")
    advance = f"pin\t{gates[sorted(gates)[0]][0]}\tENA"
    cell(f"{base}_ready", "OR2x2_ASAP7_75t_R", f"{base}_ready_n", [
        ("A", f"pin\t{ready}\tD"), ("B", f"net\t{base}_take_n")])
    cell(f"{base}_spare", "AND2x2_ASAP7_75t_R", f"{base}_spare_n", [
        ("A", f"pin\t{spare}\tD"), ("B", f"net\t{base}_keep_n")])
    cell(f"{base}_still", "INVx1_ASAP7_75t_R", f"{base}_still_n", [("A", advance)])
    cell(f"{base}_next", "AO22x1_ASAP7_75t_R", f"{base}_next_n", [
        ("A1", advance), ("A2", f"pin\t{valid}\tD"),
        ("B1", f"net\t{base}_still_n"), ("B2", f"pin\t{spare}\tD")])
    cell(f"{base}_valid", "AO22x1_ASAP7_75t_R", f"{base}_valid_n", [
        ("A1", f"net\t{base}_take_n"), ("A2", f"net\t{base}_next_n"),
        ("B1", f"net\t{base}_keep_n"), ("B2", f"pin\t{valid}\tD")])
    drives += [(ready, "D", f"net\t{base}_ready_n"), (spare, "D", f"net\t{base}_spare_n"),
               (valid, "D", f"net\t{base}_valid_n")]
    changed += [f"{link}.in_ready", f"{link}.spare_valid", f"{link}.out_valid"]

# Every input is read before any pin is driven anew.
lines += [f"drive\t{name}\t{pin}\t{source}" for name, pin, source in drives]
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
if args.registers:
    with open(args.registers, "w") as stream:
        stream.write("\n".join(sorted(changed)) + "\n")
cells_added = sum(1 for line in lines if line.startswith("cell\t"))
print(f"link patch: {cells_added} cells, {len(drives)} pins driven anew, {gate_count} clock gates")
