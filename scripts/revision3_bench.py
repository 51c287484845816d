#!/usr/bin/env python3
"""Revision 3's own bench checks: both revisions' benches crossed, and mutants of the changed lines."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

REVISION2_DESIGN = "design.json"
REVISION3_DESIGN = "eco/revision3/design.json"
REVISION3_SOURCES = "build/revision3"
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/asap7_sequential.sv"]
RUN_SECONDS = 120


def design_files(design, rtl):
    """RTL files of a design file, taken from the folder rtl."""
    with open(design) as handle:
        data = json.load(handle)
    files = [os.path.join(rtl, os.path.basename(path)) for path in data["files"]]
    return files, data["bench"]["plusargs"], data["clocks"][0]["period_ns"]


def build(work, sources, jobs):
    """Verilate and compile a bench. Return the binary, or None with the log's tail printed."""
    binary = os.path.join(work, "obj", "bench")
    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    stamp = os.path.join(work, "sources.sha")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    os.makedirs(work, exist_ok=True)

    # Our models of the kit's cells hold a comment that starts with "Verilator", which it reads as a pragma
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-BADVLTPRAGMA", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "lmu_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", "-j", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        print(f"build failed, see {log}:")
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        return None
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def run(binary, plusargs, period_ns, log, extra=()):
    """One run from the project's root. Return (verdict, error lines): pass, fail, hang or crash."""
    command = [binary, "+verilator+seed+1"] + plusargs.split() + list(extra) + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = None
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    # Verilator's own report follows the verdict
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if code is None:
        return "hang", errors
    if lines and lines[-1] == "BENCH PASS" and code == 0 and "BENCH FAIL" not in lines:
        return "pass", errors
    if "BENCH FAIL" in lines:
        return "fail", errors
    return "crash", errors or lines[-3:]


