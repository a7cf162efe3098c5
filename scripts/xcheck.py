#!/usr/bin/env python3
# Four-state reset check

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = "build/xcheck"
BENCH = "tests/xcheck/xcheck_tb.sv"
SRAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v"]
GATE_MODEL = "tests/unit/ICGx1_ASAP7_75t_R.sv"
TABLES = "tests/cases/tables"
SCENARIOS = ["power", "core", "ring"]
THREADS = 4
BUILD_SECONDS = 600
SIMULATION_SECONDS = 1500

# Liberty files of the slow corner in the three threshold flavours, named as the flow's setup names them
LIBERTY = [
    f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib{suffix}"
    for flavour in ["RVT", "LVT", "SLVT"]
    for group, date, suffix in [("SEQ", "220123", ""), ("AO", "211120", ".gz"), ("OA", "211120", ".gz"),
                                ("SIMPLE", "211120", ".gz"), ("INVBUF", "220122", ".gz")]
]

# Mutants for the self-test: file, text to replace, replacement, output that must turn unknown
MUTANTS = [

    # slot count behind a clock gate whose enable leaves the reset out
    ("gated_count", "rtl/ive_slot_queue.v",
     """    always @(posedge clk) begin
        if (reset)
            count <= (FILLED != 0) ? DEPTH : 7'd0;""",
     """    wire count_clock;

    ive_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (push || pop),
        .test_enable (1'b0),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock) begin
        if (reset)
            count <= (FILLED != 0) ? DEPTH : 7'd0;""",
     "q_ready"),

    # slot count without its reset
    ("count_reset", "rtl/ive_slot_queue.v",
     """        if (reset)
            count <= (FILLED != 0) ? DEPTH : 7'd0;
        else
            count <= count_next;""",
     """        count <= count_next;""",
     "q_ready"),
]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"xcheck: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Run a command into a log, giving its exit code, or None on a time-out
def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {seconds} s\n")
            return None
    return result.returncode


def tail(log, count=15):
    with open(log) as handle:
        return "".join(handle.readlines()[-count:])


def compile_bench(sources, output, log, defines=()):
    command = ["iverilog", "-g2012", "-o", output, "-s", "xcheck_tb"]
    command += [f"-D{name}" for name in defines]
    command += [BENCH] + sources
    code = run(command, log, BUILD_SECONDS)
    if code != 0:
        raise RuntimeError(f"compile failed ({code}), see {log}:\n{tail(log)}")
    return output


# Simulate one scenario and give its report lines, raising on anything but a clean pass
def simulate(program, scenario, log, seed, extra=()):
    started = time.time()
    code = run(["vvp", "-n", program, f"+scenario={scenario}", f"+seed={seed}", f"+tables={TABLES}"] + list(extra),
               log, SIMULATION_SECONDS)
    with open(log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.startswith("xcheck:") or "FAIL" in line]
    return code, text, lines, time.time() - started


def check_inputs(files, gate, netlist):
    for tool in ["iverilog", "vvp"] + (["yosys"] if gate else []):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    needed = files + SRAM_MODELS + [GATE_MODEL, BENCH] + [f"{TABLES}/{name}.hex" for name in ["rcp", "cdf", "dens", "log"]]
    if gate:
        needed.append(netlist)
    for path in needed:
        if not os.path.isfile(os.path.join(ROOT, path)):
            stop(f"missing {path}")


# Write cell models from the kit's Liberty, leaving the clock gate to its own model
def prepare_gate(netlist):
    kit = os.environ.get("FLOW_HOME")
    if not kit:
        raise RuntimeError("FLOW_HOME is not set")
    library = os.path.join(kit, "platforms/asap7/lib/NLDM")
    os.makedirs(f"{ROOT}/{BUILD}/kit", exist_ok=True)
    unpacked = []
    for name in LIBERTY:
        source = os.path.join(library, name)
        target = f"{BUILD}/kit/{name.removesuffix('.gz')}"
        if not os.path.isfile(source):
            raise RuntimeError(f"missing Liberty {source}")
        if not os.path.isfile(f"{ROOT}/{target}"):
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as packed, open(f"{ROOT}/{target}.part", "wb") as plain:
                shutil.copyfileobj(packed, plain)
            os.replace(f"{ROOT}/{target}.part", f"{ROOT}/{target}")
        unpacked.append(target)

    # Copy the netlist, since the flow may rewrite it meanwhile, without the routed netlist's fill, tap and
    # decap cells, which have no Liberty function and no pins
    physical = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$")
    dropped = 0
    with open(f"{ROOT}/{netlist}") as source, open(f"{ROOT}/{BUILD}/1_synth.v", "w") as copy:
        for line in source:
            if physical.match(line):
                dropped += 1
                continue
            copy.write(line)
    say(f"gate: copied {netlist} without {dropped} fill, tap and decap cells, writing cell models from {len(unpacked)} Liberty files")

    script = f"read_liberty -ignore_miss_func {' '.join(unpacked)}; opt_clean; write_verilog -noattr {BUILD}/cells.v"
    code = run(["yosys", "-q", "-p", script], f"{ROOT}/{BUILD}/cells.log", BUILD_SECONDS)
    if code != 0:
        raise RuntimeError(f"yosys failed ({code}):\n{tail(f'{ROOT}/{BUILD}/cells.log')}")
    with open(f"{ROOT}/{BUILD}/cells.v") as handle:
        if "module ICGx1_ASAP7_75t_R" in handle.read():
            raise RuntimeError("Liberty gave a clock gate model, expected none")

    say("gate: compiling")
    return compile_bench([f"{BUILD}/1_synth.v", f"{BUILD}/cells.v"] + SRAM_MODELS + [GATE_MODEL],
                         f"{BUILD}/gate.vvp", f"{ROOT}/{BUILD}/gate_compile.log", ["GATE"])


