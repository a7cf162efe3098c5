#!/usr/bin/env python3
# Base and final revision results compared

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests/unit/ICGx1_ASAP7_75t_R.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram_256x128.v"]
STATUS_SUPERSEDED = 3

RESULT = re.compile(r"RESULT seq ([0-9a-f]{8}) word ([0-9a-f]{24}) cycle (\d+) checks (pass|fail)")
SUMMARY = re.compile(r"test (\w+): (\d+) quotes, (\d+) results, (\d+) cut by core resets, \d+ ring frames")
FIGURE = re.compile(r"FIGURE (\w+) (\S+)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# the scan script's cell model builder reports through this
scan_shift.fail = fail


def design(revision):
    return json.loads((ROOT / f"designs/{revision}.json").read_text())


def test_name(plusargs):
    found = re.search(r"\+test=(\w+)", plusargs)
    if not found:
        fail(f"no +test= in '{plusargs}'")
    return found.group(1)


def bench_runs():
    """Every bench test of either design, with the plusargs that each revision's design gives it."""
    runs = {}
    for revision in ("base", "final"):
        for plusargs in design(revision)["bench"]["plusargs"]:
            runs.setdefault(test_name(plusargs), {})[revision] = plusargs
    return runs


def plusargs_for(entry, revision):
    """A test's plusargs for a revision, taken from the other design where this one lacks the test."""
    if revision in entry:
        return entry[revision]
    other = next(iter(entry.values()))
    words = [word for word in other.split() if not word.startswith("+revision=")]
    return " ".join(words + [f"+revision={revision}"])


def first_period(revision):
    return design(revision)["clocks"][0]["period_ns"]


class Side:
    """One simulated design: a revision's RTL or a gate-level netlist, judged as a revision."""

    def __init__(self, label, revision, netlist, rtl_root, work, threads, cases):
        self.label = label
        self.cases = Path(cases).resolve()
        self.revision = revision
        self.netlist = Path(netlist).resolve() if netlist else None
        self.rtl_root = Path(rtl_root).resolve() if rtl_root else ROOT
        self.work = work / label
        self.threads = threads
        self.binary = self.work / "obj" / "bench"

    def describe(self):
        if self.netlist:
            return f"netlist {self.netlist}, judged as the {self.revision} revision"
        return f"{self.revision} revision RTL under {self.rtl_root}"

    def sources(self):
        data = design(self.revision)
        bench = [ROOT / name for name in data["bench"]["files"]]
        if self.netlist:
            models = scan_shift.cell_models(self.work.parent / "cells")
            _, cells, empty = scan_shift.read_netlist(self.netlist)
            defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
            defined |= {"ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeram_256x128"}
            missing = set(cells.values()) - defined
            if missing - empty:
                fail(f"no model for {', '.join(sorted(missing - empty))}")

            # give cells without function or pins (taps, fillers) empty modules
            stubs = self.work / "stubs.v"
            stubs.write_text("".join(f"module {cell}();\nendmodule\n" for cell in sorted(missing)))
            print(f"compare: {self.label}: {len(cells)} instances, {len(missing)} cell types stubbed", flush=True)
            return bench + [self.netlist, models, stubs, CLOCK_GATE_MODEL, *SRAM_MODELS], []
        rtl = [self.rtl_root / name for name in data["files"]]
        return bench + rtl + [CLOCK_GATE_MODEL, *SRAM_MODELS], data.get("defines", [])

    def build(self, timeout):
        self.work.mkdir(parents=True, exist_ok=True)
        sources, defines = self.sources()
        for path in sources:
            if not Path(path).exists():
                fail(f"{path} missing")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", design(self.revision)["bench"]["top"],
                   "-j", str(self.threads), "--Mdir", str(self.work / "obj"), "-o", "bench"]
        command += [f"+define+{name}" for name in defines] + [str(path) for path in sources]

        # rebuild only when the command or a source changed
        stamp = hashlib.sha256(" ".join(command).encode())
        for path in sources:
            stamp.update(Path(path).read_bytes())
        stamp_file = self.work / "build.stamp"
        if self.binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp.hexdigest():
            print(f"compare: {self.label}: build is up to date", flush=True)
            return
        started = time.time()
        print(f"compare: {self.label}: building {self.describe()}", flush=True)
        stamp_file.unlink(missing_ok=True)
        with open(self.work / "build.log", "w") as log:
            code = run(command, timeout, log, self.work)
        if code != 0 or not self.binary.exists():
            print(*(self.work / "build.log").read_text().splitlines()[-10:], sep="\n")
            fail(f"{self.label}: Verilator exited with {code}, see {self.work / 'build.log'}")
        stamp_file.write_text(stamp.hexdigest())
        print(f"compare: {self.label}: built in {time.time() - started:.0f} s", flush=True)

    def simulate(self, test, plusargs, timeout):
        """Run one test and return its log text and exit code, the code "timeout" when it was stopped."""
        log_path = self.work / f"{test}.log"
        words = plusargs.split() + [f"+cases={self.cases}", "+log_results", "+error_limit=1000000",
                                    f"+period_ns={first_period(self.revision)}"]
        started = time.time()
        with open(log_path, "w") as log:
            code = run([str(self.binary), *words], timeout, log, self.work)
        seconds = time.time() - started
        text = log_path.read_text(errors="replace")
        print(f"compare: {self.label} {test}: exit {code} after {seconds:.0f} s, "
              f"{text.count(chr(10) + 'RESULT ')} results logged", flush=True)
        return text, code, seconds


