#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

# unit of an instance by its name, first match, as a path from the top so that a cell between a lane and
# its banks can be given to the lane
UNIT_RULES = [
    (r"g_lane\[(\d+)\]\.u_lane\.u_history_bank\.", ("lane {0}", "history banks")),
    (r"g_lane\[(\d+)\]\.u_lane\.u_tap_bank\.", ("lane {0}", "tap banks")),
    (r"g_lane\[(\d+)\]\.u_lane\.", ("lane {0}",)),
    (r"u_align\.g_stream\[\d+\]\.u_memory\.", ("alignment unit", "alignment memories")),
    (r"u_align\.", ("alignment unit",)),
    (r"u_tree_[iq]\.", ("tree",)),
    (r"u_residual\.", ("residual",)),
    (r"u_sequencer\.u_receive\.", ("sequencer", "receive buffer")),
    (r"u_sequencer\.u_output\.", ("sequencer", "output buffer")),
    (r"u_sequencer\.", ("sequencer",)),
    (r"u_regs\.", ("register unit",)),
    (r"u_adapt\.", ("adaptation",)),
    (r"u_readback\.", ("readback",)),
    (r"clkbuf_|register_clock_delay\d+$", ("clock tree",)),
    (r"spare_", ("spares",)),
    (r"FILLER_|TAP_TAPCELL_|PHY_EDGE_", ("fill and taps",)),
    (r"(core_reset_port_n|central_rst_n|align_rst_n|regs_core_rst_n|lane_rst_n\[\d+\]|axil_reset_port_n|axil_rst_n)\$", ("other",)),
]

# names that synthesis, its inferred clock gates and the repairs give, placed by what the cell connects
UNNAMED = re.compile(r"_\d+_$|load_slew\d+$|hold\d+$|input\d+$|output\d+$|rebuffer\d+$|remap\d+$|clockgate\$_\d+(_leaf\d+)?$")

# unit of a port, for cells between a port and a register
PORT_RULES = [
    (r"m_axis_rxout_", ("sequencer", "output buffer")),
    (r"s_axis_rxin_", ("sequencer", "receive buffer")),
    (r"s_axis_txref_tdata$", ("alignment unit",)),
    (r"s_axis_txref_", ("sequencer",)),
    (r"clk$|s_axil_aclk$", ("clock tree",)),
    (r"s_axil_", ("register unit",)),
    (r"rst_n$|scan_", ("other",)),
]

UNIT_ORDER = [f"lane {lane}" for lane in range(16)] + [
    "history banks", "tap banks", "alignment unit", "alignment memories", "tree", "residual", "sequencer",
    "receive buffer", "output buffer", "register unit", "adaptation", "readback", "clock tree", "spares",
    "fill and taps", "other"]
CLASSES = ["macro", "clock", "register", "logic"]
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def unit_of_name(name):
    for pattern, unit in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return tuple(part.format(*match.groups()) for part in unit)
    return None


def unit_of_port(port):
    for pattern, unit in PORT_RULES:
        if re.match(pattern, port):
            return unit
    fail(f"port {port} belongs to no unit")


def read_figures(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["checks"]["power"]["figures"]
        return {name: figures[name]["value"] for name in POWER_FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figure {error}")


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"line 1 of {path} is not the header of an instance table")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            powers = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"line {number} of {path} is not understood: {line[:80]}")
        if fields[0] in instances:
            fail(f"{fields[0]} stands twice in {path}")
        instances[fields[0]] = (fields[1], powers, number)
    return path, instances


