"""Split of the top's standard-cell power by block and kind, and activity tables edited for candidate changes."""

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SLICE_OUTPUTS = re.compile(r"^(rd_|wr_ready|busy|scan_out)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
STRIP_NAMES = {"u_router": "router control", "u_launch": "launch control", "u_config": "config",
               "u_clock_reset": "clock and reset", "u_scan_io": "scan I/O"}

GROUPS = [
    (r"^producer port 0", "producer port 0"),
    (r"^producer port 1", "producer port 1"),
    (r"^router column \d( to slice)?$", "router columns (8)"),
    (r"^router", "router route registers and control"),
    (r"^config", "configuration decoder"),
    (r"^north register", "north registers (8)"),
    (r"^launch stage 0", "launch stage 0 and its pins"),
    (r"^launch stage 1", "launch stage 1 and its pins"),
    (r"^launch", "launch control and shared tree"),
    (r"^clock and reset|^busy stage", "reset registers, busy stage"),
    (r"^scan I/O", "scan I/O flops"),
    (r"^strip trunks", "strip trunks (shared)"),
    (r"^trunk to slices|^root", "unit gate, trunk and spurs to slices"),
    (r"^unloaded", "clock buffers without load"),
]


class Netlist:
    """Flat netlist of the top: cells, their pins and nets, the clock network."""

    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.cells = {}
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.M | re.S):
            ref, name, connections = found.groups()
            if ref in ("wire", "input", "output", "assign") or ref.startswith(("FILLER", "TAPCELL")):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", connections, re.S):
                nets = re.findall(r"\\\S+|[A-Za-z_][\w$\[\].]*", pin.group(2))
                pins[pin.group(1)] = [net.lstrip("\\") for net in nets]
            self.cells[name.lstrip("\\")] = (ref, pins)

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (ref, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.is_output(ref, pin):
                        self.drivers[net] = name
                    else:
                        self.loads[net].append((name, pin))

        # clock cells: buffers and gates reached from the clock port before any register
        self.clock_cells = set()
        nets = ["clk"]
        while nets:
            for name, pin in self.loads.get(nets.pop(), []):
                ref = self.cells[name][0]
                if name in self.clock_cells or ref == "rgu_slice" or REGISTER.match(ref) or pin not in ("A", "CLK"):
                    continue
                self.clock_cells.add(name)
                nets += [net for out, found in self.cells[name][1].items() if out in OUTPUTS for net in found]

    @staticmethod
    def is_output(ref, pin):
        return bool(SLICE_OUTPUTS.match(pin)) if ref == "rgu_slice" else pin in OUTPUTS

    def fanout(self, name):
        for pin, nets in self.cells[name][1].items():
            if pin in OUTPUTS:
                for net in nets:
                    yield net, self.loads.get(net, [])


def block(name):
    """Block of a named register or cell, None for cells the tools added at the top."""
    for pattern, label in ((r"u_router/gen_column\[(\d)\]", "router column {}"),
                           (r"u_launch/(?:north_beat|north_valid|rd_ready)\[(\d)\]", "north register {}"),
                           (r"u_launch/gen_port\[(\d)\]", "launch stage {}"),
                           (r"u_producer_(\d)/", "producer port {}"),
                           (r"u_slice_(\d)$", "slice {}")):
        found = re.match(pattern, name)
        if found:
            return label.format(found.group(1))
    if "/" in name:
        return STRIP_NAMES.get(name.split("/")[0], name.split("/")[0])
    if name.startswith("busy_stage"):
        return "busy stage"
    return None


def strip(label):
    """Coarse block of a label: the router, the launch path or a producer port as a whole."""
    for key, name in (("router", "router"), ("north", "launch"), ("launch", "launch"), ("producer", "producer")):
        if label.startswith(key):
            return name
    return label


def labels(netlist):
    """Kind and block of every cell: clock cells by the flops below them, logic by the registers it feeds."""
    cells = netlist.cells
    sinks = {}

    def clock_sinks(name):
        if name not in sinks:
            found = set()
            for _, loads in netlist.fanout(name):
                for load, _ in loads:
                    if load in netlist.clock_cells:
                        found |= clock_sinks(load)
                    elif cells[load][0] == "rgu_slice" or REGISTER.match(cells[load][0]):
                        found.add(block(load) or "top registers")
            sinks[name] = found
        return sinks[name]

    def clock_label(name):
        found = clock_sinks(name)
        slices = {sink for sink in found if sink.startswith("slice")}
        if not found:
            return "unloaded"
        if slices == found:
            return "trunk to slices"
        if slices:
            return "root"
        if len(found) == 1:
            return next(iter(found))
        strips = {strip(sink) for sink in found}
        return f"{strips.pop()} (shared)" if len(strips) == 1 else "strip trunks (shared)"

    cones = {}

    def logic_sinks(name):
        if name not in cones:
            cones[name] = set()
            found = set()
            for net, loads in netlist.fanout(name):
                if not loads:
                    port = re.match(r"(lch|prd)([01])_", net)
                    found.add(("launch stage " if port and port.group(1) == "lch" else "producer port ") + port.group(2)
                              if port else "output port")
                for load, pin in loads:
                    ref = cells[load][0]
                    label = block(load)
                    if ref == "rgu_slice":
                        found.add(f"router column {label[-1]} to slice" if pin.startswith("wr_") else f"to {label}")
                    elif REGISTER.match(ref) or ref.startswith("ICG"):
                        found.add(label or "top registers")
                    elif label and not label.endswith("control") and label != "config":
                        found.add(label)
                    else:
                        found |= logic_sinks(load)
            cones[name] = found
        return cones[name]

    def logic_label(name):
        label = block(name)
        if label and "/" in name and not label.endswith("control") and label != "config":
            return label
        found = logic_sinks(name)
        if len(found) == 1:
            return next(iter(found))
        strips = {strip(sink) for sink in found}
        if len(strips) == 1:
            return f"{strips.pop()} (shared)"
        return label or "other"

    sys.setrecursionlimit(100000)
    result = {}
    for name, (ref, _) in cells.items():
        if ref == "rgu_slice":
            continue
        if name in netlist.clock_cells or ref.startswith("ICG"):
            result[name] = ("clock", clock_label(name))
        elif REGISTER.match(ref):
            result[name] = ("register", block(name) or "top registers")
        else:
            result[name] = ("logic", logic_label(name))
    return result


def group(label):
    for pattern, name in GROUPS:
        if re.search(pattern, label):
            return name
    return "other"


def split(args):
    netlist = Netlist(args.netlist)
    kinds = labels(netlist)
    tables = {}
    for run in args.run:
        table = collections.defaultdict(float)
        for line in open(Path(args.power) / f"{run}.inst"):
            parts = line.split()
            name = parts[0].lstrip("\\")
            if name in kinds:
                kind, label = kinds[name]
                table[(group(label), kind)] += float(parts[-1])
        tables[run] = table
    names = [name for _, name in GROUPS] + ["other"]
    print(f"{'block':<40}" + "".join(f"{run + ' ' + kind:>22}" for run in args.run
                                     for kind in ("clock", "register", "logic", "total")))
    for name in names + ["total"]:
        row = f"{name:<40}"
        for run in args.run:
            table = tables[run]
            for kind in ("clock", "register", "logic"):
                row += f"{1000 * sum(v for (g, k), v in table.items() if k == kind and name in (g, 'total')):22.3f}"
            row += f"{1000 * sum(v for (g, k), v in table.items() if name in (g, 'total')):22.3f}"
        print(row)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], {line.split()[0]: [int(field) for field in line.split()[1:]] for line in lines[1:]}


