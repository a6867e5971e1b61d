#!/usr/bin/env python3
# ============================================================================
# shell_prior.py
# Placement that the shell cells of a revised shell already had
# ============================================================================

"""Carries the locations of an earlier shell placement over to a revised shell.

Yosys names a LUT or flip-flop after a net it drives or reads, so a small
change in one block renames cells in blocks that did not change. A cell of
the revised netlist is matched to a cell of the earlier one first by its
canonical name and type, and then, round by round, by its connections: a
cell whose neighbours over every net of at most FANOUT pins, matched or not,
equal those of exactly one unmatched earlier cell of the same type is
matched to it. The output has the lock's format and gives each matched
shell cell the BEL that its match had. The floorplan binds those cells
before placement (SHELL_PRIOR), so the placer places only the cells that
have no match.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# Nets with more pins than this (clocks, resets, enables, wide selects) give
# a cell no identity of its own
FANOUT = 24

# A LUT's inputs are interchangeable, so they count as one class
LUT_INPUTS = {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "A", "B", "C", "D"}


def port_class(kind, port):
    if kind == "TRELLIS_COMB" and port in LUT_INPUTS:
        return "in"
    return port


class Netlist:
    """Packed netlist with canonical names, pins by net and BELs."""

    def __init__(self, path):
        placed = floorplan.PlacedNetlist(path)
        self.placed = placed
        self.kind, self.digest, self.bel = {}, {}, {}
        pins = collections.defaultdict(list)
        for canonical, name in placed.by_canonical.items():
            cell = placed.cells[name]
            kind = cell["type"]
            self.kind[canonical] = kind
            self.digest[canonical] = floorplan.parameter_digest(cell.get("parameters", {}))
            self.bel[canonical] = cell.get("attributes", {}).get("NEXTPNR_BEL")
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, int):
                        pins[bit].append((canonical, port_class(kind, port)))
        self.links = collections.defaultdict(list)
        for bit, members in pins.items():
            if len(members) > FANOUT:
                continue
            for index, (cell, port) in enumerate(members):
                for other, other_port in members[:index] + members[index + 1:]:
                    self.links[cell].append((port, other, other_port))


def signature(netlist, cell, ids, strict=True):
    """The cell's type and its neighbours, each by its match or, if strict, by its type alone."""
    found = []
    for port, other, other_port in netlist.links.get(cell, []):
        if other in ids:
            found.append((port, ids[other], other_port))
        elif strict:
            found.append((port, "?" + netlist.kind[other], other_port))
    return (netlist.kind[cell], tuple(sorted(found)))


def agreement(old, new, name, source, matched):
    """Neighbours that the two cells share under the match, and the larger neighbour count."""
    ids = {other: matched[other] for _, other, _ in new.links.get(name, []) if other in matched}
    mine = collections.Counter((port, ids[other], other_port) for port, other, other_port
                               in new.links.get(name, []) if other in ids)
    theirs = collections.Counter(entry for entry in old.links.get(source, []))
    return sum((mine & theirs).values()), max(len(new.links.get(name, [])), len(old.links.get(source, [])))


def shell_count(names):
    return sum(1 for name in names if floorplan.is_shell(name))


def match(old, new):
    """New canonical name to old canonical name, and the cells matched in each step."""
    matched = {}
    for name in new.kind:
        if name in old.kind and old.kind[name] == new.kind[name]:
            matched[name] = name
    # A name that now belongs to another net's cell shares few neighbours
    # with its namesake, and its match is dropped
    dropped = []
    for name, source in list(matched.items()):
        shared, total = agreement(old, new, name, source, matched)
        if total >= 2 and 2 * shared < total:
            dropped.append(name)
    steps = [("shell cells by name", shell_count(matched)), ("dropped", shell_count(dropped))]
    for name in dropped:
        del matched[name]
    for strict in (True, False, True, False):
        count = 0
        while True:
            old_ids = {name: name for name in matched.values()}
            taken = set(matched.values())
            old_sigs = collections.defaultdict(list)
            for name in old.kind:
                if name not in taken:
                    old_sigs[signature(old, name, old_ids, strict)].append(name)
            new_sigs = collections.defaultdict(list)
            for name in new.kind:
                if name not in matched:
                    new_sigs[signature(new, name, matched, strict)].append(name)
            added = 0
            for sig, names in new_sigs.items():
                if len(names) != 1 or len(old_sigs.get(sig, [])) != 1:
                    continue
                known = [entry for entry in sig[1] if not entry[1].startswith("?")]
                if len(known) < (1 if strict else 2):
                    continue
                matched[names[0]] = old_sigs[sig][0]
                added += 1
                count += floorplan.is_shell(names[0])
            if not added:
                break
        steps.append(("by connections" if strict else "by matched connections", count))
    return matched, steps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="packed netlist of the earlier shell with its BELs")
    parser.add_argument("--new", required=True, help="packed netlist of the revised shell")
    parser.add_argument("--source", required=True, help="earlier placement, written into the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        old, new = Netlist(args.old), Netlist(args.new)
    except (OSError, ValueError, KeyError) as error:
        print(f"shell_prior: error: {error}", file=sys.stderr)
        return 1
    old_shell = [name for name in old.kind if floorplan.is_shell(name)]
    placed = [name for name in old_shell if old.bel[name]]
    if len(placed) != len(old_shell):
        print(f"shell_prior: error: {len(old_shell) - len(placed)} shell cells of {args.old} have no BEL",
              file=sys.stderr)
        return 1
    matched, steps = match(old, new)
    new_shell = sorted(name for name in new.kind if floorplan.is_shell(name))
    rows, by_name, by_links = [], 0, 0
    for name in new_shell:
        source = matched.get(name)
        if source is None or not floorplan.is_shell(source):
            continue
        rows.append(f"{name}\t{new.kind[name]}\t{old.bel[source]}\t{new.digest[name]}")
        if source == name:
            by_name += 1
        else:
            by_links += 1
    header = [
        "# " + "=" * 76,
        f"# {os.path.basename(args.out)}",
        "# Earlier shell placement carried over, generated by flow/shell_prior.py (make shell-prior)",
        "# " + "=" * 76,
        f"# source  {args.source}",
        f"# cells   {len(rows)} of {len(new_shell)} shell cells: {by_name} by name, {by_links} by their "
        f"connections",
        "# Each line: canonical cell name, type, BEL of its match, digest of the cell's parameters.",
    ]
    with open(args.out + ".partial", "w") as handle:
        handle.write("\n".join(header + rows) + "\n")
    os.replace(args.out + ".partial", args.out)
    print(f"shell_prior: {len(rows)} of {len(new_shell)} shell cells matched ({by_name} by name, {by_links} by "
          f"connections; {', '.join(f'{label} {count}' for label, count in steps)}), {len(new_shell) - len(rows)} left to the placer")
    return 0 if rows else 1


if __name__ == "__main__":
    sys.exit(main())
