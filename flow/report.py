#!/usr/bin/env python3
# ============================================================================
# report.py
# Place and route summary for run records
# ============================================================================

"""Writes a short excerpt of a nextpnr run or judges a set of release runs."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold import CLOCK_SKEW_NS, CLOCK_SKEW_SOURCE  # noqa: E402


class ReportError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {what} {path}: {error}")


def read_text(path, what):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {what} {path}: {error}")


def clock_name(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


def utilization(report, log, netlist):
    used = report.get("utilization")
    if not used:
        raise ReportError("report has no utilization section")
    lut = re.search(r"Total LUT4s:\s+(\d+)/\s*(\d+)", log)
    logic = re.search(r"logic LUTs:\s+(\d+)/", log)
    carry = re.search(r"carry LUTs:\s+(\d+)/", log)
    ram = re.search(r"RAM LUTs:\s+(\d+)/", log)
    if not (lut and logic and carry and ram):
        raise ReportError("log has no pre-packing LUT4 count")
    lines = ["Utilization", ""]
    rows = [("LUT4", int(lut.group(1)), int(lut.group(2)),
             f"logic {logic.group(1)}, carry {carry.group(1)}, RAM {ram.group(1)}")]
    for cell in ("TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_COMB"):
        if cell not in used:
            raise ReportError(f"report utilization has no {cell}")
        rows.append((cell, used[cell]["used"], used[cell]["available"], ""))
    if netlist is not None:
        counts = collections.Counter(cell["type"] for cell in netlist.values())
        rows[2] = rows[2][:3] + (f"netlist: DP16KD {counts['DP16KD']}, PDPW16KD {counts['PDPW16KD']}",)
    for name, count, available, note in rows:
        lines.append(f"  {name:<14} {count:>7,} / {available:>7,}  {100.0 * count / available:5.1f} %  {note}".rstrip())
    return lines


def clocks(report):
    fmax = report.get("fmax")
    if not fmax:
        raise ReportError("report has no fmax section")
    lines = ["", "Clocks", "", f"  {'clock':<32} {'target MHz':>10} {'achieved MHz':>13}  result"]
    for name, entry in sorted(fmax.items(), key=lambda item: clock_name(item[0])):
        verdict = "met" if entry["achieved"] >= entry["constraint"] else "FAILED"
        lines.append(f"  {clock_name(name):<32} {entry['constraint']:>10.2f} {entry['achieved']:>13.2f}  {verdict}")
    return lines


def domain_paths(report):
    """(slack, clock, delay, start, end) of each critical path that starts and ends in one clock."""
    fmax = report.get("fmax", {})
    paths = []
    for path in report.get("critical_paths", []):
        source, sink = path.get("from", ""), path.get("to", "")
        clock = source.split(" ", 1)[-1]
        if source != sink or clock not in fmax or not path.get("path"):
            continue
        delay = sum(step["delay"] for step in path["path"])
        slack = 1000.0 / fmax[clock]["constraint"] - delay
        start, end = path["path"][0]["from"], path["path"][-1]["to"]
        paths.append((slack, clock_name(clock), delay, f"{start['cell']}.{start['port']}",
                      f"{end['cell']}.{end['port']}"))
    return paths


def worst_paths(report, count=3):
    paths = domain_paths(report)
    if not paths:
        raise ReportError("report has no critical path within a clock domain")
    lines = ["", f"Worst paths (nextpnr reports one per clock)", ""]
    for index, (slack, clock, delay, start, end) in enumerate(sorted(paths)[:count], 1):
        lines.append(f"  {index}. {clock}: slack {slack:.3f} ns, delay {delay:.3f} ns")
        lines.append(f"     from {start}")
        lines.append(f"     to   {end}")
    return lines


def summary(args):
    report = load_json(args.report, "nextpnr report")
    log = read_text(args.log, "nextpnr log")
    netlist = None
    if args.netlist:
        modules = load_json(args.netlist, "netlist").get("modules", {})
        if "rdp_top" not in modules:
            raise ReportError(f"netlist {args.netlist} has no module rdp_top")
        netlist = modules["rdp_top"]["cells"]
    lines = [f"nextpnr run {os.path.basename(os.path.dirname(os.path.abspath(args.report)))}"]
    if args.command:
        command = read_text(args.command, "command record").strip()
        lines.append(f"Command: {command}")
        if "--timing-allow-fail" in command:
            lines.append("Note: run with --timing-allow-fail (CI only), a failed clock does not stop it.")
    if args.seconds:
        text = read_text(args.seconds, "run time record").strip()
        if not text.isdigit():
            raise ReportError(f"run time record {args.seconds} holds {text!r}, not a number of seconds")
        lines.append(f"Run time: {int(text) / 60:.1f} min, placement and routing")
    lines.append("")
    lines += utilization(report, log, netlist)
    lines += clocks(report)
    lines += worst_paths(report)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Release verdict
# ---------------------------------------------------------------------------

HOLD_UNCERTAINTY = re.compile(r"^  Hold uncertainty\s+(\d+\.\d+) ns", re.M)
HOLD_SOURCE = re.compile(r"^  Source\s+(.+)$", re.M)


def hold_rows(text):
    """(clock, slack, violations) of every row of a hold report's clock table, and the nextpnr clocks it covers."""
    rows, covered, members, in_table = [], set(), None, False
    for line in text.splitlines():
        fields = line.split()
        if fields[:4] == ["clock", "worst", "hold", "slack"]:
            in_table = True
        elif in_table and not fields:
            break
        elif in_table and fields[:2] == ["nextpnr", "clocks:"]:
            members = line.split(":", 1)[1].split(",")
            covered.update(member.strip() for member in members)
        elif in_table:
            try:
                rows.append((fields[0], float(fields[1]), int(fields[2])))
            except (IndexError, ValueError):
                raise ReportError(f"hold report row without a slack and a violation count: {line.strip()}")
            covered.add(fields[0])
    return rows, covered