def estimate(args):
    """Activity tables for the candidate changes: A column inputs held at zero, B entry gates that follow valid."""
    netlist = Netlist(args.netlist)
    kinds = labels(netlist)
    cells = netlist.cells
    head, table = read_table(args.activity)

    def limit(pin, toggles):
        if pin in table:
            table[pin][2] = min(table[pin][2], toggles)

    def clock(pin, toggles):
        if pin in table:
            high, low, old = table[pin]
            high = int((high + low) * 0.5 * toggles / old) if old else 0
            table[pin] = [high, sum(table[pin][:2]) - high, toggles]

    # A: a column's input cone keeps one toggle per beat pushed into the column
    if "A" in args.change:
        for column in range(8):
            cone = {name for name, kind in kinds.items() if kind == ("logic", f"router column {column}")}
            flops = [name for name in cells if re.match(rf"u_router/gen_column\[{column}\]\.u_column\.(out|skid)_data", name)]
            loads = [table[f"{flop}/CLK"][2] for flop in flops if ".out_data" in flop and f"{flop}/CLK" in table]
            pushes = int(sum(loads) / len(loads) / 2)
            for name in cone:
                for pin, nets in cells[name][1].items():
                    if pin in OUTPUTS or any(netlist.drivers.get(net) in cone for net in nets):
                        limit(f"{name}/{pin}", pushes)
            for flop in flops:
                limit(f"{flop}/D", pushes)

    # B: the tree below each entry gate passes two edges per beat written into that entry
    if "B" in args.change:
        for port in (0, 1):
            high, _, toggles = table[f"prd{port}_valid"]
            if toggles == 0 and high > 0:
                continue
            writes = toggles // 2 // 2
            for entry in (0, 1):
                gates = [name for name in cells if name.startswith(f"u_producer_{port}/u_gate_{entry}.u_icg")]
                stack, seen = list(gates), set()
                while stack:
                    name = stack.pop()
                    if name in seen:
                        continue
                    seen.add(name)
                    ref, pins = cells[name]
                    for pin in pins:
                        if (name in gates and pin != "GCLK") or (REGISTER.match(ref) and pin != "CLK"):
                            continue
                        clock(f"{name}/{pin}", 2 * writes)
                    if not REGISTER.match(ref):
                        for _, loads in netlist.fanout(name):
                            stack += [load for load, _ in loads
                                      if load in netlist.clock_cells or REGISTER.match(cells[load][0])]

    with open(args.out, "w") as out:
        out.write(head + "\n")
        for pin, (high, low, toggles) in table.items():
            out.write(f"{pin} {high} {low} {toggles}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    split_command = commands.add_parser("split", help="table by block and kind from power_instances.tcl's files")
    split_command.add_argument("--netlist", required=True)
    split_command.add_argument("--power", required=True, help="folder of NAME.inst files")
    split_command.add_argument("--run", action="append", required=True)
    estimate_command = commands.add_parser("estimate", help="activity table edited for a candidate change")
    estimate_command.add_argument("--netlist", required=True)
    estimate_command.add_argument("--activity", required=True)
    estimate_command.add_argument("--change", required=True, choices=["A", "B", "AB"])
    estimate_command.add_argument("--out", required=True)
    args = parser.parse_args()
    split(args) if args.command == "split" else estimate(args)


main()