def run_all(binary, runs, period_ns, work, extra=(), jobs=4):
    """Every run of a list, a few side by side. Return {run name: (verdict, errors)}."""
    os.makedirs(os.path.join(work, "runs"), exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for plusargs in runs:
            name = run_name(plusargs)
            log = os.path.join(work, "runs", f"{name}.log")
            futures[pool.submit(run, binary, plusargs, period_ns, log, extra)] = name
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return {run_name(plusargs): results[run_name(plusargs)] for plusargs in runs}


# Cross-check

def cross_check(arguments):
    out = arguments.out
    revision3_rtl = arguments.revision3_rtl
    pairs = [
        ("revision 2 bench", "revision2_bench", REVISION2_DESIGN, "tb/lmu_tb.sv", revision3_rtl),
        ("revision 3 bench", "revision3_bench", REVISION3_DESIGN,
         os.path.join(REVISION3_SOURCES, "tb/lmu_tb.sv"), "rtl"),
    ]
    for path in [os.path.join(REVISION3_SOURCES, "patched"), os.path.join(revision3_rtl, "lmu_top.sv")]:
        if not os.path.exists(path):
            print(f"FAIL revision3-cross-check: {path} is missing (make revision3-sources)")
            return 1

    # Both builds side by side
    jobs = max(1, arguments.jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = []
        for title, folder, design, bench, rtl in pairs:
            files, runs, period_ns = design_files(design, rtl)
            builds.append(pool.submit(build, os.path.join(out, folder), MODELS + files + [bench], jobs))
        binaries = [future.result() for future in builds]

    failed_to_fail = []
    for (title, folder, design, bench, rtl), binary in zip(pairs, binaries):
        if binary is None:
            print(f"FAIL revision3-cross-check: the {title} could not be built")
            return 1
        files, runs, period_ns = design_files(design, rtl)
        results = run_all(binary, runs, period_ns, os.path.join(out, folder), jobs=arguments.jobs)
        print(f"{title} ({bench}) on {rtl}:")
        failing = 0
        for name, (verdict, errors) in results.items():
            print(f"  {verdict:5s} {name}")
            for line in errors[:arguments.lines]:
                print(f"          {line}")
            if len(errors) > arguments.lines:
                print(f"          ... {len(errors) - arguments.lines} more error lines")
            if verdict in ("hang", "crash"):
                print(f"FAIL revision3-cross-check: run {name} of the {title} did not end with a verdict")
                return 1
            failing += verdict == "fail"
        print(f"  {failing} of {len(results)} runs failed")
        if failing == 0:
            failed_to_fail.append(f"the {title} on {rtl}")
    if failed_to_fail:
        print(f"FAIL revision3-cross-check: every run passed for {' and for '.join(failed_to_fail)}")
        return 1
    print("PASS revision3-cross-check: each revision's bench fails on the other revision's RTL")
    return 0


# Mutants of the changed lines

def read_mutants(path):
    """Rows of FILE | LINE | EXPRESSION | MUTANT [| equivalent: REASON]."""
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(" | ")]
            if len(fields) not in (4, 5):
                raise ValueError(f"{path}:{number}: expected 4 or 5 fields")
            mutants.append({"file": fields[0], "line": fields[1], "expression": fields[2], "mutant": fields[3],
                            "equivalent": fields[4] if len(fields) == 5 else ""})
    return mutants


def write_schema(source, target, mutants):
    """Copy the RTL with every mutant behind a run-time choice, +mutant=N (0 for none)."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    by_file = {}
    for number, mutant in enumerate(mutants, 1):
        by_file.setdefault(mutant["file"], []).append((number, mutant))
    for name, entries in by_file.items():
        path = os.path.join(target, name)
        with open(path) as handle:
            lines = handle.read().split("\n")
        groups = {}
        for number, mutant in entries:
            matches = [index for index, line in enumerate(lines) if mutant["line"] in line]
            if len(matches) != 1:
                raise ValueError(f"{name}: the line '{mutant['line']}' is found {len(matches)} times")
            groups.setdefault((matches[0], mutant["expression"]), []).append((number, mutant["mutant"]))
        for (index, expression), choices in groups.items():
            pattern = r"(?<![\w'])" + re.escape(expression) + r"(?![\w])"
            if len(re.findall(pattern, lines[index])) != 1:
                raise ValueError(f"{name}: '{expression}' is not found exactly once in '{lines[index].strip()}'")
            selected = "".join(f"mutant == {number} ? ({text}) : " for number, text in choices)
            line = re.sub(pattern, lambda _: f"({selected}({expression}))", lines[index])

            # A parameter cannot depend on the choice, so it becomes a variable
            declaration = re.match(r"(\s*)localparam\s+(.*?)\s+(\w+)\s*=\s*(.*);\s*$", line)
            if declaration:
                indent, kind, signal, value = declaration.groups()
                line = f"{indent}{kind} {signal};\n{indent}assign {signal} = {value};"
            lines[index] = line
        header_end = next(index for index, line in enumerate(lines) if line.strip() == ");")
        lines.insert(header_end + 1, "\n  int mutant = 0;\n  initial void'($value$plusargs(\"mutant=%d\", mutant));")
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def mutation(arguments):
    out = arguments.out
    if not os.path.exists(os.path.join(REVISION3_SOURCES, "patched")):
        print("FAIL revision3-mutants: build/revision3 is not patched (make revision3-sources)")
        return 1
    try:
        mutants = read_mutants(arguments.list)
        write_schema(os.path.join(REVISION3_SOURCES, "rtl"), os.path.join(out, "rtl"), mutants)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL revision3-mutants: {error}")
        return 1
    if not mutants:
        print(f"FAIL revision3-mutants: {arguments.list} lists no mutant")
        return 1
    files, runs, period_ns = design_files(REVISION3_DESIGN, os.path.join(out, "rtl"))
    binary = build(out, MODELS + files + [os.path.join(REVISION3_SOURCES, "tb/lmu_tb.sv")], arguments.jobs)
    if binary is None:
        print("FAIL revision3-mutants: the bench could not be built")
        return 1

    # With no mutant on, every run must pass
    results = run_all(binary, runs, period_ns, os.path.join(out, "mutant_0"), ["+mutant=0"], arguments.jobs)
    broken = [f"{name} {verdict}" for name, (verdict, _) in results.items() if verdict != "pass"]
    if broken:
        print(f"FAIL revision3-mutants: with no mutant on, runs did not pass: {', '.join(broken)}")
        return 1
    print(f"no mutant: {len(results)} of {len(results)} runs pass")

    misses = []
    table = []
    for number, mutant in enumerate(mutants, 1):
        results = run_all(binary, runs, period_ns, os.path.join(out, f"mutant_{number}"), [f"+mutant={number}"],
                          arguments.jobs)
        caught = [name.split(",")[0].split("=")[1] for name, (verdict, _) in results.items() if verdict != "pass"]
        first = next((errors[0] for name, (verdict, errors) in results.items() if verdict != "pass" and errors), "")
        place = f"{mutant['file']}: {mutant['expression']} -> {mutant['mutant']}"
        if mutant["equivalent"]:
            verdict = "equivalent, survived" if not caught else "caught, though listed as equivalent"
            if caught:
                misses.append(number)
        else:
            verdict = f"caught by {' '.join(caught)}" if caught else "SURVIVED"
            if not caught:
                misses.append(number)
        table.append(f"{number:3d}  {place:58s} {verdict}")
        print(table[-1])
        if first:
            print(f"       {first}")
    with open(os.path.join(out, "mutants.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    listed = len(mutants) - sum(1 for mutant in mutants if mutant["equivalent"])
    if misses:
        print(f"FAIL revision3-mutants: mutants {', '.join(map(str, misses))} not as listed, "
              f"{listed - len(misses)} of {listed} caught")
        return 1
    print(f"PASS revision3-mutants: {listed} of {listed} mutants of the changed lines caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs side by side")
    sub = parser.add_subparsers(dest="command", required=True)
    cross = sub.add_parser("cross-check", help="each revision's bench on the other revision's RTL must fail")
    cross.add_argument("--out", default="build/revision3_bench/cross_check")
    cross.add_argument("--revision3-rtl", default=os.path.join(REVISION3_SOURCES, "rtl"),
                       help="the RTL that revision 2's bench runs on")
    cross.add_argument("--lines", type=int, default=4, help="error lines printed for each run")
    mutate = sub.add_parser("mutants", help="every mutant of the changed lines must be caught")
    mutate.add_argument("--list", default="tests/cases/revision3_mutants.txt")
    mutate.add_argument("--out", default="build/revision3_bench/mutants")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.command == "cross-check":
        return cross_check(arguments)
    return mutation(arguments)


if __name__ == "__main__":
    sys.exit(main())