def hold_result(directory):
    """Worst hold slack, its clock, the clock skew applied and the verdict of a run's hold report.

    A report passes only if it applies the data sheet's clock skew, every
    clock row meets hold without a violating endpoint and its last line is a
    PASS line.
    """
    result = {"passed": False, "worst": None, "skew": None, "assumed": False, "cause": None}
    path = os.path.join(directory, "hold.txt")
    if not os.path.exists(path):
        result["cause"] = "no hold result"
        return result
    text = read_text(path, "hold report")
    lines = [line for line in text.splitlines() if line.strip()]
    skews, sources = HOLD_UNCERTAINTY.findall(text), HOLD_SOURCE.findall(text)
    if not skews or not sources:
        result["cause"] = "hold report names no clock skew"
        return result
    if len(skews) > 1 or len(sources) > 1:
        result["cause"] = "hold report names more than one clock skew"
        return result
    result["skew"] = float(skews[0])
    result["assumed"] = sources[0].strip().endswith("assumed")
    if abs(result["skew"] - CLOCK_SKEW_NS) > 0.0005:
        result["cause"] = f"hold report applies {result['skew']:.3f} ns clock skew, not {CLOCK_SKEW_NS:.3f} ns"
        return result
    if sources[0].strip() != CLOCK_SKEW_SOURCE:
        result["cause"] = "hold report names another skew source"
        return result

    try:
        rows, covered = hold_rows(text)
        clocks = {clock_name(name) for name in load_json(os.path.join(directory, "report.json"),
                                                         "nextpnr report").get("fmax", {})}
    except ReportError as error:
        result["cause"] = str(error)
        return result
    if not rows:
        result["cause"] = "hold report has no clock row"
        return result
    # Least slack first, then most violating endpoints
    ranked = sorted(rows, key=lambda row: (row[1], -row[2], row[0]))
    result["worst"] = (ranked[0][1], ranked[0][0])
    missed = [row for row in ranked if row[1] < 0 or row[2] > 0]
    if missed:
        clock, slack, count = missed[0]
        result["cause"] = f"{clock} misses hold with slack {slack:.3f} ns and {count} violating endpoints"
    elif clocks - covered:
        result["cause"] = f"hold report has no row for clock {sorted(clocks - covered)[0]}"
    elif not lines[-1].startswith("PASS:"):
        result["cause"] = "hold report does not end in a PASS line"
    result["passed"] = result["cause"] is None
    return result


