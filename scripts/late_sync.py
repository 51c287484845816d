#!/usr/bin/env python3
"""Core resets against the configuration crossing, with synchronisers that may resolve one edge late."""

import argparse
import collections
import os
import shutil
import sys
import time

import revision3_bench as bench

DESIGN = "design.json"
LATE_MODEL = "tb/models/lmu_sync_late.sv"
BENCH = "tb/lmu_tb.sv"
CHECK = "tb/config_busy_check.sv"
TESTS = ["short_resets", "single_reset"]


def seed_runs(first, count):
    return [f"+test={test} +seed={seed} +late_seed={seed}" for seed in range(first, first + count) for test in TESTS]


def tally(results):
    """Verdicts by test, and the runs that did not pass."""
    counts = collections.OrderedDict((test, collections.Counter()) for test in TESTS)
    failing = []
    for name, (verdict, errors) in results.items():
        test = name.split(",")[0].split("=")[1]
        counts[test][verdict] += 1
        if verdict != "pass":
            failing.append((name, verdict, errors[0] if errors else ""))
    return counts, failing


def show(title, counts, failing, lines):
    for test, verdicts in counts.items():
        total = sum(verdicts.values())
        others = "".join(f", {verdicts[verdict]} {verdict}" for verdict in ("hang", "crash") if verdicts[verdict])
        print(f"{title}: {test} {verdicts['pass']} of {total} pass, {verdicts['fail']} fail{others}")
    for name, verdict, first in failing[:lines]:
        print(f"  {verdict:5s} {name}: {first}")
    if len(failing) > lines:
        print(f"  ... {len(failing) - lines} more runs did not pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs side by side")
    parser.add_argument("--seeds", type=int, default=60, help="seeds for each test")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--rtl", default="rtl", help="the RTL folder")
    parser.add_argument("--list", default="tests/cases/config_busy_late_mutants.txt",
                        help="mutants that must be caught, or none")
    parser.add_argument("--every-seed", action="store_true",
                        help="run every seed on every mutant instead of stopping at the first catch")
    parser.add_argument("--lines", type=int, default=6, help="failing runs printed for each set")
    parser.add_argument("--out", default="build/late_sync/check")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    started = time.time()
    out = arguments.out

    # RTL with every mutant behind +mutant=N
    rtl = os.path.join(out, "rtl")
    try:
        mutants = [] if arguments.list == "none" else bench.read_mutants(arguments.list)
        if mutants:
            bench.write_schema(arguments.rtl, rtl, mutants)
        else:
            shutil.rmtree(rtl, ignore_errors=True)
            shutil.copytree(arguments.rtl, rtl)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL late-sync: {error}")
        return 1

    # The late model in place of the synchroniser wrapper
    files, _, period_ns = bench.design_files(DESIGN, rtl)
    files = [LATE_MODEL if os.path.basename(path) == "lmu_sync.sv" else path for path in files]
    if LATE_MODEL not in files:
        print(f"FAIL late-sync: {DESIGN} lists no lmu_sync.sv")
        return 1
    binary = bench.build(out, bench.MODELS + files + [BENCH, CHECK], arguments.jobs)
    if binary is None:
        print("FAIL late-sync: the bench could not be built")
        return 1
    print(f"bench built from {arguments.rtl} with {LATE_MODEL} ({time.time() - started:.0f} s)")

    # Every seed passes with no mutant on
    runs = seed_runs(arguments.first_seed, arguments.seeds)
    results = bench.run_all(binary, runs, period_ns, os.path.join(out, "mutant_0"), ["+mutant=0"], arguments.jobs)
    counts, failing = tally(results)
    show("no mutant", counts, failing, arguments.lines)
    verdict = 0
    if failing:
        print(f"FAIL late-sync: {len(failing)} of {len(runs)} runs on {arguments.rtl} did not pass")
        verdict = 1

    # Each mutant fails some seed. A batch of seeds at a time, so a caught mutant stops early.
    batch = len(runs) if arguments.every_seed else 2 * arguments.jobs * len(TESTS)
    for number, mutant in enumerate(mutants, 1):
        place = f"{mutant['file']}: {mutant['expression']} -> {mutant['mutant']}"
        results = {}
        for first in range(0, len(runs), batch):
            results.update(bench.run_all(binary, runs[first:first + batch], period_ns,
                                         os.path.join(out, f"mutant_{number}"), [f"+mutant={number}"],
                                         arguments.jobs))
            if any(result == "fail" for result, _ in results.values()):
                break
        counts, failing = tally(results)
        show(f"mutant {number}", counts, failing, arguments.lines)
        caught = any(result == "fail" for _, result, _ in failing)
        broken = [name for name, result, _ in failing if result in ("hang", "crash")]
        if broken:
            print(f"FAIL late-sync: mutant {number} ({place}): {len(broken)} runs did not end with a verdict")
            verdict = 1
        elif mutant["equivalent"] and caught:
            print(f"FAIL late-sync: mutant {number} ({place}) caught, though listed as equivalent")
            verdict = 1
        elif not mutant["equivalent"] and not caught:
            print(f"FAIL late-sync: mutant {number} ({place}) survived {len(results)} runs")
            verdict = 1
        else:
            print(f"mutant {number} ({place}): {'caught' if caught else 'equivalent, survived'}")

    print(f"{time.time() - started:.0f} s")
    if verdict == 0:
        print(f"PASS late-sync: {len(runs)} of {len(runs)} runs pass, {len(mutants)} mutants as listed")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
