"""Setup and hold of the whole unit, timed flat on the sign-off runs' netlists and parasitics of both levels."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
SRAM_LIBRARY = "fakeram_256x64.lib"
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
          "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MODES = ("func", "shift")


def libraries(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    found = [folder / f"asap7sc7p5t_{group.format(vt=vt, corner=corner)}" for group in GROUPS for vt in THRESHOLDS]
    return found + [folder / SRAM_LIBRARY]


def run_files(folder, corner):
    """A sign-off run's final netlist and its parasitics at one corner."""
    return Path(folder) / "layout" / "final.v", Path(folder) / "parasitics" / f"{corner}.spef"


def parse(report):
    """The report's figures, or an error. Every field is checked, so a cut or garbled report fails."""
    result = {"paths": {"setup": [], "hold": []}, "clocks": {}}
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None, "report cut short"
    try:
        for line in lines[:-1]:
            fields = line.split("\t")
            kind = fields[0]
            if kind == "design":
                result["copies"] = int(dict(zip(fields[2::2], fields[3::2]))["copies"])
            elif kind == "parasitics":
                result["top_spef"] = fields[2]
            elif kind == "annotation":
                named = dict(zip(fields[1:7:2], fields[2:7:2]))
                result["unannotated"] = int(named["unannotated"]) + int(named["partial"])
                result["unannotated_names"] = fields[7:]
            elif kind in ("setup", "hold"):
                if fields[1:] == ["none"]:
                    result[kind] = None
                    continue
                named = dict(zip(fields[1::2], fields[2::2]))
                result[kind] = (float(named["wns"]), float(named["tns"]), int(named["violations"]))
            elif kind == "path":
                check, rank, slack, start, end = fields[1:6]
                result["paths"][check].append((int(rank), float(slack), start, end))
            elif kind == "clock":
                named = dict(zip(fields[2::2], fields[3::2]))
                result["clocks"][fields[1]] = (int(named["flops"]), int(named["unclocked"]),
                                               float(named["min"]) if "min" in named else None,
                                               float(named["max"]) if "max" in named else None)
            else:
                return None, f"unknown line '{line}'"
    except (IndexError, KeyError, ValueError):
        return None, f"unreadable line '{line}'"
    for key in ("copies", "top_spef", "unannotated", "setup", "hold"):
        if key not in result:
            return None, f"no {key} line"
    return result, None


def run(args, corner, mode):
    """One sta session; the parsed report, its run time and an error."""
    work = Path(args.work)
    name = f"{corner}_{mode}"
    report, paths, log = work / f"{name}.tsv", work / f"{name}.paths", work / f"{name}.log"
    report.unlink(missing_ok=True)
    libs = libraries(args.platform, corner)
    missing = [str(lib) for lib in libs if not lib.is_file()]
    if missing:
        return None, 0.0, f"no library {missing[0]}"
    top_netlist, top_spef = run_files(args.top_run, corner)
    slice_netlist, slice_spef = run_files(args.slice_run, corner)
    env = dict(os.environ, FLAT_LIBS=" ".join(str(lib) for lib in libs), FLAT_CORNER=corner, FLAT_MODE=mode,
               FLAT_TOP_NETLIST=str(top_netlist), FLAT_TOP_SPEF=str(top_spef), FLAT_SDC=args.sdc,
               FLAT_SLICE_NETLIST=str(slice_netlist), FLAT_SLICE_SPEF=str(slice_spef), FLAT_SLICE_SDC=args.slice_sdc,
               FLAT_REPORT=str(report), FLAT_PATHS=str(paths), FLAT_PATH_COUNT=str(args.paths))
    env.pop("SIGNOFF_MODE", None)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            done = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                   str(SCRIPT)], env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - start, f"sta stopped after {args.timeout} s, see {log}"
    seconds = time.monotonic() - start
    if done.returncode != 0:
        return None, seconds, f"sta exited with {done.returncode}, see {log}"
    if not report.is_file():
        return None, seconds, f"sta wrote no report, see {log}"
    result, error = parse(report)
    if error:
        return None, seconds, f"{error} in {report}"
    return result, seconds, None


