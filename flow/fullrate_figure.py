#!/usr/bin/env python3
# ============================================================================
# fullrate_figure.py
# Release figure of the full-length runs
# ============================================================================

"""Frames compared and worst latencies of the full-length runs, from their check output."""

import argparse
import collections
import os
import re
import shlex
import sys

CLOSING = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")


class FigureError(Exception):
    pass


def read_records(text):
    """Check records by run and the closing count of every run, from make fullrate's output."""
    records, closing = collections.defaultdict(list), {}
    for line in text.splitlines():
        line = line.strip()
        match = CLOSING.match(line)
        if match and "-" in match.group(1):
            closing[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("check="):
            try:
                fields = dict(token.split("=", 1) for token in shlex.split(line))
            except ValueError:
                raise FigureError(f"check record not understood: {line[:80]}")
            records[fields.get("variant", "unknown")].append(fields)
    return records, closing


def number(record, key):
    try:
        return float(record[key])
    except (KeyError, ValueError):
        raise FigureError(f"{record.get('check')} record of {record.get('variant')} has no figure {key}")


def figure(records, closing):
    if not closing:
        raise FigureError("no run closed with its count of checks")
    frames, compared, passes, outputs = 0, 0, [], []
    for run in sorted(closing):
        own = records.get(run, [])
        datagrams = [record for record in own if record.get("check") == "datagrams"]
        run_passes = [(number(record, "time_us"), run) for record in own if record.get("check") == "pass"]
        run_outputs = [(number(record, "done_us"), run) for record in own
                       if record.get("check") == "output" and record.get("outcome") == "passed"]
        if len(datagrams) != 1:
            raise FigureError(f"{run} has {len(datagrams)} datagram records, expected 1")
        if not run_passes or not run_outputs:
            raise FigureError(f"{run} has no pass time or no output time of a passed frame")
        sent, expected = int(number(datagrams[0], "sent")), int(number(datagrams[0], "expected"))
        frames += expected
        compared += sent if datagrams[0].get("result") == "ok" else 0
        passes += run_passes
        outputs += run_outputs
    failed = sum(count for _, count in closing.values())
    worst_pass, worst_output = max(passes), max(outputs)
    return (f"{len(closing)} runs ({', '.join(sorted(closing))}), {compared} of {frames} Ethernet frames "
            f"equal to the model, {failed} failed checks, pass at most {worst_pass[0]:.2f} µs "
            f"({worst_pass[1]}), last datagram at most {worst_output[0]:.1f} µs after the frame's chirps "
            f"({worst_output[1]})")


def detection_pass(records, closing, variant):
    """Verdict line on the longest pass of one variant's runs with the largest detection windows."""
    runs = sorted(run for run in closing if run.startswith(variant + "-"))
    if not runs:
        return f"FAIL: no {variant} run closed with its count of checks"
    passes = []
    for run in runs:
        own = [record for record in records.get(run, []) if record.get("check") == "detection"]
        if len(own) != 1 or own[0].get("largest_windows") != "True":
            return f"FAIL: {run} has no detection record with the largest windows"
        passes.append((number(own[0], "pass_us"), number(own[0], "limit_us"), run))
    time, limit, run = max(passes)
    text = (f"{variant} pass with every test and T 8, G 3 at most {time:.2f} µs ({run}, longest of "
            f"{len(runs)} runs), limit {limit:.0f} µs")
    return f"PASS: {text}" if time <= limit else f"FAIL: {text}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", help="what make fullrate printed")
    parser.add_argument("--out", required=True, help="figure file, written only when every run gave its figures")
    parser.add_argument("--detection-pass", action="append", default=[], metavar="VARIANT=FILE",
                        help="verdict file on the variant's pass time with the largest detection windows")
    args = parser.parse_args(argv)

    verdicts = [entry.partition("=")[::2] for entry in args.detection_pass]
    for path in [args.out] + [path for _, path in verdicts]:
        if path and os.path.exists(path):
            os.remove(path)
    try:
        with open(args.output, errors="replace") as handle:
            records, closing = read_records(handle.read())
    except (FigureError, OSError) as error:
        print(f"fullrate_figure: error: {error}", file=sys.stderr)
        return 1

    status = 0
    for variant, path in verdicts:
        try:
            line = detection_pass(records, closing, variant)
        except FigureError as error:
            line = f"FAIL: {error}"
        with open(path, "w") as handle:
            handle.write(line + "\n")
        print(line)
        status |= not line.startswith("PASS")
    try:
        line = figure(records, closing)
    except FigureError as error:
        print(f"fullrate_figure: error: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(line + "\n")
    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
