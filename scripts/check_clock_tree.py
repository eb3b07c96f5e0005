"""Clock insertion delay and skew over both levels, and clock-path slews, from the layouts."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SCRIPT = Path(__file__).with_name("clock_arrivals.tcl")


def libraries(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    found = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            found += sorted(str(path) for path in folder.glob(f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_2[12]*"))
    return found + [str(folder / "fakeram_256x64.lib")]


def clock_path_limit(constraints):
    """The tightest set_max_transition -clock_path of the constraints, in ps, or None."""
    values = []
    for path in sorted(Path(constraints).glob("*.sdc")):
        for line in path.read_text().splitlines():
            if "set_max_transition" in line and "-clock_path" in line and not line.lstrip().startswith("#"):
                numbers = [float(word) for word in line.split() if re.fullmatch(r"[0-9.]+", word)]
                if numbers:
                    values.append(numbers[0])
    return min(values) if values else None


def layout(args, level, corner):
    """The layout and SPEF of a level at a corner: a sign-off run's database where one is given, else the DEF."""
    run = getattr(args, f"{level}_run")
    if run:
        return str(Path(run) / "layout" / "final.odb"), str(Path(run) / "parasitics" / f"{CORNERS[corner]}.spef")
    return getattr(args, f"{level}_def"), getattr(args, f"{level}_spef") or ""


