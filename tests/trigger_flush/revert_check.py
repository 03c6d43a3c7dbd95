#!/usr/bin/env python3
# ============================================================================
# revert_check.py  Trigger-in-flush cases against release 1.3 and variants
# ============================================================================
"""Run the patched bench of release 1.3.1 on its patched RTL, on release
1.3's RTL and on each variant of the matrix. Pass only if the patched RTL
passes every run and case, and every other RTL gives each case that the
matrix lists the outcome listed.

Usage: revert_check.py [--bench CMD] [--matrix FILE] [--work DIR] [--old release_1.3|current]

release_1.3 is rtl/ of the tree. Any other variant is rtl/ with the ECO's
rtl.patch and then tests/trigger_flush/variants/NAME.patch applied. --old
current takes the patched RTL for release_1.3, a bad input on which the
check must fail. SIMULATOR passes to the bench command.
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
PATCHES = "eco/02_trigger_in_flush"
CONFIG = "signoff/dpc_unit_eco2.toml"
VARIANTS = "tests/trigger_flush/variants"
OLD = "release_1.3"
NEW = "release_1.3.1"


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

# design.json's runs and the ECO's extra runs, which the sign-off
# configuration and runs.txt must list alike
def read_runs(design):
    with open(CONFIG, "rb") as stream:
        config = tomllib.load(stream)
    extras = [args for bench in config.get("extra_bench", []) for args in bench.get("plusargs", [])]
    with open(os.path.join(PATCHES, "runs.txt")) as stream:
        listed = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if extras != listed:
        fail(f"the extra bench of {CONFIG} and {PATCHES}/runs.txt list different runs")
    every = design["bench"]["plusargs"] + extras
    runs = {}
    for args in every:
        runs.setdefault(test_name(args), args)
    return every, runs


def read_matrix(path, runs):
    checked = []
    expected = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "new" and len(fields) > 1:
            checked += [(run, None) for run in fields[1:]]
        elif fields[0] == "changed" and len(fields) == 3:
            checked.append((fields[1], fields[2]))
        elif len(fields) == 4 and fields[3] in ("PASS", "FAIL"):
            expected.setdefault(fields[0], []).append(tuple(fields[1:]))
        else:
            fail(f"{path}:{number}: expected 'VARIANT RUN CASE PASS|FAIL', 'new RUN ...' or 'changed RUN CASE'")
    for run in [run for run, _ in checked] + [line[0] for lines in expected.values() for line in lines]:
        if run not in runs:
            fail(f"{path}: run {run} is neither in design.json nor in the extra bench of {CONFIG}")
    if OLD not in expected or not checked:
        fail(f"{path}: no lines for {OLD} or no new runs")
    return checked, expected


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def build(variant, old, design, work, runs, bench_files):
    folder = os.path.join(work, variant)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    if variant != OLD or old == "current":
        patch(folder, os.path.join(PATCHES, "rtl.patch"))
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


# The release bench with the ECO's tb.patch, once for every variant
def patched_bench(work, design):
    folder = os.path.join(work, "bench_sources")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("tb", os.path.join(folder, "tb"))
    patch(folder, os.path.join(PATCHES, "tb.patch"))
    return [os.path.join(folder, path) for path in design["bench"]["files"]]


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
    parser.add_argument("--matrix", default="tests/trigger_flush/revert_matrix.txt")
    parser.add_argument("--work", default="build/eco2_tb_revert")
    parser.add_argument("--old", choices=[OLD, "current"], default=OLD)
    options = parser.parse_args()
    os.chdir(ROOT)

    design = json.load(open("design.json"))
    every, runs = read_runs(design)
    checked, expected = read_matrix(options.matrix, runs)
    patches = sorted(name[:-6] for name in os.listdir(VARIANTS) if name.endswith(".patch"))
    problems = [f"{variant}: patch without lines in the matrix" for variant in patches if variant not in expected]
    problems += [f"{variant}: lines without a patch" for variant in expected if variant != OLD and variant not in patches]
    if problems:
        fail("; ".join(problems))
    os.makedirs(options.work, exist_ok=True)
    bench_files = patched_bench(options.work, design)

    # Release 1.3.1: every run of design.json and of the extra bench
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

    # Every new or changed case has a release 1.3 line and fails on some RTL
    for run, only in checked:
        cases = [only] if only else list(reference[runs[run]][3])
        if not cases:
            problems.append(f"{NEW}: the new run {run} prints no case")
        for case in cases:
            if not any(line[:2] == (run, case) for line in expected[OLD]):
                problems.append(f"{OLD}: no line for the case {run}/{case}")
            if not any((run, case, "FAIL") in lines for lines in expected.values()):
                problems.append(f"the case {run}/{case} fails on no variant")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"trigger revert check, {len(problems)} problems")
    print(f"PASS trigger revert check, {len(expected)} variants")


if __name__ == "__main__":
    main()