# Liberty: pin directions and clock pins of every cell, the register and clock gate cells, and the energy on
# each clock pin of a macro, in the unit of the library's voltage and capacitance
def read_liberty(path, energies=None):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    units = {}
    cell = pin = power = None
    depth = cell_depth = pin_depth = power_depth = 0
    values = ""
    with opener(path, "rt") as source:
        for line in source:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"pins": {}, "clock_pins": set(), "register": False, "gate": False}
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and pin is None and depth == cell_depth + 1:
                    pin = match.group(2)
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and depth == pin_depth + 1:
                        cells[cell]["pins"][pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", text) and depth == pin_depth + 1:
                        cells[cell]["clock_pins"].add(pin)
                    match = re.match(r"(rise_power|fall_power)\s*\(", text)
                    if energies is not None and match:
                        power = match.group(1)
                        power_depth = depth
                        values = ""
                    elif power is not None and (values or text.startswith("values")):
                        values += text.rstrip("\\").strip()
                elif depth == cell_depth + 1:
                    if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                        cells[cell]["register"] = True
                    if text.startswith("clock_gating_integrated_cell"):
                        cells[cell]["gate"] = True
            elif depth == 1:
                match = re.match(r'(voltage_unit|capacitive_load_unit)\s*[:(]\s*"?([^";)]+)"?', text)
                if match:
                    units[match.group(1)] = match.group(2).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if power is not None and depth <= power_depth:
                if pin in cells[cell]["clock_pins"]:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values.split("values", 1)[-1])
                    if not numbers or len(set(numbers)) != 1:
                        fail(f"{path}: {power} of {cell} pin {pin} is not one constant energy ({values})")
                    energies[(cell, pin, power)] = float(numbers[0])
                power = None
                values = ""
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if energies is not None:
        scale = {"1V": 1.0, "1mV": 1e-3}.get(units.get("voltage_unit"))
        farads = {"1,pf": 1.0, "1,ff": 1e-3}.get(units.get("capacitive_load_unit", "").lower())
        if scale is None or farads is None:
            fail(f"{path}: units {units} are not understood")
        for key in [key for key in energies if key[0] in cells]:
            energies[key] *= scale * scale * farads
    return cells


