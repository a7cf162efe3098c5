#!/usr/bin/env python3
# Liberty views against the routed layout

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

VIEWS = ["slow:func", "fast:func", "typical:func", "slow:shift", "fast:shift", "typical:shift"]
CODES = {"slow": "SS", "fast": "FF", "typical": "TT"}
COLUMNS = ["mode", "corner", "ports", "arc", "edge", "judged", "no arc", "worst port", "load fF", "view ps",
           "timer ps", "difference", "tolerance", "derates ps", "verdict"]


def view_file(rev, view):
    corner, mode = view.split(":")
    return f"build/{rev}/handoff/laiwu_ive_{mode}_{CODES[corner]}.lib"


def run_session(view, args, files, log_path, lock):
    """Run one OpenROAD session on a view, stream its progress and collect its verdicts."""
    environment = dict(os.environ, LIBERTY_VIEW=view, REV=args.rev, THREADS=str(args.threads))
    if files:
        environment["LIBERTY_FILES"] = " ".join(files)
    command = ["openroad", "-no_init", "-exit", "scripts/check_liberty.tcl"]
    result = {"view": view, "verdicts": {}, "rows": [], "failures": [], "status": None}
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            result["failures"].append(f"{view}: openroad did not start: {error}")
            return result

        # Stop the session when it runs past the time-out
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if not line.startswith("check_liberty:"):
                continue
            text = line[len("check_liberty:"):].strip()
            if text.startswith("row|"):
                result["rows"].append(text.split("|")[1:])
                continue
            match = re.match(r"verdict (\S+) (PASS|FAIL)$", text)
            if match:
                result["verdicts"][match.group(1)] = match.group(2)
            if text.startswith("FAIL"):
                result["failures"].append(text)
            with lock:
                print(f"check_liberty [{view}]: {text}", flush=True)
        process.wait()
        timer.cancel()
    result["status"] = process.returncode
    elapsed = time.time() - started
    if elapsed >= args.timeout:
        result["failures"].append(f"{view}: session stopped after the time-out of {args.timeout} s")
    with lock:
        print(f"check_liberty [{view}]: session ended with status {process.returncode} after {elapsed:.0f} s, "
              f"log {log_path}", flush=True)
    return result


def run_sessions(jobs, args):
    """Run (view, files, log) sessions, at most args.jobs at a time."""
    lock = threading.Lock()
    results = [None] * len(jobs)
    pending = list(enumerate(jobs))
    active = []
    while pending or active:
        while pending and len(active) < args.jobs:
            number, (view, files, log_path) = pending.pop(0)

            def work(number=number, view=view, files=files, log_path=log_path):
                results[number] = run_session(view, args, files, log_path, lock)

            thread = threading.Thread(target=work)
            thread.start()
            active.append(thread)
        time.sleep(1)
        active = [thread for thread in active if thread.is_alive()]

    # A session whose thread crashed counts as failed
    for number, result in enumerate(results):
        if result is None:
            results[number] = {"view": jobs[number][0], "verdicts": {}, "rows": [], "status": None,
                               "failures": [f"{jobs[number][0]}: session crashed"]}
    return results