def run(command, timeout, log, folder):
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        fail(f"{command[0]} not found")

    # stop the whole process group on a time-out
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.write(f"\ncompare: killed after {timeout:.0f} s\n")
        return "timeout"


def read_log(text, code):
    """The results of one run by sequence number, its summary, verdict and figures, and its faults."""
    problems = []
    results = {}
    summary = None
    passed = failed = False
    figures = {}
    for line in text.splitlines():
        if line.startswith("RESULT"):
            match = RESULT.fullmatch(line.strip())
            if not match:
                problems.append(f"unparsed log line '{line[:80]}'")
                continue
            sequence, word, cycle, checks = match.groups()
            if sequence in results:
                problems.append(f"sequence {sequence} logged twice")
            if int(word, 16) >> 64 != int(sequence, 16):
                problems.append(f"sequence {sequence} logged with the word of {int(word, 16) >> 64:08x}")
            results[sequence] = (int(word, 16), int(cycle), checks == "pass")
        elif SUMMARY.match(line):
            summary = SUMMARY.match(line).groups()
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        elif line.startswith(("%Error", "%Fatal")):
            problems.append(f"simulator: {line[:100]}")
        elif FIGURE.match(line):
            name, value = FIGURE.match(line).groups()
            figures[name] = value
    if code != 0:
        problems.append(f"simulator exit {code}")
    if summary is None:
        problems.append("no summary line, the run stopped early")
    elif int(summary[2]) != len(results):
        problems.append(f"the bench counted {summary[2]} results but {len(results)} were logged")
    verdict = "FAIL" if failed else "PASS" if passed else "none"
    if verdict == "none":
        problems.append("no BENCH PASS or BENCH FAIL line")
    elif verdict == "FAIL":
        problems.append("the bench failed")
    return results, verdict, figures, problems


def fields(word):
    return {"sequence": word >> 64, "sigma": word >> 32 & 0xFFFFFFFF, "status": word >> 29 & 7,
            "passes": word >> 24 & 0x1F, "key": word >> 12 & 0xFFF, "zero": word & 0xFFF}