def hold_text(hold, skew=True):
    if hold["worst"] is None:
        return hold["cause"]
    text = f"hold {hold['worst'][0]:.3f} ns ({hold['worst'][1]})" + (skew_text([hold]) if skew else "")
    return text if hold["passed"] else f"{text}, {hold['cause']}"


def skew_text(holds):
    """Clock skew of a set of hold results, as the words that follow a hold figure."""
    skews = sorted({hold["skew"] for hold in holds if hold["skew"] is not None})
    if not skews:
        return ""
    span = f"{skews[0]:.3f} ns" if len(skews) == 1 else f"{skews[0]:.3f} to {skews[-1]:.3f} ns"
    return f" with {span} clock skew" + (", assumed" if any(hold["assumed"] for hold in holds) else "")


def setup_margin(report):
    """Clock with the least frequency margin, its margin in percent, MHz figures and setup slack."""
    fmax = report.get("fmax")
    if not fmax:
        raise ReportError("report has no fmax section")
    slacks = {clock: slack for slack, clock, *_ in domain_paths(report)}
    name, entry = min(fmax.items(), key=lambda item: item[1]["achieved"] / item[1]["constraint"])
    margin = 100.0 * (entry["achieved"] / entry["constraint"] - 1.0)
    return clock_name(name), margin, entry["achieved"], entry["constraint"], slacks.get(clock_name(name))


def run_passes(directory):
    """(passed, detail, figure, hold) of a run that must route, pack and meet every clock, setup and hold."""
    if not os.path.exists(os.path.join(directory, "done")):
        return False, "run did not complete", "did not complete", None
    report = load_json(os.path.join(directory, "report.json"), "nextpnr report")
    if not report.get("fmax"):
        return False, "no clocks in report", "no clocks in report", None
    failed = [clock_name(name) for name, entry in report["fmax"].items()
              if entry["achieved"] < entry["constraint"]]
    clock, margin, achieved, target, slack = setup_margin(report)
    slack_text = f"slack {slack:.3f} ns" if slack is not None else "no path in the report"
    hold = hold_result(directory)
    setup_text = "every clock met" if not failed else "failed " + ", ".join(failed)
    detail = (f"setup: {setup_text}, least margin {clock} {margin:+.1f} % ({achieved:.2f} against {target:.2f} MHz, "
              f"{slack_text}); {hold_text(hold)}")
    figure = f"{clock} {margin:+.1f} % ({slack_text}), {hold_text(hold, skew=False)}"
    return (not failed and hold["passed"]), detail, figure, hold


def run_names(directories):
    runs = collections.defaultdict(dict)
    for directory in directories:
        match = re.fullmatch(r"(.+)-s(\d+)", os.path.basename(directory.rstrip("/")))
        if not match:
            raise ReportError(f"run directory {directory} is not named <variant>-s<seed>")
        runs[match.group(1)][int(match.group(2))] = directory
    return runs