def measure(args, level, corner, mode, slews):
    out = Path(args.work) / f"{level}_{corner}_{mode}.tsv"
    def_file, spef = layout(args, level, corner)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    lefs = args.lef + (args.partition_lef if level == "top" else [])
    libs = libraries(args.platform, corner)
    if level == "top":
        libs += [args.partition_lib[corner]] if corner in args.partition_lib else []
    env = dict(os.environ, CLOCK_LEFS=" ".join(lefs), CLOCK_LIBS=" ".join(libs), CLOCK_MODE=mode,
               CLOCK_DEF=def_file, CLOCK_ODB=def_file if def_file.endswith(".odb") else "", CLOCK_SPEF=spef,
               CLOCK_RCX=args.extract_rules if getattr(args, f"{level}_routed") and not spef else "",
               CLOCK_SDC=getattr(args, f"{level}_sdc"), CLOCK_PARASITICS=args.parasitics,
               CLOCK_PARTITION=args.partition, CLOCK_OUT=str(out), CLOCK_SLEWS="1" if slews else "0",
               PLATFORM_DIR=args.platform)
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(SCRIPT)], env=env,
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not out.exists():
        return None, f"openroad failed on {level} ({corner}, {mode}), see {log}"
    sinks = {}
    slew = {}
    header = ""
    tree = 0
    unannotated = None
    for line in out.read_text().splitlines():
        if line.startswith("#"):
            header = line[2:]
            continue
        fields = line.split("\t")
        if fields[0] == "tree":
            tree = int(fields[1])
        elif fields[0] == "unannotated":
            unannotated = int(fields[1])
        elif fields[0] == "sink":
            sinks[fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
        else:
            slew[fields[1]] = float(fields[2])
    if tree == 0:
        return None, f"the {level} has no clock tree yet ({def_file})"
    if "estimated" not in header and unannotated != 0:
        return None, f"{unannotated} loaded drivers of the {level} without parasitics ({corner}, {header})"
    if not sinks:
        return None, f"the {level}'s timing finds no clock sinks ({log})"
    return {"sinks": sinks, "slews": slew, "source": header, "tree": tree}, None


def spread(name, late, early=None):
    low, high = min(late), max(late)
    text = f"{name:<22} {len(late):>6} sinks  insertion {low:6.1f} to {high:6.1f} ps  skew {high - low:5.1f} ps"
    if early:
        text += f"  (early to late {high - min(early):5.1f} ps)"
    print(text)
    return high, high - low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", help="the slice's sign-off run folder, whose DEF and SPEF win")
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-spef")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--slice-routed", action="store_true", help="extract the slice's wires where no SPEF is given")
    parser.add_argument("--top-run", help="the top's sign-off run folder, whose DEF and SPEF win")
    parser.add_argument("--top-def")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-sdc")
    parser.add_argument("--top-routed", action="store_true")
    parser.add_argument("--extract-rules", help="the kit's extraction rules")
    parser.add_argument("--partition", default="rgu_slice")
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--partition-lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--parasitics", required=True, help="wire values for estimates")
    parser.add_argument("--constraints", required=True, help="folder of the SDC files")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at once")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.partition_lib = dict(item.split("=", 1) for item in args.partition_lib)

    misses = []
    unmeasured = []

    # Insertion and skew: slow corner, functional mode, late derate of the SDC
    for level in ("slice", "top"):
        run = getattr(args, f"{level}_run")
        if run:
            absent = [name for corner in CORNERS for name in layout(args, level, corner) if not Path(name).is_file()]
            if absent:
                print(f"FAIL clock_tree: not measured: no {absent[0]} in the {level}'s sign-off run")
                sys.exit(1)
    slice_def = layout(args, "slice", "slow")[0]
    if not slice_def or not Path(slice_def).is_file():
        print("FAIL clock_tree: not measured: no layout of the slice with its clock tree")
        sys.exit(1)
    slice_run, error = measure(args, "slice", "slow", "func", False)
    if error:
        print(f"FAIL clock_tree: {error}")
        sys.exit(1)
    print(f"slice: {slice_run['source']}, {slice_run['tree']} tree buffers")
    slice_sinks = slice_run["sinks"]
    internal = [late for _, late, _ in slice_sinks.values()]
    spread("slice, pin to sinks", internal, [early for _, _, early in slice_sinks.values()])
    srams = [late for kind, late, _ in slice_sinks.values() if kind == "sram"]
    if srams:
        spread("slice, pin to SRAMs", srams)

    top_run = None
    top_def = layout(args, "top", "slow")[0]
    if top_def and Path(top_def).is_file():
        top_run, error = measure(args, "top", "slow", "func", False)
        if error:
            misses.append(error)
    else:
        unmeasured.append("the top's arrival at the slice pins: no layout of the top with its clock tree")

    if top_run:
        print(f"top: {top_run['source']}, {top_run['tree']} tree buffers")
        pins = {name: late for name, (kind, late, _) in top_run["sinks"].items() if kind == "partition"}
        own = [late for kind, late, _ in top_run["sinks"].values() if kind != "partition"]
        if not pins or not own:
            misses.append("the top's timing finds no slice clock pin or no register of its own")
        else:
            spread("top, pin to slice pins", list(pins.values()))
            spread("top, own sinks", own)
            inside = [pin + late for pin in pins.values() for late in internal]
            spread("unit, slice sinks", inside)
            insertion, skew = spread("unit, all sinks", own + inside)
            if insertion > INSERTION_LIMIT_PS:
                misses.append(f"insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:.0f} ps")
            if skew > SKEW_LIMIT_PS:
                misses.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")

    # Clock-path slew, at every corner and mode, where the constraints limit it
    limit = clock_path_limit(args.constraints)
    if limit is None:
        print(f"no set_max_transition -clock_path in {args.constraints}: clock-path slew has no limit to check")
    else:
        levels = ["slice"] + (["top"] if top_run else [])
        cases = [(level, corner, mode) for level in levels for corner in CORNERS for mode in ("func", "shift")]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = list(pool.map(lambda case: measure(args, *case, True), cases))
        for (level, corner, mode), (run, error) in zip(cases, outcomes):
            if error:
                misses.append(error)
                continue
            worst = max(run["slews"].items(), key=lambda item: item[1], default=("none", 0.0))
            over = [pin for pin, value in run["slews"].items() if value > limit]
            print(f"slew {level:<5} {corner:<7} {mode:<5} worst {worst[1]:6.1f} ps at {worst[0]}, "
                  f"{len(over)} of {len(run['slews'])} pins over {limit:g} ps")
            if over:
                misses.append(f"{len(over)} clock pins of the {level} over {limit:g} ps ({corner}, {mode})")

    for item in unmeasured:
        print(f"FAIL clock_tree: not measured: {item}")
    for miss in misses:
        print(f"FAIL clock_tree: {miss}")
    if misses or unmeasured:
        sys.exit(1)
    print(f"PASS clock_tree: insertion at most {INSERTION_LIMIT_PS:.0f} ps and skew at most {SKEW_LIMIT_PS:.0f} ps")


main()