def kit_liberty():
    listing = subprocess.run([sys.executable, str(Path(__file__).with_name("liberty_list.py")), "TT"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        fail(f"the TT Liberty list cannot be read: {listing.stdout.strip()} {listing.stderr.strip()}")
    return [Path(line) for line in listing.stdout.split()]


# netlist: every statement of the layout's flat Verilog
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?(" + IDENTIFIER + r")$")


def common_path(paths):
    paths = list(paths)
    if not paths:
        return ()
    common = paths[0]
    for path in paths[1:]:
        length = 0
        while length < min(len(common), len(path)) and common[length] == path[length]:
            length += 1
        common = common[:length]
    return common


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module "):
            continue
        match = DECLARATION.match(statement)
        if match:
            if match.group(1) != "wire":
                ports[net_name(match.group(2))] = match.group(1)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement not understood: {' '.join(statement.split())[:100]}")
        cell, name, body = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(body):
            value = connection.group(2).strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value] if value else []
            pins[connection.group(1)] = [net_name(net) for net in nets]
        if body.strip() and not pins:
            fail(f"{path}: the pins of {name} are not understood")
        instances[net_name(name)] = (cell, pins)
    return ports, instances


class Design:
    def __init__(self, ports, instances, liberty):
        self.ports = ports
        self.instances = instances
        self.liberty = liberty
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_loads = set()
        for name, (cell, pins) in instances.items():
            if cell not in liberty:
                fail(f"{name} is a {cell}, which no Liberty file names")
            directions = liberty[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"{name} ({cell}) has a pin {pin} that its Liberty lacks")
                for net in nets:
                    if directions[pin] == "output":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append(name)
                        self.inputs[name].append((pin, net))
                        if pin in liberty[cell]["clock_pins"]:
                            self.clock_loads.add(net)
        self.unit = {}
        self.forward_memo = {}
        self.backward_memo = {}

    def port_unit(self, net):
        base = net.split("[")[0]
        return unit_of_port(base) if base in self.ports else None

    # units of the nearest named registers and cells that the cell drives, ports included
    def forward(self, name):
        if name in self.unit:
            return frozenset([self.unit[name]])
        if name in self.forward_memo:
            return self.forward_memo[name]
        self.forward_memo[name] = frozenset()
        found = set()
        for net in self.outputs[name]:
            for load in self.loads[net]:
                found |= self.forward(load)
            if self.port_unit(net):
                found.add(self.port_unit(net))
        self.forward_memo[name] = frozenset(found)
        return self.forward_memo[name]

    def backward(self, name):
        if name in self.unit:
            return frozenset([self.unit[name]])
        if name in self.backward_memo:
            return self.backward_memo[name]
        self.backward_memo[name] = frozenset()
        found = set()
        for _, net in self.inputs[name]:
            for driver in self.drivers[net]:
                found |= self.backward(driver)
            if self.port_unit(net):
                found.add(self.port_unit(net))
        self.backward_memo[name] = frozenset(found)
        return self.backward_memo[name]

    # A cell goes to the innermost unit that holds every named cell it reaches through its loads and its
    # drivers, else to the unit that all its loads lie in, else to the one that all its drivers lie in. A cell
    # that joins several units on both sides is counted under other.
    def place(self, names):
        shared = []
        for name in names:
            loads = self.forward(name)
            drivers = self.backward(name)
            common = common_path(loads | drivers)
            if common:
                self.unit[name] = common
            elif len(loads) == 1:
                self.unit[name] = next(iter(loads))
            elif len(drivers) == 1:
                self.unit[name] = next(iter(drivers))
            elif loads or drivers:
                self.unit[name] = ("other",)
                shared.append(name)
            else:
                fail(f"{name} drives and reads nothing that belongs to a unit")
        return shared

    # clock cells: the gates, and every buffer or inverter from a clock pin back to a port or a gate
    def clock_cells(self):
        found = set()
        pending = [driver for net in self.clock_loads for driver in self.drivers[net]]
        while pending:
            name = pending.pop()
            cell = self.liberty[self.instances[name][0]]
            if name in found or cell["register"] and not cell["gate"] or "macro" in cell:
                continue
            found.add(name)
            inputs = self.inputs[name]
            if cell["gate"]:
                inputs = [(pin, net) for pin, net in inputs if pin in cell["clock_pins"]]
            elif len(inputs) != 1:
                continue
            for _, net in inputs:
                pending.extend(self.drivers[net])
        return found


def read_edges(path, macros):
    lines = need(path).read_text().splitlines()
    cycles = None
    edges = {}
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"cycles clk (\d+) s_axil_aclk (\d+) ns ([\d.]+)", line)
        if match:
            cycles = (int(match.group(1)), float(match.group(3)))
            continue
        match = re.fullmatch(r"pin (\S+) (\w+) rises (\d+) falls (\d+)", line)
        if match:
            edges[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
            continue
        if re.match(r"(group|pins) \S", line):
            continue
        fail(f"line {number} of {path} is not understood: {line[:80]}")
    if cycles is None or cycles[0] == 0:
        fail(f"{path} gives no cycle count")
    for macro, cell in macros.items():
        for pin in cell["clock_pins"]:
            if (macro, pin) not in edges:
                fail(f"{path} has no count for {macro} pin {pin}")
    for macro, pin in edges:
        if macro not in macros:
            fail(f"{path} counts {macro}, which is no macro of the layout")
    return cycles, edges


def read_activity(folder, macros):
    path = need(folder / "activity" / "activity.tcl")
    wanted = {f"{macro}.{pin}": (macro, pin) for macro, cell in macros.items() for pin in cell["clock_pins"]}
    rates = {}
    with open(path) as source:
        for line in source:
            if "u_macro." not in line:
                continue
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if not match:
                fail(f"{path}: line not understood: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                rates[wanted[name]] = float(match.group(2))
    for key in wanted.values():
        if key not in rates:
            fail(f"{path} has no activity for {key[0]} pin {key[1]}")
    return rates


def pin_power(energies, cell, pin, rises, falls, nanoseconds):
    try:
        energy = rises * energies[(cell, pin, "rise_power")] + falls * energies[(cell, pin, "fall_power")]
    except KeyError:
        fail(f"the Liberty of {cell} gives no energy on clock pin {pin}")
    return energy / nanoseconds


def table(header, rows, widths):
    print("  ".join(f"{text:<{width}}" if i == 0 else f"{text:>{width}}" for i, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(f"{text:<{width}}" if i == 0 else f"{text:>{width}}" for i, (text, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit, macro kind and macro clock pin")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level, such as build/signoff/solent_sic_fast")
    parser.add_argument("--edges", type=Path, required=True, help="macro clock edges of the layout's RTL on the workload")
    parser.add_argument("--compare", type=Path, help="macro clock edges of other RTL on the workload, for an estimate")
    args = parser.parse_args()

    figures = read_figures(args.signoff)
    tsv, instances = read_instances(args.signoff)

    # names first, so that a stray name fails before the long reads
    named = {}
    unnamed = []
    for name, (cell, powers, number) in instances.items():
        unit = unit_of_name(name)
        if unit:
            named[name] = unit
        elif UNNAMED.match(name):
            unnamed.append(name)
        else:
            fail(f"{name} (line {number} of {tsv}) belongs to no unit")

    macro_files = sorted((args.signoff / "power").glob("macro*.lib"))
    if not macro_files:
        fail(f"{args.signoff / 'power'} holds no macro Liberty")
    energies = {}
    liberty = {}
    for path in macro_files:
        for cell, data in read_liberty(path, energies).items():
            data["macro"] = True
            liberty[cell] = data
    for path in kit_liberty():
        if path.name.split(".")[0] in {cell for cell in liberty}:
            continue
        for cell, data in read_liberty(need(path)).items():
            liberty.setdefault(cell, data)

    ports, netlist = read_netlist(args.signoff / "layout" / "final.v")
    design = Design(ports, netlist, liberty)
    for name, unit in named.items():
        if name in netlist:
            design.unit[name] = unit
    for name in unnamed:
        if name not in netlist:
            fail(f"{name} of {tsv} is not in the layout's netlist, so it cannot be placed")
    shared = design.place(unnamed)
    clock = design.clock_cells()

    def cell_class(name):
        if name not in netlist:
            return "logic"
        data = liberty[netlist[name][0]]
        if "macro" in data:
            return "macro"
        if name in clock or data["gate"]:
            return "clock"
        if data["register"]:
            return "register"
        return "logic"

    # sign-off groups
    cells_total = sum(sum(powers[:3]) for _, powers, _ in instances.values())
    listed = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(cells_total - listed) > 0.001 * listed:
        fail(f"{tsv} sums to {cells_total:.3f} mW against {listed:.3f} mW of internal, switching and leakage power")
    print(f"power of {args.signoff} on {figures['workload_ns']:.0f} ns of the workload")
    print()
    assumed = figures["power_mw"] - listed
    table(["group", "mW"], [[name.replace("_mw", ""), f"{figures[name]:.2f}"] for name in POWER_FIGURES[:-1]]
          + [["assumed macro power (power less internal, switching, leakage)", f"{assumed:.2f}"]], [62, 9])

    # units
    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, (cell, powers, _) in instances.items():
        unit = design.unit.get(name, named.get(name))[-1]
        sums[unit][cell_class(name)] += powers[3]
        counts[unit] += 1
    rows = []
    for unit in sorted(sums, key=UNIT_ORDER.index):
        rows.append([unit, str(counts[unit])] + [f"{sums[unit][kind]:.3f}" for kind in CLASSES]
                    + [f"{sum(sums[unit].values()):.3f}"])
    totals = [sum(sums[unit][kind] for unit in sums) for kind in CLASSES]
    rows.append(["all", str(len(instances))] + [f"{value:.3f}" for value in totals] + [f"{sum(totals):.3f}"])
    table(["unit", "cells", "macro", "clock", "register", "logic", "mW"], rows, [20, 7, 9, 8, 9, 8, 9])
    print(f"other holds the reset registers, the buffers of the scan ports and {len(shared)} cells whose loads and "
          f"drivers lie in several units ({sum(instances[name][1][3] for name in shared):.3f} mW)")
    print()

    # macro kinds
    macros = {name: liberty[netlist[name][0]] for name in netlist if "macro" in liberty[netlist[name][0]]}
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in macros:
        entry = kinds[netlist[name][0]]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += instances[name][1][i]
    table(["macro", "count", "internal", "switching", "leakage", "mW"],
          [[kind, str(entry[0])] + [f"{value:.3f}" for value in entry[1:]] for kind, entry in sorted(kinds.items())]
          + [["assumed power, added by the sign-off", "", "", "", "", f"{assumed:.3f}"]], [38, 6, 9, 9, 8, 9])

    # macro clock pins: each pin's share from its Liberty energy and its counted edges
    (cycles, nanoseconds), edges = read_edges(args.edges, macros)
    rates = read_activity(args.signoff, macros)
    other = read_edges(args.compare, macros) if args.compare else None
    pins = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rest = defaultdict(float)
    for name, data in macros.items():
        cell = netlist[name][0]
        internal = instances[name][1][0]
        clocked = 0.0
        for pin in sorted(data["clock_pins"]):
            rises, falls = edges[(name, pin)]
            simulated = (rises + falls) / nanoseconds * 1e9
            if abs(simulated - rates[(name, pin)]) > 0.005 * rates[(name, pin)]:
                fail(f"{args.edges} gives {name} pin {pin} {simulated:.4g} edges a second, the sign-off's activity "
                     f"{rates[(name, pin)]:.4g}, so the counts are not of this layout's RTL")
            power = pin_power(energies, cell, pin, rises, falls, nanoseconds)
            clocked += power
            entry = pins[(cell, pin)]
            entry[0] += 1
            entry[1] += rises / cycles
            entry[2] += power
            if other:
                (other_cycles, other_ns), other_edges = other
                other_rises, other_falls = other_edges[(name, pin)]
                entry[3] += other_rises / other_cycles
                entry[4] += pin_power(energies, cell, pin, other_rises, other_falls, other_ns)
        if clocked > internal * 1.01:
            fail(f"the clock pins of {name} take {clocked:.3f} mW, more than its internal power of {internal:.3f} mW")
        rest[cell] += internal - clocked
    header = ["macro clock pin", "pins", "duty", "mW"] + (["duty other", "mW other"] if other else [])
    rows = []
    for (cell, pin), entry in sorted(pins.items()):
        row = [f"{cell} {pin}", str(entry[0]), f"{entry[1] / entry[0]:.4f}", f"{entry[2]:.3f}"]
        if other:
            row += [f"{entry[3] / entry[0]:.4f}", f"{entry[4]:.3f}"]
        rows.append(row)
    total = ["all clock pins", str(sum(entry[0] for entry in pins.values())), "",
             f"{sum(entry[2] for entry in pins.values()):.3f}"]
    if other:
        total += ["", f"{sum(entry[4] for entry in pins.values()):.3f}"]
    rows.append(total)
    table(header, rows, [30, 5, 7, 9, 10, 9][:len(header)])
    print(f"duty is rising edges per core cycle, from {args.edges} ({cycles} cycles)"
          + (f" and {args.compare}" if other else ""))
    print("internal power of the macros on their other pins: "
          + ", ".join(f"{cell} {value:.3f} mW" for cell, value in sorted(rest.items())))


if __name__ == "__main__":
    main()