def compare(test, base_run, final_run, final_supersedes):
    """Compare two runs of one test by sequence number and give the table row and every fault found."""
    base, base_verdict, _, base_problems = read_log(*base_run)
    final, final_verdict, figures, final_problems = read_log(*final_run)
    problems = [f"base run: {text}" for text in base_problems] + [f"final run: {text}" for text in final_problems]
    row = {"test": test, "results": len(base), "final_results": len(final), "equal": 0, "superseded": 0,
           "legal": 0, "mismatches": 0, "base": base_verdict, "final": final_verdict, "figures": figures}
    if len(base) != len(final):
        problems.append(f"{len(base)} base results against {len(final)} final results")
    for sequence in sorted(set(base) - set(final)):
        problems.append(f"sequence {sequence} has a base result only")
        row["mismatches"] += 1
    for sequence in sorted(set(final) - set(base)):
        problems.append(f"sequence {sequence} has a final result only")
        row["mismatches"] += 1

    for sequence in sorted(set(base) & set(final)):
        base_word, _, _ = base[sequence]
        final_word, final_cycle, final_checked = final[sequence]
        older, newer = fields(base_word), fields(final_word)
        if older["status"] == STATUS_SUPERSEDED:
            problems.append(f"sequence {sequence}: the base run produced the superseded status")
            row["mismatches"] += 1
            continue
        if newer["status"] == STATUS_SUPERSEDED and final_supersedes:

            # The token is the base's until it retires, so it retires at an exit that the base also made.
            row["superseded"] += 1
            same_quote = all(older[name] == newer[name] for name in ("sequence", "key", "zero"))
            legal = same_quote and newer["sigma"] == 0 and 1 <= newer["passes"] <= older["passes"]
            if legal and final_checked:
                row["legal"] += 1
            else:
                reason = "outside the window, as the bench judged it" if legal else "not the base quote's fields"
                problems.append(f"sequence {sequence}: superseded result {final_word:024x} at cycle {final_cycle} "
                                f"{reason} (base {base_word:024x})")
            continue
        if final_word == base_word:
            row["equal"] += 1
        else:
            row["mismatches"] += 1
            problems.append(f"sequence {sequence}: final {final_word:024x} at cycle {final_cycle}, "
                            f"base {base_word:024x}")
    return row, problems


def print_table(rows):
    print(f"{'test':14s} {'results':>8s} {'equal':>7s} {'superseded':>11s} {'legal':>7s} {'mismatches':>11s} "
          f"{'base':>6s} {'final':>6s}")
    for row in rows:
        results = str(row["results"])
        if row["final_results"] != row["results"]:
            results = f"{row['results']}/{row['final_results']}"
        print(f"{row['test']:14s} {results:>8s} {row['equal']:7d} {row['superseded']:11d} {row['legal']:7d} "
              f"{row['mismatches']:11d} {row['base']:>6s} {row['final']:>6s}")


def report(rows, all_problems):
    print_table(rows)
    for test, problems in all_problems:
        for text in problems[:10]:
            print(f"compare: {test}: {text}")
        if len(problems) > 10:
            print(f"compare: {test}: {len(problems) - 10} more")
    failed = any(problems for _, problems in all_problems)
    return failed


def compare_sides(base_side, final_side, tests, timeout):
    """Build both sides, run every test on each and compare; return the rows and faults."""
    runs = bench_runs()
    unknown = set(tests) - set(runs)
    if unknown:
        fail(f"no bench test named {', '.join(sorted(unknown))}")
    base_side.build(timeout)
    final_side.build(timeout)

    # run the tests, as many at once as threads
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=base_side.threads) as pool:
        for test in tests:
            for side in (base_side, final_side):
                jobs[test, side.label] = pool.submit(side.simulate, test, plusargs_for(runs[test], side.revision),
                                                     timeout)
    rows = []
    all_problems = []
    for test in tests:
        base_text, base_code, _ = jobs[test, base_side.label].result()
        final_text, final_code, _ = jobs[test, final_side.label].result()
        row, problems = compare(test, (base_text, base_code), (final_text, final_code),
                                final_side.revision == "final")
        rows.append(row)
        all_problems.append((test, problems))
    return rows, all_problems


