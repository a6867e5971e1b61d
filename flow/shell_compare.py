#!/usr/bin/env python3
# ============================================================================
# shell_compare.py
# Shell cell comparison of runs, packed netlists and the lock
# ============================================================================

"""Compares name, type, parameters and BEL of every shell cell of two or more runs, or of a run and the lock."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402


def shell_cells(path):
    """Canonical name to (type, parameters, BEL) for the shell cells of one run."""
    placed = floorplan.PlacedNetlist(path)
    return {name: placed.shell_cell(name) for name in placed.shell()}


def digested(cells):
    """The same with the parameters replaced by their digest, as the lock holds them."""
    return {name: (kind, {"digest": floorplan.parameter_digest(parameters)}, bel)
            for name, (kind, parameters, bel) in cells.items()}


def lock_cells(path):
    return {name: (kind, {"digest": digest}, bel) for name, (kind, bel, digest) in floorplan.read_lock(path).items()}


def compare(first, second, first_label, second_label):
    faults = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            faults.append(f"{name}: missing from {second_label}")
            continue
        if name not in first:
            faults.append(f"{name}: missing from {first_label}")
            continue
        (type_a, params_a, bel_a), (type_b, params_b, bel_b) = first[name], second[name]
        if type_a != type_b:
            faults.append(f"{name}: type {type_a} against {type_b}")
        for key in sorted(set(params_a) | set(params_b)):
            if params_a.get(key) != params_b.get(key):
                faults.append(f"{name}: parameter {key} {params_a.get(key)} against {params_b.get(key)}")
        if bel_a is None or bel_b is None:
            faults.append(f"{name}: not placed in {first_label if bel_a is None else second_label}")
        elif bel_a != bel_b:
            faults.append(f"{name}: location {bel_a} against {bel_b}")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="nextpnr --write JSON of the first run, or the lock file with --lock")
    parser.add_argument("others", nargs="+", help="nextpnr --write JSON of each run compared with the first")
    parser.add_argument("--lock", action="store_true", help="the first file is a shell lock")
    parser.add_argument("--labels", nargs="+", help="one label for each file")
    parser.add_argument("--out", help="report file, written only when the comparison passes")
    args = parser.parse_args(argv)

    labels = args.labels or ["first", "second"] + [f"run {index}" for index in range(3, len(args.others) + 2)]
    if len(labels) != len(args.others) + 1:
        parser.error(f"{len(labels)} labels for {len(args.others) + 1} files")
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        if args.lock:
            first = lock_cells(args.first)
            others = [digested(shell_cells(path)) for path in args.others]
        else:
            first = shell_cells(args.first)
            others = [shell_cells(path) for path in args.others]
    except (OSError, ValueError, KeyError) as error:
        print(f"shell_compare: error: {error}", file=sys.stderr)
        return 1

    # With more than two files each fault names the run it was found in
    faults, names = [], set(first)
    for label, other in zip(labels[1:], others):
        found = compare(first, other, labels[0], label)
        if not first or not other:
            found.append("no shell cell on one side")
        faults += found if len(others) == 1 else [f"{label}: {fault}" for fault in found]
        names |= set(other)
    lines = [f"FAIL  {fault}" for fault in faults]
    runs = f"{labels[0]} against {', '.join(labels[1:])}"
    if faults:
        lines.append(f"FAIL: {len(faults)} differences over {len(names)} shell cells ({runs})")
    else:
        lines.append(f"PASS: {len(names)} shell cells equal in name, type, parameters and location ({runs})")
    text = "\n".join(lines) + "\n"
    # A failed comparison must not leave a file that make would take as done
    if args.out and not faults:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text if len(lines) <= 40 else "\n".join(lines[:30] + ["..."] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
