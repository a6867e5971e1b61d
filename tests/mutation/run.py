#!/usr/bin/env python3
# ============================================================================
# run.py
# Plants each drawn fault in a copy and runs its checks
# ============================================================================

"""Plants each active fault of the table in a copy of the tree and runs its checks."""

import argparse
import glob
import importlib.util
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

ROOT = faults.ROOT
BUILD = os.path.join(ROOT, "build", "mutation")
TIMEOUT = 900

# Variables that would point a check at the working tree instead of the copy
CLEARED = ("ENGINE_RTL_DIR", "ENGINE_VECTOR_DIR", "CTRL_RTL_DIR", "CTRL_SHORT_PHY", "ECP5_MODEL_DIR", "PYTHONPATH",
           "MAKEFLAGS", "MAKELEVEL", "MFLAGS")

# Areas whose faults sit in constraints or flow settings
SETTINGS_AREAS = ("constraints", "clocking", "flow")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

TOOLS = {
    "constraints": ["python3"],
    "flow-test":   ["python3", "pytest"],
    "model-test":  ["python3", "pytest"],
    "engine-unit": ["bash", "python3", "verilator", "iverilog", "vvp"],
    "ecp5":        ["bash", "iverilog", "vvp", "verilator", "yosys"],
    "ctrl":        ["bash", "verilator", "iverilog", "vvp", "yosys", "yosys-config"],
    "link":        ["bash", "python3", "iverilog", "vvp"],
    "eth":         ["bash", "python3", "iverilog", "vvp"],
    "engine":      ["bash", "python3", "verilator"],
    "top":         ["bash", "python3", "iverilog", "vvp", "verilator"],
    "lint":        ["bash", "verilator", "iverilog", "yosys"],
}


class CannotRun(Exception):
    pass


def split_spec(spec):
    name, _, arguments = spec.partition(":")
    return name, [argument for argument in arguments.split(",") if argument]


def command_for(spec, tree, vectors):
    """Command line and extra environment of one check, run inside tree."""
    name, arguments = split_spec(spec)
    python = sys.executable
    extra = {"PYTHONPATH": os.path.join(tree, "model")}

    if name == "constraints":
        lpf = []
        for path in sorted(glob.glob(os.path.join(tree, "constraints", "*.lpf"))):
            lpf += ["--lpf", path]
        if not arguments:
            cases = os.path.join(tree, "tests", "cases", "flow")
            inputs = ["--netlist", os.path.join(cases, "netlist.json"), "--report", os.path.join(cases, "report.json"),
                      "--log", os.path.join(cases, "pnr.log")]
        else:
            # The CI packing result of the working tree, for example
            # constraints:forward after make ci-pack
            variant = arguments[0]
            inputs = ["--netlist", os.path.join(ROOT, "build", "synth", f"linked-{variant}.json"),
                      "--report", os.path.join(ROOT, "build", "ci", variant, "report.json"),
                      "--log", os.path.join(ROOT, "build", "ci", variant, "pack.log"),
                      "--packed", os.path.join(ROOT, "build", "ci", variant, "packed.json")]
            for path in inputs[1::2]:
                if not os.path.exists(path):
                    raise CannotRun(f"{spec}: {path} is missing, run make ci-pack first")
        return [python, "flow/check_constraints.py", *inputs, *lpf], extra
    if name == "flow-test":
        return [python, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/flow", *arguments], extra
    if name == "model-test":
        return [python, "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests", *arguments], extra
    if name == "engine-unit":
        if vectors:
            extra["ENGINE_VECTOR_DIR"] = vectors
        return ["bash", "tests/unit/engine/run.sh", *arguments], extra
    if name == "ecp5":
        return ["bash", "tests/unit/ecp5/run.sh", *arguments], extra
    if name == "ctrl":
        # Short PHY reset and wait in tb_ctrl. make shell-test runs the
        # default counts.
        extra["CTRL_SHORT_PHY"] = "1"
        return ["bash", "tests/shell/ctrl/run.sh", *arguments], extra
    if name == "link":
        return ["bash", "tests/shell/link/run.sh", *arguments], extra
    if name == "eth":
        return ["bash", "tests/shell/eth/run.sh", *arguments], extra
    if name == "engine":
        return ["bash", "tests/engine/run.sh", *(arguments or ["test"])], extra
    if name == "top":
        return ["bash", "tests/top/run.sh", *arguments], extra
    if name == "lint":
        return ["bash", "tests/lint.sh", *arguments], extra
    raise CannotRun(f"unknown check {name}")


def missing_tools(spec):
    name, _ = split_spec(spec)
    if name not in TOOLS:
        return [f"unknown check {name}"]
    missing = []
    for tool in TOOLS[name]:
        if tool == "pytest":
            if importlib.util.find_spec("pytest") is None:
                missing.append("pytest")
        elif shutil.which(tool) is None:
            missing.append(tool)
    return missing


def environment(extra):
    env = {key: value for key, value in os.environ.items() if key not in CLEARED}
    env.update(extra)
    return env


def run_logged(argv, cwd, log, env=None, timeout=TIMEOUT):
    """Exit status of a command, or None after a time-out. The command runs
    in its own process group so that a time-out ends all of it."""
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(argv) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(argv, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       env=env or environment({}), start_new_session=True)
        except OSError as error:
            handle.write(f"cannot start: {error}\n")
            return 127
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"\ntimed out after {timeout} s\n")
            return None


