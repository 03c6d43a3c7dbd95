#!/usr/bin/env python3
# ============================================================================
# revert_check.py  ECC flush cases against release 1.2 and altered RTL
# ============================================================================
"""Run the bench on release 1.3's RTL and on each variant of the matrix.
Pass only if release 1.3 passes every run and case, and every variant gives
each case that the matrix lists the outcome listed.

Usage: revert_check.py [--matrix FILE] [--work DIR] [--old release_1.2|current]

release_1.2 is release 1.1's rtl/ from git with release 1.2's patch applied.
Any other variant is release 1.3's rtl/ with tests/ecc/variants/NAME.patch
applied. --old current builds release_1.2 from release 1.3's rtl/ instead,
a bad input on which the check must fail. SIMULATOR and THREADS pass to the
bench script.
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
    sys.exit("FAIL revert check needs Python 3.11 or later (tomllib)")

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RELEASE_1_1 = "462d583"
RELEASE_1_2 = "af7a3f8"
PATCH_1_2 = "eco/01_dpc_control/rtl.patch"
OLD = "release_1.2"
VARIANTS = "tests/ecc/variants"
CONFIG = "signoff/dpc_unit.toml"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def git_show(spec):
    result = subprocess.run(["git", "show", spec], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {spec}: {result.stderr.strip()}")
    return result.stdout


def patch(folder, text, name):
    result = subprocess.run(["patch", "-d", folder, "-p1", "--no-backup-if-mismatch", "-s"], input=text,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{name} does not apply in {folder}: {result.stdout.strip()} {result.stderr.strip()}")


# ----------------------------------------------------------------------------
# Runs and matrix
# ----------------------------------------------------------------------------

def test_name(args):
    match = re.search(r"\+test=(\S+)", args)
    if not match:
        fail(f"run '{args}' names no test")
    return match.group(1)


# Every run of design.json and of the extra bench, and the first run of each test by name
def read_runs(design):
    with open(CONFIG, "rb") as stream:
        config = tomllib.load(stream)
    extras = [extra["plusargs"] for extra in config.get("extra_bench", [])]
    every = design["bench"]["plusargs"] + [args for group in extras for args in group]
    runs = {}
    for args in every:
        runs.setdefault(test_name(args), args)
    return every, runs


def read_matrix(path, runs):
    new_runs = []
    expected = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "new":
            new_runs += fields[1:]
        elif len(fields) == 4 and fields[3] in ("PASS", "FAIL"):
            expected.setdefault(fields[0], []).append(tuple(fields[1:]))
        else:
            fail(f"{path}:{number}: expected 'VARIANT RUN CASE PASS|FAIL' or 'new RUN ...'")
    for run in new_runs + [line[0] for lines in expected.values() for line in lines]:
        if run not in runs:
            fail(f"{path}: run {run} is neither in design.json nor in the extra bench of {CONFIG}")
    if OLD not in expected or not new_runs:
        fail(f"{path}: no lines for {OLD} or no new runs")
    return new_runs, expected


# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

def build(variant, old, design, work, runs):
    folder = os.path.join(work, variant)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    rtl_files = [path for path in design["files"] if path.startswith("rtl/")]
    if variant == OLD and old == OLD:
        for path in rtl_files:
            with open(os.path.join(folder, path), "w") as stream:
                stream.write(git_show(f"{RELEASE_1_1}:{path}"))
        patch(folder, git_show(f"{RELEASE_1_2}:{PATCH_1_2}"), PATCH_1_2)
    else:
        for path in rtl_files:
            shutil.copy(path, os.path.join(folder, path))
        if variant != OLD:
            patch_file = os.path.join(VARIANTS, variant + ".patch")
            if not os.path.isfile(patch_file):
                fail(f"no patch {patch_file} for variant {variant}")
            patch(folder, open(patch_file).read(), patch_file)

    copy = json.loads(json.dumps(design))
    copy["files"] = [os.path.join(folder, path) if path in rtl_files else path for path in design["files"]]
    copy["bench"]["plusargs"] = list(runs)
    design_file = os.path.join(folder, "design.json")
    with open(design_file, "w") as stream:
        json.dump(copy, stream, indent=2)
    return folder, design_file


# Verdict of each run and of each case it printed
def run_bench(folder, environment, runs):
    bench = os.path.join(folder, "bench")
    environment = dict(os.environ, BENCH_WORK=bench, THREADS=os.environ.get("THREADS", "4"), **environment)
    result = subprocess.run(["tools/bench.sh", "."], env=environment, capture_output=True, text=True)
    with open(os.path.join(folder, "bench.out"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    verdicts = {}
    for args in runs:
        line = next((line for line in result.stdout.splitlines() if line.split("  ")[1:2] == [args]), None)
        log = os.path.join(bench, args.replace("+", "").replace(" ", ".").replace("=", "_") + ".log")
        text = open(log).read() if os.path.isfile(log) else ""
        cases = dict(re.findall(r"^CASE (\S+) (PASS|FAIL)", text, re.M))
        started = re.search(r"^dpc_tb: test ", text, re.M) is not None
        verdicts[args] = (line.split()[0] if line else "NONE", started, cases)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--matrix", default="tests/ecc/revert_matrix.txt")
    parser.add_argument("--work", default="build/ecc_revert")
    parser.add_argument("--old", choices=[OLD, "current"], default=OLD)
    options = parser.parse_args()
    os.chdir(ROOT)

    design = json.load(open("design.json"))
    every, runs = read_runs(design)
    new_runs, expected = read_matrix(options.matrix, runs)
    problems = []
    patches = sorted(name[:-6] for name in os.listdir(VARIANTS) if name.endswith(".patch"))
    for variant in patches:
        if variant not in expected:
            problems.append(f"{variant}: patch without lines in the matrix")
    if problems:
        fail("; ".join(problems))

    # Release 1.3: every run of design.json and of the extra bench
    reference_folder = os.path.join(options.work, "release_1.3")
    shutil.rmtree(reference_folder, ignore_errors=True)
    os.makedirs(reference_folder)
    reference = run_bench(reference_folder, {"DESIGN_FILE": "design.json", "BENCH_CONFIG": CONFIG}, every)
    for args, (verdict, started, cases) in reference.items():
        if verdict != "PASS" or not started:
            problems.append(f"release_1.3: run {args} {verdict}")
        for case, state in cases.items():
            if state != "PASS":
                problems.append(f"release_1.3: case {args}/{case} {state}")
    failing = [args for args, (verdict, _, _) in reference.items() if verdict != "PASS"]
    print(f"{'release_1.3':26s} {len(reference)} runs, {'failing ' + ', '.join(failing) if failing else 'all pass'}")

    # Each variant on the runs that its lines name
    results = {}
    for variant, lines in expected.items():
        variant_runs = [runs[run] for run in dict.fromkeys(line[0] for line in lines)]
        folder, design_file = build(variant, options.old, design, options.work, variant_runs)
        results[variant] = run_bench(folder, {"DESIGN_FILE": design_file, "BENCH_CONFIG": ""}, variant_runs)
        failed = []
        for args, (verdict, _, cases) in results[variant].items():
            if verdict != "PASS":
                bad = [case for case, state in cases.items() if state == "FAIL"]
                failed.append(f"{test_name(args)}({','.join(bad) or '-'})")
        print(f"{variant:26s} {' '.join(failed) if failed else 'every run passes'}")

        for run, case, outcome in lines:
            verdict, started, cases = results[variant][runs[run]]
            seen = verdict if case == "-" else cases.get(case, "not reached")
            if not started:
                problems.append(f"{variant}: run {run} did not start")
            elif case != "-" and case not in reference[runs[run]][2]:
                problems.append(f"{variant}: case {run}/{case} is not printed by the bench")
            elif seen != outcome:
                problems.append(f"{variant}: {run}/{case} {seen}, expected {outcome}")

    # Every case of a new run is listed for release 1.2 and fails on some variant
    for run in new_runs:
        if not reference[runs[run]][2]:
            problems.append(f"release_1.3: the new run {run} prints no case")
        for case in reference[runs[run]][2]:
            if not any(line[:2] == (run, case) for line in expected[OLD]):
                problems.append(f"{OLD}: no line for the new case {run}/{case}")
            if not any((run, case, "FAIL") in lines for lines in expected.values()):
                problems.append(f"the new case {run}/{case} fails on no variant")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"ECC revert check, {len(problems)} problems")
    print(f"PASS ECC revert check, {len(expected)} variants")


if __name__ == "__main__":
    main()
