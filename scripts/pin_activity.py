"""Pin activity table of a flat netlist from the net activity of one scope of a SAIF file."""

# The simulator writes the nets of a netlist module, while the timer takes the activity of leaf pins, so
# every pin gets the activity of its net. The table is plain text because the timer's SAIF reader
# refuses instance names that hold a slash, as the top's flattened hierarchy gives them.

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    """A name without the escapes of Verilog (a leading backslash) or SAIF (one before each special character)."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_scope(saif, scope):
    """Duration and the nets of one scope, by plain name: (high time, low time, toggles)."""
    duration = None
    nets = {}
    stack = []
    with open(saif) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("(INSTANCE "):
                stack.append(("instance", plain(line[len("(INSTANCE "):])))
                continue
            if line == "(NET":
                stack.append(("net", None))
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            path = [name for kind, name in stack if kind == "instance"]
            if not path:
                found = re.match(r"^\(DURATION (\d+)\)", line)
                if found:
                    duration = int(found.group(1))
                continue
            match = ENTRY.match(line)
            if match and path == scope and stack[-1][0] == "net":
                low, high, _, toggles = (int(value) for value in match.group(2, 3, 4, 5))
                nets[plain(match.group(1))] = (high, low, toggles)
    return duration, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist, such as power_run/bench/dut")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = [part for part in re.split(r"[/.]", args.scope) if part]
    duration, nets = read_scope(args.saif, scope)
    if not nets or not duration:
        print(f"FAIL pin_activity: no nets of {args.scope} in {args.saif}")
        sys.exit(1)

    text = Path(args.netlist).read_text()
    start = re.search(rf"^module {re.escape(args.module)}\b.*?;", text, re.S | re.M)
    end = text.find("endmodule", start.end()) if start else -1
    if not start or end < 0:
        print(f"FAIL pin_activity: no module {args.module} in {args.netlist}")
        sys.exit(1)
    body = text[start.end():end]

    # Ports by bit, then every pin of every instance
    lines = [f"duration {duration}"]
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M)
    for high, low, name in ports:
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            if bit in nets:
                lines.append(f"{bit} {' '.join(str(value) for value in nets[bit])}")

    instances = 0
    pins = 0
    missing = 0
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        entries = []
        instance = plain(name)
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                # A bus pin: the first net of the list is its highest bit
                parts = [part for part in re.split(r",\s*", net[1:-1].strip())]
                bits = [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
            else:
                bits = [(pin, net)] if net else []
            for bit, bit_net in bits:
                activity = nets.get(plain(bit_net))
                if activity is None:
                    missing += 1
                    continue
                entries.append(f"{instance}/{bit} {' '.join(str(value) for value in activity)}")
        if entries:
            instances += 1
            pins += len(entries)
            lines += entries
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {pins} pins of {instances} instances from {len(nets)} nets, {missing} pins on nets "
          f"without activity")


main()
