"""SRAM enables against accesses over testbench runs, with the checker bound into every slice."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^SRAM enables in (\S+): (\d+) writes, (\d+) reads taken \((\d+) of them of words that read as zero\), "
                     r"(\d+) without access, (\d+) while the bank clock was stopped, (\d+) reads cut by a reset", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line of the checker bench")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one testbench run")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    misses = []
    totals = [0] * 6
    for plusargs in args.run:
        name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip()).replace("=", "-")
        log = Path(args.work) / f"{name}.log"
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.simulate) + shlex.split(plusargs), stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        found = SUMMARY.findall(text)
        counts = [sum(int(entry[index]) for entry in found) for index in range(1, 7)]
        totals = [total + count for total, count in zip(totals, counts)]
        passed = re.search(r"^BENCH PASS$", text, re.M) is not None
        print(f"{plusargs:<22} {counts[0]:>7} writes {counts[1]:>7} reads ({counts[2]} zeroed) "
              f"{counts[3]:>4} without access, {counts[5]} cut by a reset, {len(found)} slices, "
              f"bench {'passed' if passed else 'FAILED'}")
        if len(found) != args.slices:
            misses.append(f"{plusargs}: {len(found)} of {args.slices} slices reported ({log})")
        if counts[3]:
            misses.append(f"{plusargs}: {counts[3]} SRAM enables without access ({log})")
        if counts[2]:
            misses.append(f"{plusargs}: {counts[2]} SRAM reads of words that read as zero ({log})")
        if status != 0 or not passed:
            misses.append(f"{plusargs}: the run failed ({log})")
    print(f"{'all runs':<22} {totals[0]:>7} writes {totals[1]:>7} reads ({totals[2]} zeroed) "
          f"{totals[3]:>4} without access, {totals[5]} cut by a reset, {totals[4]} enables while the bank clock "
          f"was stopped")

    for miss in misses:
        print(f"FAIL sram_enable: {miss}")
    if misses:
        sys.exit(1)
    print("PASS sram_enable: every SRAM enable is a write or a read whose word the read path uses")


main()
