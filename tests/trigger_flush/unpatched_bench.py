#!/usr/bin/env python3
# ============================================================================
# unpatched_bench.py  Release 1.3 bench on release 1.3.1's RTL
# ============================================================================
"""Run the locked bench of release 1.3 (tb/, unpatched, design.json's runs
and the extra bench of signoff/dpc_unit.toml) on rtl/ with the ECO's
rtl.patch. Pass only if the runs that fail are exactly those of the
expectations file, with exactly its failing cases, and every error line of
such a run matches a pattern that the file gives for that run and case.

Usage: unpatched_bench.py [--bench CMD] [--expects FILE] [--work DIR]

An expectations line names a run by its test, a case of that run (- for
error lines printed outside any case) and a pattern (a Python regular
expression, the rest of the line). Every pattern must match at least one
error line. SIMULATOR passes to the bench command.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

try:
    import tomllib
except ImportError:
    sys.exit("FAIL unpatched bench needs Python 3.11 or later (tomllib)")

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL_PATCH = "eco/02_trigger_in_flush/rtl.patch"
CONFIG = "signoff/dpc_unit.toml"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def test_name(args):
    match = re.search(r"\+test=(\S+)", args)
    if not match:
        fail(f"run '{args}' names no test")
    return match.group(1)


def read_expects(path):
    expects = {}
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) != 3:
            fail(f"{path}:{number}: expected 'RUN CASE PATTERN'")
        run, case, pattern = fields
        try:
            expects.setdefault(run, []).append((case, re.compile(pattern)))
        except re.error as error:
            fail(f"{path}:{number}: {error}")
    if not expects:
        fail(f"{path} lists no failure")
    return expects


# Error lines of a log by the case that printed them, - outside any case
def read_log(text):
    errors = []
    pending = []
    cases = {}
    for line in text.splitlines():
        error = re.match(r"^\[[^\]]*\] ERROR cycle \d+: (.*)", line)
        case = re.match(r"^CASE (\S+) (PASS|FAIL)", line)
        if error:
            pending.append(error.group(1))
        elif case:
            cases[case.group(1)] = case.group(2)
            errors += [(case.group(1), message) for message in pending]
            pending = []
    errors += [("-", message) for message in pending]
    return cases, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bench", default="tools/bench.sh")
    parser.add_argument("--expects", default="tests/trigger_flush/unpatched_expects.txt")
    parser.add_argument("--work", default="build/eco2_tb_unpatched")
    options = parser.parse_args()
    os.chdir(ROOT)
    expects = read_expects(options.expects)

    # Patched RTL, release bench
    design = json.load(open("design.json"))
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)
    shutil.copytree("rtl", os.path.join(options.work, "rtl"))
    with open(RTL_PATCH) as stream:
        result = subprocess.run(["patch", "-d", options.work, "-p1", "--no-backup-if-mismatch", "-s"], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{RTL_PATCH} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    copy = json.loads(json.dumps(design))
    copy["files"] = [os.path.join(options.work, path) if path.startswith("rtl/") else path for path in design["files"]]
    design_file = os.path.join(options.work, "design.json")
    with open(design_file, "w") as stream:
        json.dump(copy, stream, indent=2)

    with open(CONFIG, "rb") as stream:
        config = tomllib.load(stream)
    runs = design["bench"]["plusargs"] + [args for bench in config.get("extra_bench", []) for args in bench["plusargs"]]
    problems = [f"{run}: not a run of the release bench" for run in expects
                if run not in [test_name(args) for args in runs]]

    bench_work = os.path.join(options.work, "bench")
    environment = dict(os.environ, DESIGN_FILE=design_file, BENCH_CONFIG=CONFIG, BENCH_WORK=bench_work)
    result = subprocess.run(f"{options.bench} .", shell=True, env=environment, capture_output=True, text=True)
    with open(os.path.join(options.work, "bench.out"), "w") as stream:
        stream.write(result.stdout + result.stderr)

    failing = []
    for args in runs:
        run = test_name(args)
        line = next((line for line in result.stdout.splitlines() if line.split("  ")[1:2] == [args]), None)
        log = os.path.join(bench_work, args.replace("+", "").replace(" ", ".").replace("=", "_") + ".log")
        text = open(log).read() if os.path.isfile(log) else ""
        verdict = line.split()[0] if line else "NONE"
        if not re.search(r"^dpc_tb: test ", text, re.M):
            problems.append(f"{args}: did not start ({verdict})")
            continue
        if verdict == "PASS":
            if run in expects:
                problems.append(f"{args}: passes, expected to fail")
            continue
        failing.append(args)
        if run not in expects:
            problems.append(f"{args}: fails without an expectation: {line}")
            continue
        if not re.search(r"^BENCH FAIL", text, re.M):
            problems.append(f"{args}: ended without a bench verdict: {line}")
            continue

        # failing cases, and the reason of every error line
        cases, errors = read_log(text)
        listed = {case for case, _ in expects[run] if case != "-"}
        failed = {case for case, state in cases.items() if state == "FAIL"}
        if failed != listed:
            problems.append(f"{args}: failing cases {sorted(failed)}, expected {sorted(listed)}")
        for case, message in errors:
            if not any(case == want and pattern.search(message) for want, pattern in expects[run]):
                problems.append(f"{args}: error with no listed reason in case {case}: {message}")
        for want, pattern in expects[run]:
            if not any(case == want and pattern.search(message) for case, message in errors):
                problems.append(f"{args}: no error in case {want} matches '{pattern.pattern}'")

    print(f"unpatched bench: {len(runs)} runs, failing {', '.join(failing) or 'none'}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"unpatched bench, {len(problems)} problems")
    print(f"PASS unpatched bench, {len(failing)} runs fail as listed")


if __name__ == "__main__":
    main()
