#!/usr/bin/env python3
"""Summaries of the files that scripts/clock_arrivals.tcl writes.

An analysis script, not a check and not part of make.

  clock_arrivals.py summary FILE       spread of the arrivals, and the
                                       registers below mixed tree nets
  clock_arrivals.py compare FILE FILE  the second set of arrivals against
                                       the first, register by register

A mixed net is a tree net that drives registers and tree cells both. A
line that does not parse stops the script.
"""

import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not register, arrival and path")
            name, value, path_text = fields
            try:
                arrival = float(value)
            except ValueError:
                sys.exit(f"{path}:{number}: arrival {value!r} is no number")
            cells = []
            for entry in path_text.split(" ") if path_text else []:
                parts = entry.rsplit(":", 2)
                if len(parts) != 3:
                    sys.exit(f"{path}:{number}: path entry {entry!r} is not name:cell:arrival")
                cells.append((parts[0], parts[1], float(parts[2])))
            rows[name] = (arrival, cells)
    if not rows:
        sys.exit(f"{path}: no register")
    return rows


def spread(values):
    values = sorted(values)
    n = len(values)
    pick = lambda share: values[min(n - 1, int(share * n))]
    return (f"{n} registers, min {values[0]:.3f}, p1 {pick(0.01):.3f}, "
            f"p50 {pick(0.5):.3f}, p90 {pick(0.9):.3f}, p99 {pick(0.99):.3f}, "
            f"max {values[-1]:.3f} ns, range {values[-1] - values[0]:.3f} ns")


def mixed_drivers(rows):
    direct = {}
    children = {}
    for name, (_, cells) in rows.items():
        if not cells:
            continue
        direct.setdefault(cells[0][0], []).append(name)
        for lower, upper in zip(cells, cells[1:]):
            children.setdefault(upper[0], set()).add(lower[0])
    return {cell: direct[cell] for cell in direct if children.get(cell)}


def summary(path):
    rows = load(path)
    print(f"{path}: {spread(v for v, _ in rows.values())}")
    mixed = mixed_drivers(rows)
    below = [v for v, cells in rows.values()
             if any(cell[0] in mixed for cell in cells[1:])]
    rest = [v for v, cells in rows.values()
            if not any(cell[0] in mixed for cell in cells[1:])]
    print(f"mixed nets: {len(mixed)}, driving {sum(len(r) for r in mixed.values())} registers directly")
    if below:
        print(f"registers below a mixed net: {spread(below)}")
    print(f"other registers: {spread(rest)}")


def compare(first_path, second_path):
    first = load(first_path)
    second = load(second_path)
    names = sorted(set(first) & set(second))
    if not names:
        sys.exit("no register in both files")
    a = [first[n][0] for n in names]
    b = [second[n][0] for n in names]
    diff = [y - x for x, y in zip(a, b)]
    corr = statistics.correlation(a, b)
    print(f"{first_path}: {spread(a)}")
    print(f"{second_path}: {spread(b)}")
    print(f"{len(names)} registers in both; second less first: mean {statistics.mean(diff):+.3f}, "
          f"sd {statistics.pstdev(diff):.3f}, min {min(diff):+.3f}, max {max(diff):+.3f} ns; "
          f"correlation {corr:.3f}")


def main(argv):
    if len(argv) == 3 and argv[1] == "summary":
        summary(argv[2])
    elif len(argv) == 4 and argv[1] == "compare":
        compare(argv[2], argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
