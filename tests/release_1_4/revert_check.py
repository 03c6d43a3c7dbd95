#!/usr/bin/env python3
# ============================================================================
# revert_check.py  Release 1.4 cases against release 1.3.1 and variants
# ============================================================================
"""Run the bench of the tree on its RTL, on release 1.3.1's RTL and on each
variant of the matrix. Pass only if the tree's RTL passes every run and
case, and every other RTL gives each case that the matrix lists the outcome
listed.

Usage: revert_check.py [--bench CMD] [--matrix FILE] [--work DIR] [--old release_1.3.1|current]

release_1.3.1 is rtl/ at the commit that folded release 1.3.1's patches in.
Any other variant is rtl/ of the tree with tests/release_1_4/variants/NAME.patch
applied. --old current takes the tree's RTL for release_1.3.1, a bad input on
which the check must fail. SIMULATOR passes to the bench command.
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
RELEASE_1_3_1 = "77f8a9f"
CONFIG = "signoff/dpc_unit.toml"
VARIANTS = "tests/release_1_4/variants"
OLD = "release_1.3.1"
NEW = "release_1.4"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def patch(folder, path):
    if not os.path.isfile(path):
        fail(f"no patch {path}")
    with open(path) as stream:
        result = subprocess.run(["patch", "-d", folder, "-p1", "--no-backup-if-mismatch", "-s"], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path} does not apply in {folder}: {result.stdout.strip()} {result.stderr.strip()}")


def test_name(args):
    match = re.search(r"\+test=(\S+)", args)
    if not match:
        fail(f"run '{args}' names no test")
    return match.group(1)


# ----------------------------------------------------------------------------
# Runs and matrix
# ----------------------------------------------------------------------------

# design.json's runs and the sign-off configuration's extra runs
def read_runs(design):
    with open(CONFIG, "rb") as stream:
        config = tomllib.load(stream)
    extras = [args for bench in config.get("extra_bench", []) for args in bench.get("plusargs", [])]
    every = design["bench"]["plusargs"] + extras
    runs = {}
    for args in every:
        runs.setdefault(test_name(args), args)
    return every, runs


def read_matrix(path, runs):
    checked = []
    controls = set()
    expected = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "new" and len(fields) > 1:
            checked += [(run, None) for run in fields[1:]]
        elif fields[0] == "changed" and len(fields) == 3:
            checked.append((fields[1], fields[2]))
        elif fields[0] == "control" and len(fields) == 3:
            controls.add((fields[1], fields[2]))
        elif len(fields) == 4 and fields[3] in ("PASS", "FAIL"):
            expected.setdefault(fields[0], []).append(tuple(fields[1:]))
        else:
            fail(f"{path}:{number}: expected 'VARIANT RUN CASE PASS|FAIL', 'new RUN ...', 'changed RUN CASE' "
                 "or 'control RUN CASE'")
    for run in [run for run, _ in checked] + [line[0] for lines in expected.values() for line in lines]:
        if run not in runs:
            fail(f"{path}: run {run} is neither in design.json nor in the extra bench of {CONFIG}")
    if OLD not in expected or not checked:
        fail(f"{path}: no lines for {OLD} or no new runs")
    return checked, controls, expected


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def build(variant, old, design, work, runs, bench_files):
    folder = os.path.join(work, variant)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    if variant == OLD and old != "current":
        for path in design["files"]:
            if path.startswith("rtl/"):
                with open(os.path.join(folder, path), "w") as stream:
                    stream.write(git_show(f"{RELEASE_1_3_1}:{path}"))
    if variant not in (OLD, NEW):
        patch(folder, os.path.join(VARIANTS, variant + ".patch"))

    rtl_files = [path for path in design["files"] if path.startswith("rtl/")]
    copy = json.loads(json.dumps(design))
    copy["files"] = [os.path.join(folder, path) if path in rtl_files else path for path in design["files"]]
    copy["bench"]["files"] = bench_files
    copy["bench"]["plusargs"] = list(runs)
    design_file = os.path.join(folder, "design.json")
    with open(design_file, "w") as stream:
        json.dump(copy, stream, indent=2)
    return folder, design_file


def git_show(spec):
    result = subprocess.run(["git", "show", spec], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {spec}: {result.stderr.strip()}")
    return result.stdout


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Verdict of each run, whether it started, and its cases
def run_bench(bench, folder, design_file, runs):
    work = os.path.join(folder, "bench")
    environment = dict(os.environ, BENCH_WORK=work, DESIGN_FILE=design_file, BENCH_CONFIG="")
    result = subprocess.run(f"{bench} .", shell=True, env=environment, capture_output=True, text=True)
    with open(os.path.join(folder, "bench.out"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    verdicts = {}
    for args in runs:
        line = next((line for line in result.stdout.splitlines() if line.split("  ")[1:2] == [args]), None)
        log = os.path.join(work, args.replace("+", "").replace(" ", ".").replace("=", "_") + ".log")
        text = open(log).read() if os.path.isfile(log) else ""
        cases = dict(re.findall(r"^CASE (\S+) (PASS|FAIL)", text, re.M))
        started = re.search(r"^dpc_tb: test ", text, re.M) is not None
        reported = re.search(r"^BENCH FAIL", text, re.M) is not None
        verdicts[args] = (line.split()[0] if line else "NONE", started, reported, cases)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bench", default="tools/bench.sh")
    parser.add_argument("--matrix", default="tests/release_1_4/revert_matrix.txt")
    parser.add_argument("--work", default="build/release_1_4_revert")
    parser.add_argument("--old", choices=[OLD, "current"], default=OLD)
    options = parser.parse_args()
    os.chdir(ROOT)

    design = json.load(open("design.json"))
    every, runs = read_runs(design)
    checked, controls, expected = read_matrix(options.matrix, runs)
    patches = sorted(name[:-6] for name in os.listdir(VARIANTS) if name.endswith(".patch"))
    problems = [f"{variant}: patch without lines in the matrix" for variant in patches if variant not in expected]
    problems += [f"{variant}: lines without a patch" for variant in expected if variant != OLD and variant not in patches]
    if problems:
        fail("; ".join(problems))
    os.makedirs(options.work, exist_ok=True)
    bench_files = list(design["bench"]["files"])

    # Release 1.4: every run of design.json and of the extra bench
    folder, design_file = build(NEW, options.old, design, options.work, every, bench_files)
    reference = run_bench(options.bench, folder, design_file, every)
    for args, (verdict, started, _, cases) in reference.items():
        if verdict != "PASS" or not started:
            problems.append(f"{NEW}: run {args} {verdict}")
        for case, state in cases.items():
            if state != "PASS":
                problems.append(f"{NEW}: case {args}/{case} {state}")
    failing = [args for args, (verdict, _, _, _) in reference.items() if verdict != "PASS"]
    print(f"{NEW:30s} {len(reference)} runs, {'failing ' + ', '.join(failing) if failing else 'all pass'}")

    # Each other RTL on the runs that its lines name
    for variant, lines in expected.items():
        variant_runs = [runs[run] for run in dict.fromkeys(line[0] for line in lines)]
        folder, design_file = build(variant, options.old, design, options.work, variant_runs, bench_files)
        results = run_bench(options.bench, folder, design_file, variant_runs)
        failed = []
        for args, (verdict, _, _, cases) in results.items():
            if verdict != "PASS":
                bad = [case for case, state in cases.items() if state == "FAIL"]
                failed.append(f"{test_name(args)}({','.join(bad) or '-'})")
        print(f"{variant:30s} {' '.join(failed) if failed else 'every run passes'}")

        for run, case, outcome in lines:
            verdict, started, reported, cases = results[runs[run]]
            seen = verdict if case == "-" else cases.get(case, "not reached")
            if not started:
                problems.append(f"{variant}: run {run} did not start")
            elif case != "-" and case not in reference[runs[run]][3]:
                problems.append(f"{variant}: case {run}/{case} is not printed by the bench")
            elif seen != outcome:
                problems.append(f"{variant}: {run}/{case} {seen}, expected {outcome}")
            elif case == "-" and outcome == "FAIL" and not reported:
                problems.append(f"{variant}: run {run} ended without a bench verdict")

    # Every new or changed case has a release 1.3.1 line and fails on some RTL
    for run, only in checked:
        cases = [only] if only else list(reference[runs[run]][3])
        if not cases:
            problems.append(f"{NEW}: the new run {run} prints no case")
        for case in cases:
            if not any(line[:2] == (run, case) for line in expected[OLD]):
                problems.append(f"{OLD}: no line for the case {run}/{case}")
            if (run, case) in controls:
                if any((run, case, "FAIL") in lines for lines in expected.values()):
                    problems.append(f"the control case {run}/{case} fails on a variant")
            elif not any((run, case, "FAIL") in lines for lines in expected.values()):
                problems.append(f"the case {run}/{case} fails on no variant")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"release 1.4 revert check, {len(problems)} problems")
    print(f"PASS release 1.4 revert check, {len(expected)} variants")


if __name__ == "__main__":
    main()
