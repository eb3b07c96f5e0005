"""The unit's hand-off views read back: LEF, Liberty against the port budgets and against the netlist's timing."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).parent
CORNERS = ("SS", "TT", "FF")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
          "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
METALS = [f"M{number}" for number in range(1, 10)]
PERIOD_PS = 909.0


def cells(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    found = [folder / f"asap7sc7p5t_{group.format(vt=vt, corner=corner)}" for group in GROUPS
             for vt in ("LVT", "RVT", "SLVT")]
    return [str(path) for path in found + [folder / "fakeram_256x64.lib"]]


def lef_summary(path):
    """Pins by edge and layer, and the obstructed layers, of the unit's abstract."""
    text = Path(path).read_text()
    size = re.search(r"MACRO rgu\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        return None, "no MACRO rgu with a SIZE"
    width, height = map(float, size.groups())
    edges = {}
    misplaced = []
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1\b", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layers = sorted(set(re.findall(r"LAYER (\S+)", body)))
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
        if not rects:
            misplaced.append(name)
            continue
        x0, y0, x1, y1 = rects[0]
        edge = ("west" if x0 <= 0.001 else "east" if x1 >= width - 0.001 else
                "south" if y0 <= 0.001 else "north" if y1 >= height - 0.001 else None)
        if edge is None:
            misplaced.append(name)
            continue
        key = (edge, "/".join(layers))
        edges[key] = edges.get(key, 0) + 1
    obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    obstructed = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return {"size": (width, height), "edges": edges, "misplaced": misplaced, "obstructed": obstructed}, None


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, env=dict(os.environ, **env), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"stopped after {timeout} s, see {log}"
    return None if done.returncode == 0 else f"exited with {done.returncode}, see {log}"


def ports(path):
    """{port: (direction, setup or max slack, hold or min slack)} from a figures file."""
    found = {}
    for line in Path(path).read_text().splitlines()[1:]:
        name, direction, late, early = line.split("\t")
        found[name] = (direction, None if late == "none" else float(late), None if early == "none" else float(early))
    return found


def shared_outputs(path):
    """Outputs of the views' netlist whose net reaches a pin besides its driver's, and the number of
    output bits read; a port's net that feeds the unit's own logic ties that logic to the board's load."""
    text = Path(path).read_text()
    outputs = []
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        bits = [int(bit) for bit in re.findall(r"\d+", width)] if width else None
        for name in (name.strip() for name in names.split(",")):
            if bits:
                low, high = sorted(bits)
                outputs.extend(f"{name}[{index}]" for index in range(low, high + 1))
            else:
                outputs.append(name)
    net_of = {port.strip(): net.strip() for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+(?: )?)\s*;", text, re.M)}
    uses = {}
    for net in re.findall(r"\.\w+\(\s*(\\\S+ |[^()\s]+)\s*\)", text):
        net = net.strip()
        uses[net] = uses.get(net, 0) + 1
    shared = [port for port in outputs if uses.get(net_of.get(port, port), 0) > 1]
    return shared, len(outputs)


def corner_run(args, corner):
    work = Path(args.work)
    views = Path(args.views)
    slice_views = Path(args.slice_views)
    libs = cells(args.platform, corner)
    unit_lib = views / f"rgu_{corner}.lib"
    slice_lib = slice_views / f"rgu_slice_{ROLES[corner]}.lib"
    for needed in [unit_lib, views / "rgu.v", views / f"rgu_{corner}.spef", slice_lib]:
        if not needed.is_file():
            return None, f"{corner}: no {needed}"

    netlist_out, arrival_out = work / f"netlist_{corner}.tsv", work / f"arrival_{corner}.tsv"
    arrival_out.unlink(missing_ok=True)
    error = run([args.sta, "-no_init", "-no_splash", "-threads", "2", "-exit", str(HERE / "netlist_ports.tcl")],
                {"PORTS_LIBS": " ".join(libs + [str(slice_lib)]), "PORTS_TOP_NETLIST": str(views / "rgu.v"),
                 "PORTS_TOP_SPEF": str(views / f"rgu_{corner}.spef"), "PORTS_OUT": str(netlist_out),
                 "PORTS_ARRIVAL": str(arrival_out)},
                work / f"netlist_{corner}.log", args.timeout)
    if error or not arrival_out.is_file():
        return None, f"{corner} netlist: {error or 'no report'}"
    arrival, registers, unannotated = arrival_out.read_text().split()
    arrival = float(arrival)
    if int(unannotated):
        return None, f"{corner} netlist: {unannotated} loaded drivers without parasitics"

    board = {"BOARD_TECH_LEF": args.tech_lef, "BOARD_UNIT_LEF": str(views / "rgu.lef"),
             "BOARD_LIBS": " ".join(libs + [str(unit_lib)]), "BOARD_VERILOG": str(HERE / "rgu_board.v"),
             "BOARD_SDC": str(HERE / "rgu_board.sdc"), "BOARD_CLOCK_ARRIVAL": f"{arrival:.2f}"}
    results = {"arrival": arrival}
    for step in ("figures", "budgets"):
        out = work / f"board_{step}_{corner}.tsv"
        out.unlink(missing_ok=True)
        error = run(["openroad", "-no_init", "-threads", "1", "-exit", str(HERE / "board.tcl")],
                    dict(board, BOARD_STEP=step, BOARD_OUT=str(out)), work / f"board_{step}_{corner}.log", args.timeout)
        if error or not out.is_file():
            return None, f"{corner} board {step}: {error or 'no report'}"
    results["budgets"] = {line.split("\t")[0]: (float(line.split("\t")[1]), line.split("\t")[2], line.split("\t")[3])
                          for line in (work / f"board_budgets_{corner}.tsv").read_text().splitlines()}
    results["liberty"] = ports(work / f"board_figures_{corner}.tsv")
    results["flat"] = ports(netlist_out)
    return results, None


def group(name, direction):
    base = name.split("[")[0]
    if base.startswith("prd"):
        return f"producer {direction}s"
    if base.startswith("lch"):
        return f"launch {direction}s"
    return f"reset and scan {direction}s"


def figures(direction, late, early):
    """Clock-to-output (max, min) of an output, or setup and hold of an input, in ps, from raw slacks."""
    if direction == "output":
        return PERIOD_PS - late, early
    return PERIOD_PS - late, -early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the unit's views folder")
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between the Liberty view and the netlist")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    misses = []

    lef = Path(args.views) / "rgu.lef"
    summary, error = lef_summary(lef) if lef.is_file() else (None, f"no {lef}")
    if error:
        print(f"FAIL views: LEF: {error}")
        sys.exit(1)
    print(f"LEF {lef}: {summary['size'][0]:.3f} x {summary['size'][1]:.3f} um")
    for (edge, layers), count in sorted(summary["edges"].items()):
        print(f"  {count:5d} signal pins on the {edge} edge, {layers}")
    print(f"  obstructions on {', '.join(sorted(summary['obstructed'], key=lambda name: (len(name), name)))}")
    if summary["misplaced"]:
        misses.append(f"LEF: {len(summary['misplaced'])} signal pins off the edges ({summary['misplaced'][0]} ...)")
    missing = [metal for metal in METALS if metal not in summary["obstructed"]]
    if missing:
        misses.append(f"LEF: no obstruction on {', '.join(missing)}")

    netlist = Path(args.views) / "rgu.v"
    if not netlist.is_file():
        misses.append(f"netlist: no {netlist}")
    else:
        shared, count = shared_outputs(netlist)
        if not count:
            misses.append(f"netlist: no output ports read from {netlist}")
        print(f"netlist {netlist}: {count} output bits, {len(shared)} whose net also feeds the unit's logic")
        if shared:
            misses.append(f"netlist: {len(shared)} output nets feed the unit's logic besides the port ({', '.join(shared)})")

    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        outcomes = list(pool.map(lambda corner: corner_run(args, corner), CORNERS))

    print("corner  group                      figure           Liberty netlist  worst port difference")
    for corner, (results, error) in zip(CORNERS, outcomes):
        if error:
            misses.append(error)
            continue
        liberty, flat = results["liberty"], results["flat"]
        if set(liberty) != set(flat):
            misses.append(f"{corner}: the Liberty view times {len(liberty)} ports and the netlist {len(flat)}")
        rows = {}
        for name in sorted(set(liberty) & set(flat)):
            direction = flat[name][0]
            if None in liberty[name][1:] or None in flat[name][1:]:
                if liberty[name][1:] != flat[name][1:]:
                    misses.append(f"{corner}: {name} is timed in one view and not in the other")
                continue
            pairs = zip(("clock-to-output max", "clock-to-output min") if direction == "output" else ("setup", "hold"),
                        figures(*liberty[name]), figures(*flat[name]))
            for label, from_liberty, from_flat in pairs:
                key = (group(name, direction), label)
                pick = min if label == "clock-to-output min" else max
                difference = from_liberty - from_flat
                if key not in rows:
                    rows[key] = (from_liberty, from_flat, difference, name)
                    continue
                worst_liberty, worst_flat, worst_difference, port = rows[key]
                if abs(difference) > abs(worst_difference):
                    worst_difference, port = difference, name
                rows[key] = (pick(worst_liberty, from_liberty), pick(worst_flat, from_flat), worst_difference, port)
        for (name, label), (from_liberty, from_flat, difference, port) in sorted(rows.items()):
            print(f"{corner:<7} {name:<26} {label:<16} {from_liberty:8.1f} {from_flat:7.1f}  {difference:5.1f} ({port})")
            if abs(difference) > args.tolerance:
                misses.append(f"{corner}: {label} of {port} differs by {difference:.1f} ps")
        print(f"{corner:<7} budgets on the board (outside registers at {results['arrival']:.1f} ps): "
              + ", ".join(f"{check} {slack:.1f} ps ({start} to {end})" for check, (slack, start, end) in results["budgets"].items()))
        for check, (slack, start, end) in results["budgets"].items():
            if slack < 0:
                misses.append(f"{corner}: budget {check} slack {slack:.1f} ps, {start} to {end}")

    for miss in misses:
        print(f"FAIL views: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS views: LEF pins on the edges and obstructions on M1 to M9; each output's net drives its port alone; Liberty within {args.tolerance:g} ps "
          f"of the netlist's timing and the budgets met at {', '.join(CORNERS)}")


main()
