#!/usr/bin/env python3
# Pin identity between revisions

import argparse
import os
import re
import sys
import tempfile

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")


def read_pins(path):
    """Return each pin's name with its direction, use and shapes from a DEF's PINS section."""
    if not os.path.isfile(path):
        sys.exit(f"pins: FAIL, {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        sys.exit(f"pins: FAIL, {path} has no PINS section")
    declared = int(match.group(1))

    # Split the section into one statement a pin
    pins = {}
    for statement in match.group(2).split(";"):
        lines = [line.strip() for line in statement.strip().splitlines() if line.strip()]
        if not lines:
            continue
        start = PIN_START.match(lines[0])
        if not start:
            sys.exit(f"pins: FAIL, {path}: unread line '{lines[0]}'")
        name = start.group(1)
        body = " ".join([start.group(3)] + lines[1:])
        body = re.sub(r"\s+", " ", body).strip()
        if name in pins:
            sys.exit(f"pins: FAIL, {path}: pin {name} appears twice")
        pins[name] = body
    if len(pins) != declared:
        sys.exit(f"pins: FAIL, {path} declares {declared} pins and holds {len(pins)}")
    return pins


def read_lef_pins(path):
    """Return each pin's name with its direction, use and port shapes from a LEF abstract."""
    if not os.path.isfile(path):
        sys.exit(f"pins: FAIL, {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.S | re.M):
        name, body, end = match.groups()
        if end != name:
            sys.exit(f"pins: FAIL, {path}: pin {name} ends as {end}")
        if "DIRECTION" not in body or "LAYER" not in body or "RECT" not in body:
            sys.exit(f"pins: FAIL, {path}: pin {name} has no direction, layer or shape")
        if name in pins:
            sys.exit(f"pins: FAIL, {path}: pin {name} appears twice")
        pins[name] = re.sub(r"\s+", " ", body).strip()
    if not pins:
        sys.exit(f"pins: FAIL, {path} has no pins")
    return pins


def read_any(path):
    """Read a DEF's or a LEF abstract's pins, by the file's extension."""
    return read_lef_pins(path) if path.endswith(".lef") else read_pins(path)


def compare(base_path, final_path):
    """Return the differences between two views' pins, as lines."""
    base = read_any(base_path)
    final = read_any(final_path)
    problems = []
    for name in sorted(set(base) - set(final)):
        problems.append(f"{name} only in {base_path}")
    for name in sorted(set(final) - set(base)):
        problems.append(f"{name} only in {final_path}")
    for name in sorted(set(base) & set(final)):
        if base[name] != final[name]:
            problems.append(f"{name} differs: '{base[name]}' against '{final[name]}'")
    return len(base), problems


def self_test(base_path):
    """Show the check failing on a copy of the base view with one pin moved."""
    lef = base_path.endswith(".lef")
    with tempfile.TemporaryDirectory() as folder:
        moved = os.path.join(folder, "moved.lef" if lef else "moved.def")
        with open(base_path) as handle:
            text = handle.read()

        # Move the first signal pin by one database unit, or its first LEF shape by 0.001 um
        if lef:
            edited, count = re.subn(r"(RECT\s+)(-?[\d.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.001:g}",
                                    text, count=1)
        else:
            start = text.index("\nPINS ")
            section, count = re.subn(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)",
                                     lambda m: m.group(1) + str(int(m.group(2)) + 1), text[start:], count=1)
            edited = text[:start] + section
        if count != 1:
            sys.exit("pins: self-test FAIL, no placed pin to move")
        with open(moved, "w") as handle:
            handle.write(edited)
        _, problems = compare(base_path, moved)
        if not problems:
            sys.exit("pins: self-test FAIL, a moved pin was not found")
        print(f"pins: self-test, moved pin found: {problems[0][:100]}")
        print("pins: self-test PASS")


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two revisions' DEFs or LEF abstracts")
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        self_test(arguments.base)
        return

    count, problems = compare(arguments.base, arguments.final)
    for problem in problems:
        print(f"pins: {problem}")
    if problems:
        sys.exit(f"pins: FAIL, {len(problems)} of {count} pins differ")
    print(f"pins: PASS, {count} pins equal in name, net, direction, use, layer, shape and place")


if __name__ == "__main__":
    main()