def judge(args, corner, mode, result):
    """The misses of one corner and mode."""
    where = f"{corner} {mode}"
    misses = []
    if result["copies"] != args.copies:
        misses.append(f"{where}: {result['copies']} slice copies linked, not {args.copies}")
    if result["top_spef"] != str(run_files(args.top_run, corner)[1]):
        misses.append(f"{where}: the top's parasitics not read")
    if result["unannotated"]:
        names = " ".join(result["unannotated_names"][:3])
        misses.append(f"{where}: {result['unannotated']} loaded drivers without parasitics ({names} ...)")
    counts = {level: values[0] for level, values in result["clocks"].items() if level != "top"}
    if len(counts) != args.copies or 0 in counts.values() or len(set(counts.values())) > 1:
        misses.append(f"{where}: flops by slice copy differ or are missing: {counts}")
    unclocked = sum(values[1] for values in result["clocks"].values())
    if unclocked:
        misses.append(f"{where}: {unclocked} flops with no clock arrival")
    for check in ("setup", "hold"):
        if result[check] is None:
            misses.append(f"{where}: no {check} path is constrained")
            continue
        wns, tns, violations = result[check]
        if wns < 0:
            worst = result["paths"][check][0] if result["paths"][check] else None
            path = f", worst {worst[2]} to {worst[3]}" if worst else ""
            misses.append(f"{where}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps, {violations} endpoints{path}")
    return misses


def figures(result, check):
    values = result[check]
    text = "none" if values is None else f"WNS {values[0]:7.1f} TNS {values[1]:9.1f} ps {values[2]:5d} ep"
    return f"{check} {text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--sdc", required=True, help="the unit's constraints")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--slice-sdc", required=True, help="the slice's constraints, for its derates on library cells")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: every corner")
    parser.add_argument("--mode", action="append", choices=list(MODES), help="default: both modes")
    parser.add_argument("--paths", type=int, default=5, help="worst paths reported for setup and for hold")
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for one sta session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    corners = args.corner or list(CORNERS)
    modes = args.mode or list(MODES)
    inputs = {"unit SDC": args.sdc, "slice SDC": args.slice_sdc}
    for level, folder in (("top", args.top_run), ("slice", args.slice_run)):
        inputs[f"{level} netlist"] = run_files(folder, corners[0])[0]
        for corner in corners:
            inputs[f"{level} parasitics at {corner}"] = run_files(folder, corner)[1]
    absent = [f"{what} ({path})" for what, path in inputs.items() if not Path(path).is_file() or not os.path.getsize(path)]
    if absent:
        for item in absent:
            print(f"FAIL flat_timing: not timed: no {item}")
        sys.exit(1)
    print(f"top: {inputs['top netlist']}, parasitics {Path(args.top_run) / 'parasitics'}")
    print(f"slice: {inputs['slice netlist']}, parasitics {Path(args.slice_run) / 'parasitics'}, in {args.copies} copies")
    print("slack in ps, ep for violating endpoints")

    runs = [(corner, mode) for corner in corners for mode in modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda item: run(args, *item), runs))

    misses = []
    for (corner, mode), (result, seconds, error) in zip(runs, outcomes):
        if error:
            print(f"{corner} {mode:<5} not timed ({seconds:.0f} s)")
            misses.append(f"{corner} {mode}: {error}")
            continue
        sinks = [entry for entry in result["clocks"].values() if entry[2] is not None]
        early = min((item[2] for item in sinks), default=float("nan"))
        late = max((item[3] for item in sinks), default=float("nan"))
        print(f"{corner} {mode:<5} {figures(result, 'setup')}  {figures(result, 'hold')}  clock at flops {early:.1f} to {late:.1f} ps  ({seconds:.0f} s)")
        misses += judge(args, corner, mode, result)

    print(f"reports: {args.work}/CORNER_MODE.tsv, paths in CORNER_MODE.paths")
    for miss in misses:
        print(f"FAIL flat_timing: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS flat_timing: setup and hold met at {', '.join(corners)}, in {' and '.join(modes)} mode")


main()