def print_table(rows):
    widths = [max(len(str(row[i])) for row in [COLUMNS] + rows) for i in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def check(args):
    """Judge each hand-off view against the timer, one session a view."""
    log_dir = f"build/{args.rev}/liberty_check"
    os.makedirs(log_dir, exist_ok=True)
    views = args.views.split(",")
    jobs = [(view, None, f"{log_dir}/{view.replace(':', '_')}.log") for view in views]
    print(f"check_liberty: {len(views)} views of build/{args.rev}/handoff, {args.jobs} at a time", flush=True)
    results = run_sessions(jobs, args)

    # Each view needs its own verdict, a clean exit and at least one judged row
    failed = []
    rows = []
    for view, result in zip(views, results):
        expected = view_file(args.rev, view)
        verdict = result["verdicts"].get(expected)
        judged = sum(int(row[5]) for row in result["rows"] if row[5].isdigit())
        rows.extend(result["rows"])
        if verdict != "PASS" or result["status"] != 0 or judged == 0:
            failed.append(f"{view}: verdict {verdict or 'missing'}, status {result['status']}, {judged} arcs judged")
    print()
    print_table(rows)
    print()
    for result in results:
        for failure in result["failures"][:10]:
            print(f"check_liberty: {failure}")
    for line in failed:
        print(f"check_liberty: FAIL {line}")
    passed = len(views) - len(failed)
    print(f"check_liberty: {'PASS' if not failed else 'FAIL'}, {passed} of {len(views)} views within tolerance "
          f"(details in {log_dir})")
    return 0 if not failed else 1


def edit_group(text, pin, timing_type, edit):
    """Apply edit to the timing group of a pin with the given timing type; return the new text."""
    start = text.index(f'pin("{pin}")')
    end = text.index('\n    pin(', start)
    body = text[start:end]
    position = 0
    while True:
        opening = body.index("timing() {", position)
        depth = 0
        for index in range(opening, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = body[opening:index + 1]
        if f"timing_type : {timing_type};" in group:
            body = body[:opening] + edit(group) + body[index + 1:]
            return text[:start] + body + text[end:]
        position = index + 1


def shift_delay(group, load, change):
    """Move the cell_rise value at one table load by change ps."""
    match = re.search(r'(cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)"', group)
    loads = [float(value) for value in match.group(2).split(",")]
    values = [float(value) for value in match.group(3).split(",")]
    position = min(range(len(loads)), key=lambda i: abs(loads[i] - load))
    if abs(loads[position] - load) > 1e-4:
        raise ValueError(f"no table point at {load} fF")
    values[position] += change
    text = ",".join(f"{value:.5f}" for value in values)
    return group[:match.start(3)] + text + group[match.end(3):]


def self_test(args):
    """Build bad views and require the check to fail on each of them, and pass on the good ones."""
    work = f"build/{args.rev}/liberty_check/self_test"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    slow = view_file(args.rev, "slow:func")
    fast = view_file(args.rev, "fast:func")
    for path in (slow, fast):
        if not os.path.exists(path):
            print(f"check_liberty: self-test FAIL, no view {path} to start from")
            return 1
    with open(slow) as handle:
        slow_text = handle.read()

    # Bad views: one delay 20 ps off, one arc left out, the slow view in the fast place, a missing and a cut file
    bad_delay = f"{work}/delay_20ps.lib"
    with open(bad_delay, "w") as handle:
        handle.write(edit_group(slow_text, "r_valid", "rising_edge", lambda group: shift_delay(group, 23.04, 20.0)))
    missing_arc = f"{work}/setup_arc_missing.lib"
    with open(missing_arc, "w") as handle:
        handle.write(edit_group(slow_text, "q_valid", "setup_rising", lambda group: ""))
    swapped = f"{work}/slow_as_fast.lib"
    shutil.copy(slow, swapped)
    absent = f"{work}/absent.lib"
    cut = f"{work}/cut.lib"
    with open(cut, "w") as handle:
        handle.write(slow_text[:len(slow_text) // 2])
    print(f"check_liberty: self-test views in {work}: r_valid rise at 23.04 fF moved by +20 ps, q_valid setup "
          f"arc removed, the SS view in place of FF, a missing file and a file cut in half", flush=True)

    # Expected verdicts, each failure with the words that must name its cause
    expectations = [
        ("slow:func", slow, "PASS", None),
        ("slow:func", bad_delay, "FAIL", "r_valid rising_edge rise: view"),
        ("slow:func", missing_arc, "FAIL", "q_valid setup_rising rise: arc missing"),
        ("fast:func", fast, "PASS", None),
        ("fast:func", swapped, "FAIL", "difference"),
        ("slow:func", absent, "FAIL", "view missing"),
        ("slow:func", cut, "FAIL", "not parsed"),
    ]
    jobs = []
    for view in ["slow:func", "fast:func"]:
        files = [entry[1] for entry in expectations if entry[0] == view and entry[1] not in (absent, cut)]
        jobs.append((view, files, f"{work}/{view.replace(':', '_')}.log"))
    jobs.append(("slow:func", [absent, cut], f"{work}/unreadable.log"))
    results = run_sessions(jobs, args)

    # Compare each verdict with its expectation
    verdicts = {}
    failures = []
    for result in results:
        verdicts.update(result["verdicts"])
        failures.extend(result["failures"])
    wrong = 0
    for view, path, expected, cause in expectations:
        verdict = verdicts.get(path, "missing")
        reasons = [line for line in failures if line.startswith(f"FAIL {os.path.basename(path)}:")]
        named = cause is None or any(cause in line for line in reasons)
        good = verdict == expected and named
        wrong += not good
        reason = reasons[0] if reasons else ""
        print(f"check_liberty: self-test {view} {os.path.basename(path)}: expected {expected}, got {verdict}"
              f"{'' if named else ', cause not named'} -> {'ok' if good else 'WRONG'}  {reason}")
    print(f"check_liberty: self-test {'PASS' if wrong == 0 else 'FAIL'}, {len(expectations) - wrong} of "
          f"{len(expectations)} views judged as expected")
    return 0 if wrong == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rev", default=os.environ.get("REV", "base"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time, each about 3 GB")
    parser.add_argument("--views", default=",".join(VIEWS))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else check(args))


if __name__ == "__main__":
    main()