def run_check(spec, tree, log, vectors=None, timeout=TIMEOUT):
    """'pass', 'fail', 'timeout' or 'cannot run' for one check in tree."""
    argv, extra = command_for(spec, tree, vectors)
    status = run_logged(argv, tree, log, environment(extra), timeout)
    if status is None:
        return "timeout"
    if status == 0:
        return "pass"
    if status < 0 or status in (126, 127):
        return "cannot run"
    return "fail"


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

def tree_files():
    try:
        listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=ROOT,
                                 capture_output=True, check=True).stdout.decode()
        files = [path for path in listing.split("\0") if path]
    except (OSError, subprocess.CalledProcessError):
        files = []
        for directory, subdirectories, names in os.walk(ROOT):
            relative = os.path.relpath(directory, ROOT)
            if relative == ".":
                subdirectories[:] = [name for name in subdirectories if name not in (".git", "build")]
            files += [os.path.normpath(os.path.join(relative, name)) for name in names]
    return [path for path in files
            if not path.startswith("build/") and os.path.isfile(os.path.join(ROOT, path))]


def snapshot(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in tree_files():
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def copy_tree(source, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)

    def ignore(directory, names):
        skipped = {"__pycache__", ".pytest_cache"}
        if os.path.samefile(directory, source):
            skipped.add("build")
        return [name for name in names if name in skipped]

    shutil.copytree(source, destination, ignore=ignore)


# ---------------------------------------------------------------------------
# Build check
# ---------------------------------------------------------------------------

def top_module(path):
    with open(path) as handle:
        text = handle.read()
    stem = os.path.splitext(os.path.basename(path))[0]
    names = [line.split()[1].split("(")[0].split("#")[0] for line in text.splitlines()
             if line.startswith("module ") and len(line.split()) > 1]
    if stem in names:
        return stem
    if not names:
        raise CannotRun(f"{path} defines no module")
    return names[0]


def build_commands(tree, path):
    """Elaboration of the file's module in Verilator, Icarus and Yosys."""
    kind = faults.file_kind(path)
    absolute = os.path.join(tree, path)
    if kind == "sv":
        module = top_module(absolute)
        directories = sorted({os.path.dirname(name) for name in glob.glob(os.path.join(tree, "rtl", "**", "*.sv"),
                                                                          recursive=True)})
        models = os.path.join(tree, "sim", "ecp5")
        search = [item for directory in directories for item in ("-y", directory)]
        cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        cells = os.path.join(cells, "ecp5")
        slang = (f"read_slang -v {cells}/cells_sim.v -v {cells}/cells_bb.v --allow-lib-module-redef "
                 f"--suppress-warnings {cells}/* --top {module} {' '.join(search)} --libext .sv {absolute}; "
                 f"hierarchy -top {module}")
        return [
            ("verilator", ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
                           "--top-module", module, *search, "-y", models, absolute]),
            ("icarus", ["iverilog", "-g2012", "-o", os.devnull, "-s", module, *search, "-y", models,
                        "-Y", ".sv", "-Y", ".v", absolute]),
            ("yosys", ["yosys", "-q", "-p", slang]),
        ]
    if kind == "lpf":
        lpf = sorted(glob.glob(os.path.join(tree, "constraints", "*.lpf")))
        return [("lpf", [sys.executable, "-c", "import sys; sys.path.insert(0, 'flow'); import check_constraints; "
                         f"check_constraints.read_lpf({lpf!r})"])]
    return [("make", ["make", "-n", "-C", tree, "flow-force"])]


