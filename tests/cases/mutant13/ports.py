#!/usr/bin/env python3
"""Writes the producer port stage twice for the mutant proof: as in the RTL, and with mutant 13."""

import argparse
import re
import sys
from pathlib import Path

GATE_TERM = "{2{in_valid | clear}}"


def stage(text, name, mutant):
    """The stage with its entry gates as enables at the rising edge and without its assertions."""
    text, count = re.subn(r"^module rgu_producer_port\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise ValueError("module header not found")
    text, count = re.subn(r"^\s*assert property .*\n", "", text, flags=re.M)
    if count != 3:
        raise ValueError(f"{count} assertions found, 3 expected")
    gates = re.findall(r"\n  rgu_clock_gate u_gate_\d \([^;]*\);\n", text)
    if len(gates) != 2:
        raise ValueError(f"{len(gates)} entry gates found, 2 expected")
    for gate in gates:
        text = text.replace(gate, "\n")
    for entry in (0, 1):
        old = f"always_ff @(posedge entry_clock[{entry}]) begin\n    entry_beat_{entry} <= in_beat;"
        new = f"always_ff @(posedge clk) begin\n    if (gate_open[{entry}] | scan_en) entry_beat_{entry} <= in_beat;"
        if old not in text:
            raise ValueError(f"entry {entry}'s register not found")
        text = text.replace(old, new)
    if GATE_TERM not in text:
        raise ValueError("the gate's valid term not found")
    if mutant:
        text = text.replace(GATE_TERM, "{2{in_valid | 1'b1}}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.rtl).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        (out / "port_rtl.sv").write_text(stage(text, "port_rtl", False))
        (out / "port_mutant.sv").write_text(stage(text, "port_mutant", True))
    except ValueError as error:
        print(f"FAIL mutant13: {args.rtl}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
