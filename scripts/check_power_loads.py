"""Standard-cell power at idle, partial and full load from the testbench's activity on the netlists."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMITS = {"idle": 0.15, "partial": 0.40}
FULL = "workload"
CORNER = "TT"
HERE = Path(__file__).parent


def libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    found = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            found += sorted(str(path) for path in folder.glob(f"asap7sc7p5t_{group}_{vt}_{CORNER}_nldm_2[12]*"))
    return found + [str(folder / "fakeram_256x64.lib")]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def case_cycle(text, mark):
    name, offset = mark.rsplit("+", 1)
    found = re.search(rf"^CASE {re.escape(name)} at cycle (\d+)", text, re.M)
    return int(found.group(1)) + int(offset) if found else None


def simulate(args, name, plusargs, start_mark, end_mark):
    """Two runs of one load: the whole run, then its window with activity. Returns (SAIF, error)."""
    work = Path(args.work)
    base = shlex.split(args.simulate) + shlex.split(plusargs)
    whole = work / f"{name}_run.log"
    status = run(base, whole)
    text = whole.read_text()
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        return None, f"{name}: the run on the netlist did not pass ({whole})"
    start, end = case_cycle(text, start_mark), case_cycle(text, end_mark)
    mark = re.search(r"^POWER cycle 100 at ([0-9.]+) ns", text, re.M)
    if start is None or end is None or mark is None or end <= start:
        return None, f"{name}: no window {start_mark} to {end_mark} in {whole}"
    start_ps = round((float(mark.group(1)) + (start - 100) * args.period_ns) * 1000)

    saif = work / f"{name}.saif"
    saif.unlink(missing_ok=True)
    window = work / f"{name}_window.log"
    activity = args.activity.format(saif=saif, scope=args.scope, start=start_ps)
    status = run(base + [f"+power_from_cycle={start}", f"+power_to_cycle={end}"] + shlex.split(activity), window)
    text = window.read_text()
    times = re.findall(r"^POWER window (?:from|to) cycle \d+ at ([0-9.]+) ns", text, re.M)
    if status != 0 or len(times) != 2 or not saif.exists():
        return None, f"{name}: the window run failed ({window})"
    with open(saif, errors="replace") as handle:
        duration = re.search(r"^\(DURATION (\d+)\)", handle.read(2000), re.M)
    expected = (float(times[1]) - float(times[0])) * 1000
    if duration is None or abs(int(duration.group(1)) - expected) > 2 * args.period_ns * 1000:
        return None, f"{name}: the activity covers {duration.group(1) if duration else 'nothing'} ps, " \
                     f"the window {expected:.0f} ps"
    print(f"{name:<9} cycles {start} to {end} ({end - start} cycles, {expected / 1000:.0f} ns)")
    return saif, None


def pins(args, saif, scope, netlist, module, out):
    command = [sys.executable, str(HERE / "pin_activity.py"), "--saif", str(saif), "--scope", scope,
               "--netlist", netlist, "--module", module, "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True).returncode == 0


def power(args, level, runs):
    """Total and macro power in W, and annotation, of each run {name: table} on one level's layout."""
    work = Path(args.work)
    lefs = args.lef + (args.partition_lef if level == "top" else [])
    libs = libraries(args.platform) + (args.partition_lib if level == "top" else [])
    items = " ".join(f"{name} {table}" for name, table in runs.items())
    env = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs), POWER_DEF=getattr(args, f"{level}_def"),
               POWER_SDC=getattr(args, f"{level}_sdc"), POWER_SPEF=getattr(args, f"{level}_spef") or "",
               POWER_RCX=args.extract_rules if getattr(args, f"{level}_routed") else "",
               POWER_PARASITICS=args.parasitics, POWER_RUNS=items, PLATFORM_DIR=args.platform, POWER_WORK=str(work))
    log = work / f"power_{level}.log"
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(HERE / "power.tcl")], env=env,
                       stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    wires = re.search(r"^wires: (.*)$", text, re.M)
    found = {}
    for name, total, macro, annotated, unknown, count in re.findall(
            r"^POWER (\S+) total (\S+) macro (\S+) annotated (\d+) unknown (\d+) pins (\d+)", text, re.M):
        found[name] = (float(total), float(macro), int(annotated), int(unknown), int(count))
    return found, (wires.group(1) if wires else "unknown"), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line of the power runs")
    parser.add_argument("--activity", required=True, help="activity options with {saif}, {scope} and {start} in ps")
    parser.add_argument("--scope", default="power_run.bench.dut")
    parser.add_argument("--load", action="append", required=True, help="NAME:PLUSARGS:CASE+START:CASE+END")
    parser.add_argument("--period-ns", type=float, default=0.909)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--slice-spef")
    parser.add_argument("--slice-routed", action="store_true")
    parser.add_argument("--named-slice", default="u_slice_0", help="the slice that the workload drives at full rate")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-def")
    parser.add_argument("--top-sdc")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-routed", action="store_true")
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--partition-lib", action="append", default=[])
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--extract-rules")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    misses = []

    # Activity of each load in its window
    saifs = {}
    for item in args.load:
        name, plusargs, start, end = item.split(":")
        saif, error = simulate(args, name, plusargs, start, end)
        if error:
            print(f"FAIL power_loads: {error}")
            sys.exit(1)
        saifs[name] = saif
    if FULL not in saifs:
        print(f"FAIL power_loads: no {FULL} load")
        sys.exit(1)

    # Pin activity of every slice copy and of the top
    # Every copy counts only towards the unit, so without the top the named slice is enough
    slice_scopes = sorted(set(re.findall(r"^\(INSTANCE (u_slice_\d+)$", saifs[FULL].read_text(), re.M)))
    if not args.top_netlist:
        slice_scopes = [copy for copy in slice_scopes if copy == args.named_slice]
    slash = args.scope.replace(".", "/")
    slice_runs = {}
    top_runs = {}
    for name, saif in saifs.items():
        for copy in slice_scopes:
            out = saif.with_name(f"{name}_{copy}.activity")
            if not pins(args, saif, f"{slash}/{copy}", args.slice_netlist, "rgu_slice", out):
                misses.append(f"no pin activity of {copy} in {name}")
            slice_runs[f"{name}/{copy}"] = out
        if args.top_netlist:
            out = saif.with_name(f"{name}_top.activity")
            if not pins(args, saif, slash, args.top_netlist, "rgu", out):
                misses.append(f"no pin activity of the top in {name}")
            top_runs[name] = out

    # Power at the typical corner, macros left out
    slice_power, slice_wires, slice_log = power(args, "slice", slice_runs)
    print(f"slice: {args.slice_def}, wires {slice_wires}")
    top_power = {}
    if args.top_netlist and args.top_def and Path(args.top_def).exists():
        top_power, top_wires, _ = power(args, "top", top_runs)
        print(f"top: {args.top_def}, wires {top_wires}")

    def cells(entry):
        return entry[0] - entry[1]

    def annotation(entry):
        _, _, annotated, unknown, count = entry
        return f"{annotated} of {count} pins annotated, {unknown} unknown for the whole window"

    levels = {"slice": {}, "top": {}, "unit": {}}
    for name in saifs:
        named = slice_power.get(f"{name}/{args.named_slice}")
        if named is None:
            misses.append(f"no power of {args.named_slice} for {name} (see {slice_log})")
            continue
        levels["slice"][name] = cells(named)
        print(f"{name:<9} slice {args.named_slice}: {1000 * cells(named):8.4f} mW cells, {1000 * named[1]:8.4f} mW "
              f"SRAM left out; {annotation(named)}")
        if name in top_power:
            levels["top"][name] = cells(top_power[name])
            print(f"{name:<9} top: {1000 * levels['top'][name]:8.4f} mW cells; {annotation(top_power[name])}")
            copies = [slice_power.get(f"{name}/{copy}") for copy in slice_scopes]
            if all(copies):
                levels["unit"][name] = levels["top"][name] + sum(cells(entry) for entry in copies)

    for level, figures in levels.items():
        if FULL not in figures:
            if level != "slice":
                misses.append(f"{level} not measured: no netlist or layout of the top with activity")
            continue
        full = figures[FULL]
        parts = [f"full {1000 * full:.4f} mW"]
        for name, limit in LIMITS.items():
            if name not in figures:
                misses.append(f"{level}: no {name} load")
                continue
            ratio = figures[name] / full
            parts.append(f"{name} {1000 * figures[name]:.4f} mW = {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
            if ratio > limit:
                misses.append(f"{level} {name} at {100 * ratio:.1f}% of full load, over {100 * limit:.0f}%")
        print(f"{level:<6} " + ", ".join(parts))

    for miss in misses:
        print(f"FAIL power_loads: {miss}")
    if misses:
        sys.exit(1)
    print("PASS power_loads: idle and partial load within their shares of full load")


main()