def release(args):
    lines, passed, figures, holds = ["Release place and route", ""], True, [], []
    for variant, seeds in sorted(run_names(args.run).items()):
        if args.committed_seed not in seeds:
            raise ReportError(f"{variant}: committed seed {args.committed_seed} was not run")
        results = {seed: run_passes(directory) for seed, directory in sorted(seeds.items())}
        for seed, (ok, detail, figure, hold) in results.items():
            marker = " (committed)" if seed == args.committed_seed else ""
            lines.append(f"  {variant:<10} seed {seed:<3} {'PASS' if ok else 'FAIL'}  {detail}{marker}")
            figures.append(f"{variant}-s{seed} {figure}")
            holds += [hold] if hold else []
        others = [ok for seed, (ok, *_) in results.items() if seed != args.committed_seed]
        variant_ok = results[args.committed_seed][0] and any(others)
        passed &= variant_ok
        lines.append(f"  {variant:<10} {'meets' if variant_ok else 'misses'} the rule: committed seed and "
                     f"one other seed pass")
    skew = skew_text(holds)
    lines.append("")
    lines.append(f"{'PASS' if passed else 'FAIL'}: {'; '.join(figures)}" + (f"; hold{skew}" if skew else ""))
    return "\n".join(lines) + "\n", passed


def hold_summary(args):
    """Every run's hold report, which must pass, and the worst slack over all of them."""
    lines, failed, worst, holds = ["Hold, every run", ""], [], None, []
    runs = 0
    for variant, seeds in sorted(run_names(args.run).items()):
        for seed, directory in sorted(seeds.items()):
            run = f"{variant}-s{seed}"
            runs += 1
            hold = hold_result(directory)
            lines.append(f"  {run:<14} {'PASS' if hold['passed'] else 'FAIL'}  {hold_text(hold)}")
            if not hold["passed"]:
                failed.append(f"{run}: {hold['cause']}")
            if hold["worst"] is None:
                continue
            holds.append(hold)
            if worst is None or hold["worst"][0] < worst[0]:
                worst = (hold["worst"][0], f"{run} {hold['worst'][1]}")
    causes = f" ({'; '.join(failed)})"
    if worst is None:
        return "\n".join(lines + ["", f"FAIL: none of {runs} runs gave a hold figure{causes}"]) + "\n", False
    figure = f"worst hold slack {worst[0]:.3f} ns ({worst[1]}) over {len(holds)} runs,{skew_text(holds)}"
    if failed:
        lines += ["", f"FAIL: {len(failed)} of {runs} runs miss hold{causes}; {figure}"]
    else:
        lines += ["", f"PASS: {figure}"]
    return "\n".join(lines) + "\n", not failed


TILE_VERDICT = re.compile(r"^(PASS|FAIL): (hold|setup) with the tile model, (?:worst (-?\d+\.\d+) ns \(([^)]+)\)|"
                          r"no path below (\d+\.\d+) ns without skew), (\d+) violating endpoints$")


def tile_result(directory):
    """{'hold'|'setup': (passed, worst or None, clock, violations)} of a run's tile-model report."""
    path = os.path.join(directory, "tiles.txt")
    if not os.path.exists(path):
        raise ReportError(f"{directory} has no tile-model report")
    lines = read_text(path, "tile-model report").strip().splitlines()
    skews = [line for line in lines if line.startswith("  Clock skew ")]
    expected = f"  Clock skew         {CLOCK_SKEW_NS:.3f} ns between tiles"
    if len(skews) != 1 or not skews[0].startswith(expected):
        raise ReportError(f"{path} was not made with the assumed {CLOCK_SKEW_NS:.3f} ns of clock skew")
    found = {}
    for line in lines[-2:]:
        match = TILE_VERDICT.match(line)
        if not match:
            raise ReportError(f"{path}: verdict line not understood: {line[:100]}")
        worst = float(match.group(3)) if match.group(3) is not None else None
        found[match.group(2)] = (match.group(1) == "PASS", worst, match.group(4), int(match.group(6)))
    if sorted(found) != ["hold", "setup"]:
        raise ReportError(f"{path} does not end in a hold and a setup verdict")
    return found


def tile_text(result):
    passed, worst, clock, count = result
    figure = f"{worst:.3f} ns ({clock})" if worst is not None else f"above {CLOCK_SKEW_NS:.3f} ns without skew"
    return f"{figure}, {count} violating endpoints"


