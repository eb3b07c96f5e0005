"""Sustained slice rates for each deferral queue depth, as reStructuredText."""

import argparse

from scheduler import ORDERS, launch_latency, sustained_rate

DEPTHS = range(2, 9)
TARGET = 0.9
SETS = [(1, 16, "One producer, 32 x 16"), (1, 8, "One producer, 32 x 8"),
        (2, 16, "Two producers, 32 x 16"), (2, 8, "Two producers, 32 x 8")]
CASES = [(producers, dwords, order) for producers, dwords, _ in SETS for order in ORDERS]


def sweep(reuse_drained_entry=False):
    return {(depth,) + case: sustained_rate(depth, case[0], case[2], 32, case[1],
                                            reuse_drained_entry=reuse_drained_entry)
            for depth in DEPTHS for case in CASES}


def table(title, rates, way):
    width = max(len(order) for order in ORDERS)
    span = 3 * width + 4
    first = ["Queue".ljust(7)] + [name.ljust(span) for _, _, name in SETS] + ["Minimum"]
    second = ["entries"] + [order.ljust(width) for _ in SETS for order in ORDERS] + [""]
    columns = [7] + [width] * len(CASES) + [7]
    border = "  ".join("=" * size for size in columns)
    under = "  ".join(["-" * 7] + ["-" * span] * len(SETS) + ["-" * 7])

    lines = [f".. table:: {title}", ""]
    rows = [border, "  ".join(first), under,
            "  ".join(text.ljust(size) for text, size in zip(second, columns)), border]
    for depth in DEPTHS:
        values = [rates[(depth,) + case][way] for case in CASES]
        cells = [str(depth)] + [f"{value:.3f}" for value in values] + [f"{min(values):.3f}"]
        rows.append("  ".join(text.ljust(size) for text, size in zip(cells, columns)))
    rows.append(border)
    lines += ["   " + row.rstrip() for row in rows]
    return "\n".join(lines)


def cycles(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


def smallest_depth(rates):
    for depth in DEPTHS:
        if all(min(rates[(depth,) + case]) >= TARGET for case in CASES):
            return depth
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reuse-drained-entry", action="store_true",
                        help="let a beat take an entry that drains in the same cycle")
    arguments = parser.parse_args()

    rates = sweep(arguments.reuse_drained_entry)
    print(table("Sustained write beats per cycle", rates, 0))
    print()
    print(table("Sustained read beats per cycle", rates, 1))
    print()

    depth = smallest_depth(rates)
    shown = depth or max(DEPTHS)
    lowest, (producers, dwords, order) = min((min(rates[(shown,) + case]), case) for case in CASES)
    worst = (f"{'one producer' if producers == 1 else 'two producers'}, 32 x {dwords}, {order}, "
             f"at {lowest:.3f}")
    if depth is not None:
        print(f"The smallest depth that sustains {TARGET} write and read beats per cycle in every "
              f"case is {depth}. Its worst case is {worst}.")
    else:
        print(f"No depth from {min(DEPTHS)} to {max(DEPTHS)} sustains {TARGET} beats per cycle "
              f"in every case. At depth {shown} the worst case is {worst}.")
        if not arguments.reuse_drained_entry:
            variant = smallest_depth(sweep(reuse_drained_entry=True))
            if variant is not None:
                print(f"Letting a beat take an entry that drains in the same cycle reaches it "
                      f"at depth {variant}.")
    print()

    scheduled, entered = launch_latency()
    print(f"Without contention a 32 x 16 group issues its first read {cycles(scheduled)} after its "
          f"completing beat enters the scheduler stage, and {cycles(entered)} after the beat enters "
          f"the slice input register. With the port and router registers ahead of the slice, and "
          f"the SRAM read, the slice output register and the launch port register behind the "
          f"read, the unit latency is {cycles(entered + 5)}.")


if __name__ == "__main__":
    main()
