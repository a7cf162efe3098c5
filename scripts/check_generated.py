#!/usr/bin/env python3
"""Generated files against their generators."""

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATORS = [
    ("model/ive_tables.py", [], "tests/cases/tables"),
    ("model/ive_cases.py", ["--out"], "tests/cases"),
]


def compare(generated, committed):
    """Return the files that differ or exist on one side only."""
    differing = []
    for folder, _, names in os.walk(generated):
        for name in names:
            fresh = os.path.join(folder, name)
            relative = os.path.relpath(fresh, generated)
            kept = os.path.join(committed, relative)
            if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                differing.append(relative)
    return differing


def main():
    failed = False
    for generator, options, folder in GENERATORS:
        script = os.path.join(ROOT, generator)
        if not os.path.exists(script):
            print(f"FAIL {generator}: generator missing")
            failed = True
            continue

        # regenerate into a scratch folder and compare
        with tempfile.TemporaryDirectory() as scratch:
            run = subprocess.run([sys.executable, script, *options, scratch], cwd=ROOT, capture_output=True, text=True)
            if run.returncode:
                print(f"FAIL {generator}: exit {run.returncode}\n{run.stderr[-2000:]}")
                failed = True
                continue
            differing = compare(scratch, os.path.join(ROOT, folder))
            if not os.listdir(scratch):
                print(f"FAIL {generator}: wrote nothing")
                failed = True
            elif differing:
                print(f"FAIL {generator}: {len(differing)} files differ from {folder}, first {differing[:5]}")
                failed = True
            else:
                print(f"pass {generator}: {folder} matches")
    print("GENERATED FAIL" if failed else "GENERATED PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