def tile_summary(args):
    """Hold or setup with the tile model on every run, or the seed rule with it."""
    check = args.tile_summary
    runs = run_names(args.run)
    title = {"hold": "Hold with the tile model, every run", "setup": "Setup with the tile model, every run",
             "seeds": "Committed seed and one other with the tile model"}[check]
    lines, passed, worst = [title, ""], True, None
    for variant, seeds in sorted(runs.items()):
        verdicts = {}
        for seed, directory in sorted(seeds.items()):
            try:
                result = tile_result(directory)
            except ReportError as error:
                lines.append(f"  {variant:<10} seed {seed:<3} FAIL  {error}")
                verdicts[seed] = False
                continue
            if check == "seeds":
                ok, detail, _, _ = run_passes(directory)
                clocks_met = detail.startswith("setup: every clock met")
                ok = clocks_met and result["hold"][0] and result["setup"][0]
                text = (f"nextpnr {'meets' if clocks_met else 'misses'} every clock; hold "
                        f"{tile_text(result['hold'])}; setup {tile_text(result['setup'])}")
            else:
                ok = result[check][0]
                text = tile_text(result[check])
                if result[check][1] is not None and (worst is None or result[check][1] < worst[0]):
                    worst = (result[check][1], f"{variant}-s{seed}")
            verdicts[seed] = ok
            lines.append(f"  {variant:<10} seed {seed:<3} {'PASS' if ok else 'FAIL'}  {text}")
        if check == "seeds":
            if args.committed_seed not in seeds:
                raise ReportError(f"{variant}: committed seed {args.committed_seed} was not run")
            variant_ok = verdicts[args.committed_seed] and any(
                ok for seed, ok in verdicts.items() if seed != args.committed_seed)
            lines.append(f"  {variant:<10} {'meets' if variant_ok else 'misses'} the rule: committed seed and "
                         f"one other seed pass")
            passed &= variant_ok
        else:
            passed &= all(verdicts.values())
    lines.append("")
    if check == "seeds":
        tail = "every variant" if passed else "a variant misses the rule"
    else:
        tail = (f"worst {worst[0]:.3f} ns ({worst[1]})" if worst else
                f"no path below {CLOCK_SKEW_NS:.3f} ns without skew") + \
            f", {sum(1 for seeds in runs.values() for _ in seeds)} runs"
    lines.append(f"{'PASS' if passed else 'FAIL'}: {tail}, {CLOCK_SKEW_NS:.3f} ns clock skew between tiles, assumed")
    return "\n".join(lines) + "\n", passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--netlist", help="linked netlist, for the DP16KD and PDPW16KD split")
    parser.add_argument("--command", help="file holding the nextpnr command line")
    parser.add_argument("--seconds", help="file holding the wall time of the nextpnr run in seconds")
    parser.add_argument("--out", help="output file (default: standard output)")
    parser.add_argument("--release", action="store_true", help="judge --run directories against the seed rule")
    parser.add_argument("--hold-summary", action="store_true", help="worst hold slack over the --run directories")
    parser.add_argument("--tile-summary", choices=("hold", "setup", "seeds"),
                        help="hold or setup with the tile model over the --run directories, or the seed rule")
    parser.add_argument("--run", action="append", default=[], help="run directory <variant>-s<seed>")
    parser.add_argument("--committed-seed", type=int, default=1)
    args = parser.parse_args(argv)

    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        if args.release or args.hold_summary or args.tile_summary:
            if not args.run:
                raise ReportError("--release, --hold-summary and --tile-summary need --run directories")
            text, ok = release(args) if args.release else tile_summary(args) if args.tile_summary else \
                hold_summary(args)
        else:
            if not (args.report and args.log):
                raise ReportError("--report and --log are required")
            text, ok = summary(args), True
    except ReportError as error:
        print(f"report: error: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