def build(tree, path, directory):
    """Names of the tools that fail to elaborate path in tree."""
    failed = []
    for name, argv in build_commands(tree, path):
        if run_logged(argv, tree, os.path.join(directory, f"build-{name}.log"), timeout=300) != 0:
            failed.append(name)
    return failed


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

class Outcome:
    def __init__(self, row):
        self.row = row
        self.place = f"{row['file']}:{row['line']}"
        self.passed = False
        self.detail = ""
        self.seconds = 0.0

    def line(self):
        verdict = "PASS" if self.passed else "FAIL"
        return (f"{self.row['id']:5} {verdict}  {self.place:40} {self.row['operator']:24} {self.detail}"
                + (f" ({self.seconds:.0f} s)" if self.seconds else ""))


def table_rules(rows):
    problems = []
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        problems.append(f"the table holds {len(active)} active faults, at least 3 are needed")
    if not any(row["area"] in SETTINGS_AREAS for row in active):
        problems.append("no active fault sits in constraints or flow settings")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=faults.TABLE)
    parser.add_argument("--only", nargs="+", metavar="ID", help="run only these rows")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds per check")
    parser.add_argument("--build", default=BUILD, help="scratch directory")
    args = parser.parse_args(argv)
    args.build = os.path.abspath(args.build)
    started = time.time()

    try:
        _, rows = faults.read_table(args.table)
    except faults.TableError as error:
        print(f"mutation: {error}")
        print("0 passed, 1 failed")
        return 1
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            print(f"mutation: no rows {' '.join(sorted(unknown))}")
            return 1
        rows = [row for row in rows if row["id"] in args.only]

    problems = [] if args.only or os.path.abspath(args.table) != faults.TABLE else table_rules(rows)
    os.makedirs(args.build, exist_ok=True)
    reference = os.path.join(args.build, "reference")
    snapshot(reference)

    outcomes, plans = [], []
    sources = {}
    for row in rows:
        outcome = Outcome(row)
        outcomes.append(outcome)
        if row["status"] != "active":
            outcome.passed = None
            continue
        specs = row["checks"].split()
        missing = sorted({tool for spec in specs for tool in missing_tools(spec)})
        if missing:
            outcome.detail = f"cannot run: {', '.join(missing)} missing"
            continue
        try:
            source, number, exact = faults.resolve(reference, row, sources)
        except faults.AnchorError as error:
            outcome.detail = f"anchor lost: {error}"
            continue
        site = faults.pick_site(faults.line_sites(source, number, row["operator"]), row)
        outcome.place = f"{source.path}:{number}"
        plans.append((outcome, source, number, site, exact, specs))

    # Every check must pass on the unmodified copy, or its failure would
    # count as a catch
    references = {}
    for outcome, source, number, site, exact, specs in plans:
        for spec in specs:
            if spec in references:
                continue
            log = os.path.join(args.build, "reference-" + spec.replace(":", "-").replace(",", "-") + ".log")
            try:
                references[spec] = (run_check(spec, reference, log, timeout=args.timeout),
                                    f"see {os.path.relpath(log, ROOT)}")
            except CannotRun as error:
                references[spec] = ("cannot run", str(error))
            print(f"reference {spec}: {references[spec][0]}", flush=True)
    vectors = os.path.join(reference, "build", "unit_engine", "vectors")
    vectors = vectors if os.path.isdir(vectors) else None

    built = {}
    for outcome, source, number, site, exact, specs in plans:
        row = outcome.row
        begin = time.time()
        directory = os.path.join(args.build, row["id"])
        copy_tree(reference, directory)
        mutated = source.mutate(number, site)
        with open(os.path.join(directory, source.path), "w") as handle:
            handle.write(mutated)
        new_line = faults.normalize(faults.code_part(mutated.split("\n")[number - 1], faults.COMMENT[source.kind]))
        new_line = new_line or "(line removed)"
        if exact and new_line != row["mutant"]:
            outcome.detail = f"the operator gives {new_line!r}, the table says {row['mutant']!r}"
            continue
        with open(os.path.join(directory, "fault.txt"), "w") as handle:
            handle.write(f"{row['id']} {source.path}:{number} {row['operator']}\n"
                         f"- {source.normalized(number)}\n+ {new_line}\n")

        if source.path not in built:
            logs = os.path.join(args.build, "reference-build", source.path.replace("/", "-"))
            os.makedirs(logs, exist_ok=True)
            built[source.path] = build(reference, source.path, logs)
        if built[source.path]:
            outcome.detail = (f"cannot run: the unmodified {source.path} does not elaborate in "
                              f"{', '.join(built[source.path])}")
            continue
        broken = build(directory, source.path, directory)
        if broken:
            outcome.detail = (f"does not build ({', '.join(broken)}); mark it removed with 'does not build' "
                              "and draw another")
            continue

        caught, missed, unusable = [], [], []
        for spec in specs:
            status, note = references[spec]
            if status != "pass":
                unusable.append(f"{spec} {status} on the unmodified copy ({note})")
                continue
            shared = vectors if row["file"].startswith("rtl/") else None
            log = os.path.join(directory, "check-" + spec.replace(":", "-").replace(",", "-") + ".log")
            result = run_check(spec, directory, log, shared, args.timeout)
            relative = os.path.relpath(log, ROOT)
            if result == "fail":
                caught.append(spec)
            elif result == "pass":
                missed.append(f"{spec} (see {relative})")
            else:
                unusable.append(f"{spec} {result} (see {relative})")
        outcome.seconds = time.time() - begin
        moved = (source.path, str(number)) != (row["file"], row["line"])
        where = f", followed to {source.path}:{number}" if not exact else (
            f", moved from {row['file']}:{row['line']}" if moved else "")
        if unusable:
            outcome.detail = "cannot run: " + "; ".join(unusable)
        elif missed:
            outcome.detail = "not caught by " + ", ".join(missed)
        else:
            outcome.passed = True
            outcome.detail = "caught by " + ", ".join(caught) + where

    for outcome in outcomes:
        if outcome.passed is None:
            print(f"{outcome.row['id']:5} --    {outcome.place:40} {outcome.row['operator']:24} "
                  f"not run, {outcome.row['status']}: {outcome.row['reason']}")
        else:
            print(outcome.line())
    for problem in problems:
        print(f"table FAIL  {problem}")
    passed = sum(1 for outcome in outcomes if outcome.passed)
    failed = sum(1 for outcome in outcomes if outcome.passed is False) + len(problems)
    print(f"mutation run took {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