def self_test(base_side, final_side, timeout):
    """Break copies of one test's final log and expect each to fail for its reason."""
    test = "supersede"
    rows, problems = compare_sides(base_side, final_side, [test], timeout)
    if report(rows, problems):
        fail("the unbroken logs already fail")
    base_text = (base_side.work / f"{test}.log").read_text()
    final_text = (final_side.work / f"{test}.log").read_text()
    lines = final_text.splitlines(keepends=True)
    kept = [number for number, line in enumerate(lines) if line.startswith("RESULT")
            and fields(int(RESULT.fullmatch(line.strip()).group(2), 16))["status"] != STATUS_SUPERSEDED]
    superseded = [number for number, line in enumerate(lines) if line.startswith("RESULT") and number not in kept]
    if not kept or not superseded:
        fail(f"the {test} run gives no kept or no superseded result to break")

    def replaced(number, text):
        return "".join(lines[:number] + [text] + lines[number + 1:])

    def with_word(number, change):
        match = RESULT.fullmatch(lines[number].strip())
        word = change(int(match.group(2), 16))
        return replaced(number, lines[number].replace(match.group(2), f"{word:024x}"))

    middle = kept[len(kept) // 2]
    late = superseded[len(superseded) // 2]
    summary = next(number for number, line in enumerate(lines) if SUMMARY.match(line))
    broken = [
        ("context of a kept result moved to the next context", with_word(middle, lambda word: word ^ 1 << 13),
         "final"),
        ("sigma of a kept result off by one code", with_word(middle, lambda word: word ^ 1 << 32), "final"),
        ("one result line dropped", replaced(middle, ""), "base results against"),
        ("one result line cut short", replaced(middle, lines[middle][:40] + "\n"), "unparsed"),
        ("a superseded result that the bench found outside the window",
         replaced(late, lines[late].replace("checks pass", "checks fail")), "outside the window"),
        ("a superseded result with more passes than the base quote made",
         with_word(late, lambda word: word | 0x1F << 24), "not the base quote's fields"),
        ("a kept result turned into a superseded one on another side",
         with_word(middle, lambda word: (word & ~(0xFFFFFFFF << 32 | 7 << 29 | 1 << 12)) | STATUS_SUPERSEDED << 29
                   | (~word & 1 << 12) | 1 << 24), "not the base quote's fields"),
        ("the summary line and the verdict cut off, as in a crash", "".join(lines[:summary]), "stopped early"),
    ]
    caught = 0
    for what, text, expected in broken:
        row, problems = compare(test, (base_text, 0), (text, 0), True)
        hit = any(expected in problem for problem in problems)
        caught += hit
        print(f"compare: self-test, {what}: {len(problems)} faults, "
              f"{'caught' if hit else 'MISSED'}{': ' + problems[0] if problems else ''}")
    print(f"compare: self-test caught {caught} of {len(broken)} broken logs")
    return caught == len(broken)


def main():
    parser = argparse.ArgumentParser(description="Run every bench test on two designs and compare their results")
    parser.add_argument("--base", default="rtl", help="'rtl' or a gate-level netlist of the base revision")
    parser.add_argument("--final", default="rtl", help="'rtl' or a gate-level netlist of the final revision")
    parser.add_argument("--final-revision", choices=("base", "final"), default="final",
                        help="the revision that the second design is judged as, base to hold a base netlist "
                             "to the base RTL")
    parser.add_argument("--final-rtl", help="another tree that holds the final revision's RTL files")
    parser.add_argument("--tests", help="comma-separated tests, default every test of both designs")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"), help="the bench programs")
    parser.add_argument("--work", default=str(ROOT / "build/compare"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and each run")
    parser.add_argument("--self-test", action="store_true",
                        help="break copies of the final run's log and expect each to fail")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    started = time.time()
    try:
        netlists = arguments.base != "rtl" or arguments.final != "rtl"
        for tool in ["verilator"] + (["yosys"] if netlists else []):
            if not shutil.which(tool):
                fail(f"{tool} not found")
        base_side = Side("base", "base", None if arguments.base == "rtl" else arguments.base, None, work,
                         arguments.threads, arguments.cases)
        final_side = Side("final", arguments.final_revision, None if arguments.final == "rtl" else arguments.final,
                          arguments.final_rtl, work, arguments.threads, arguments.cases)
        print(f"compare: base side is the {base_side.describe()}")
        print(f"compare: final side is the {final_side.describe()}")
        if arguments.self_test:
            passed = self_test(base_side, final_side, arguments.timeout)
            print("COMPARE SELF-TEST PASS" if passed else "COMPARE SELF-TEST FAIL")
            sys.exit(0 if passed else 1)
        tests = arguments.tests.split(",") if arguments.tests else list(bench_runs())
        rows, all_problems = compare_sides(base_side, final_side, tests, arguments.timeout)
    except Failure as failure:
        print(f"compare: {failure}")
        print("COMPARE FAIL")
        sys.exit(1)
    failed = report(rows, all_problems)
    workload = next((row for row in rows if row["test"] == "workload"), None)
    if workload and workload["figures"]:
        print(f"compare: final side workload, cycles_per_quote {workload['figures'].get('cycles_per_quote')}, "
              f"iterations_per_quote {workload['figures'].get('iterations_per_quote')}, "
              f"{workload['superseded']} of {workload['final_results']} results superseded")
    print(f"compare: {time.time() - started:.0f} s")
    print("COMPARE FAIL" if failed else "COMPARE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