def normal_run(files, seed, gate, netlist):
    say("rtl: compiling")
    rtl = compile_bench(files + SRAM_MODELS + [GATE_MODEL], f"{BUILD}/rtl.vvp", f"{ROOT}/{BUILD}/rtl_compile.log")
    results = {}

    # Judge one simulation as it ends
    def job(view, program, scenario):
        log = f"{ROOT}/{BUILD}/{view}_{scenario}.log"
        say(f"{view} {scenario}: running")
        code, text, lines, seconds = simulate(program, scenario, log, seed)
        passed = code == 0 and "XCHECK PASS" in text and "XCHECK FAIL" not in text
        with print_lock:
            print(f"xcheck: {view} {scenario}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s"
                  f"{'' if code == 0 else f', exit {code}'}{', timed out' if code is None else ''}")
            for line in lines:
                print(f"    {line}")
            sys.stdout.flush()
        results[(view, scenario)] = passed

    # Run the RTL scenarios and the gate preparation side by side, then the gate scenarios
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = [pool.submit(job, "rtl", rtl, scenario) for scenario in SCENARIOS]
        if gate:
            try:
                program = prepare_gate(netlist)
            except RuntimeError as error:
                say(f"gate: FAIL {error}")
                results[("gate", "build")] = False
            else:
                futures += [pool.submit(job, "gate", program, scenario) for scenario in SCENARIOS]
        for future in futures:
            future.result()

    failed = [f"{view} {scenario}" for (view, scenario), passed in results.items() if not passed]
    if failed:
        stop(f"{', '.join(failed)}")
    say(f"PASS, {len(results)} runs without an unknown control output")


def self_test(files, seed):

    # Patch a copy of one RTL file and expect the run to stop on an unknown output
    def job(name, path, old, new, output):
        folder = f"{BUILD}/mutants/{name}"
        os.makedirs(f"{ROOT}/{folder}", exist_ok=True)
        with open(f"{ROOT}/{path}") as handle:
            text = handle.read()
        if text.count(old) != 1:
            say(f"self-test {name}: FAIL the text to patch in {path} is not found once")
            return False
        patched = f"{folder}/{os.path.basename(path)}"
        with open(f"{ROOT}/{patched}", "w") as handle:
            handle.write(text.replace(old, new))
        sources = [patched if source == path else source for source in files]
        try:
            program = compile_bench(sources + SRAM_MODELS + [GATE_MODEL], f"{folder}/rtl.vvp",
                                    f"{ROOT}/{folder}/compile.log")
        except RuntimeError as error:
            say(f"self-test {name}: FAIL {error}")
            return False
        say(f"self-test {name}: running with {path} patched")
        code, text, lines, seconds = simulate(program, "power", f"{ROOT}/{folder}/run.log", seed,
                                              ["+stop_on_unknown"])
        caught = code == 0 and "XCHECK FAIL" in text and re.search(rf"FAIL .*: {output} is [01xz]*[xz]", text)
        with print_lock:
            print(f"xcheck: self-test {name}: {'PASS' if caught else 'FAIL'}, the check "
                  f"{'failed' if 'XCHECK FAIL' in text else 'passed'} in {seconds:.0f} s, expected {output} unknown")
            for line in lines:
                print(f"    {line}")
            sys.stdout.flush()
        return bool(caught)

    with ThreadPoolExecutor(max_workers=min(THREADS, len(MUTANTS))) as pool:
        caught = list(pool.map(lambda mutant: job(*mutant), MUTANTS))
    if not all(caught):
        stop(f"self-test, {caught.count(False)} of {len(MUTANTS)} mutants not caught")
    say(f"self-test PASS, {len(MUTANTS)} of {len(MUTANTS)} mutants caught")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Four-state reset simulation of laiwu_ive")
    parser.add_argument("--self-test", action="store_true", help="run the RTL mutants and expect each to fail")
    parser.add_argument("--rtl-only", action="store_true", help="skip the gate netlist")
    parser.add_argument("--design", default="designs/base.json")
    parser.add_argument("--netlist", default="build/base/1_synth.v")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=BUILD, help="folder of the builds and logs, one for each run at a time")
    options = parser.parse_args()
    BUILD = options.work

    design = os.path.join(ROOT, options.design)
    if not os.path.isfile(design):
        stop(f"missing {options.design}")
    with open(design) as handle:
        files = json.load(handle)["files"]
    gate = not options.rtl_only and not options.self_test
    check_inputs(files, gate, options.netlist)
    os.makedirs(f"{ROOT}/{BUILD}", exist_ok=True)

    started = time.time()
    try:
        if options.self_test:
            self_test(files, options.seed)
        else:
            normal_run(files, options.seed, gate, options.netlist)
    except RuntimeError as error:
        stop(str(error))
    say(f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
