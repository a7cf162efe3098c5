#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tests/unit/ICGx1_ASAP7_75t_R.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram_256x128.v"]
CHAINS = 16
RING_CHAIN = 15
SPARE_PREFIX = "spare_"
SNAPSHOTS = 16
FLUSH = 96

# Same Liberty files as the flow reads for a corner, the slow one here
LIBERTY_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_FILES = [
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

BENCH = """`timescale 1ns/1ps
module scan_bench;
    reg clk = 0;
    reg ring_clk = 0;
    reg scan_en = 1;
    reg rst_n = 0;
    reg ring_rst_n = 0;
    reg q_valid = 0;
    reg [95:0] q_data = 0;
    reg r_ready = 0;
    reg ring_in_valid = 0;
    reg [7:0] ring_in_data = 0;
    reg [15:0] scan_in = 0;
    wire q_ready;
    wire r_valid;
    wire [95:0] r_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [15:0] scan_out;
    reg [15:0] pattern [0:@cycles@-1];
    integer cycle;
    integer stream;
    integer snapshots;

    laiwu_ive dut (
        .clk(clk), .rst_n(rst_n), .q_valid(q_valid), .q_data(q_data), .q_ready(q_ready),
        .r_valid(r_valid), .r_data(r_data), .r_ready(r_ready),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Offset ring_clk by 2 ns, since the clocks are asynchronous
    always #5 clk = !clk;
    initial begin
        #2;
        forever #5 ring_clk = !ring_clk;
    end

    // Write every flop's QN in chain order
    task snapshot;
        begin
@snapshot@
        end
    endtask

    // Drive a pattern word and random functional inputs and resets at 1 ns, sample at 4 ns
    initial begin
        $readmemh("pattern.hex", pattern);
        stream = $fopen("scan_out.txt", "w");
        snapshots = $fopen("snapshots.txt", "w");
        for (cycle = 0; cycle < @cycles@; cycle = cycle + 1) begin
            #1;
            scan_in = pattern[cycle];
            {rst_n, ring_rst_n, q_valid, r_ready, ring_in_valid} = $random;
            q_data = {$random, $random, $random};
            ring_in_data = $random;
            #3;
            $fwrite(stream, "%b\\n", scan_out);
            if (cycle >= @cycles@ - @snapshots@) snapshot;
            if (cycle % 256 == 0) $display("bench: cycle %0d of @cycles@", cycle);
            #6;
        end
        $fclose(stream);
        $fclose(snapshots);
        $display("bench: done");
        $finish;
    end
endmodule
"""


def fail(message):
    print(f"scan: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            fail(f"{path}:{number}: unparsed line '{line}'")

        # Drop the database's escapes, the netlist escapes the whole name instead
        name = fields[1].replace("\\", "")
        if name in seen:
            fail(f"{path}:{number}: {name} listed twice")
        seen.add(name)
        chains[int(fields[0])].append(name)
    for index, chain in enumerate(chains):
        if not chain:
            fail(f"chain {index} is empty in {path}")
    return chains


def read_netlist(path):
    """Return instance name to cell type, and the types that have no pins connected."""
    cells = {}
    empty = set()
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = cell
        if not pins.strip():
            empty.add(cell)
    return text, cells, empty


def cell_models(work):
    models = work / "cells.v"
    if models.exists():
        return models

    # Unpack the Liberty files, since Yosys reads plain text
    liberty = work / "liberty"
    liberty.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    plain = []
    for vt in LIBERTY_FLAVOURS.values():
        for pattern in LIBERTY_FILES:
            source = kit / pattern.format(vt=vt)
            if not source.exists():
                fail(f"Liberty file {source} missing (is FLOW_HOME set?)")
            target = liberty / source.name.removesuffix(".gz")
            if source.suffix == ".gz":
                with gzip.open(source, "rb") as packed, open(target, "wb") as unpacked:
                    shutil.copyfileobj(packed, unpacked)
            else:
                shutil.copyfile(source, target)
            plain.append(target)

    # Turn each cell's function into a module. Clock gates have none and are left out for the unit model.
    print(f"scan: building cell models from {len(plain)} Liberty files")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    partial = work / "cells.v.partial"
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", f"{commands}write_verilog -noattr {partial}"], 600)
    partial.rename(models)
    return models


def run(command, timeout, log=None, folder=None):
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT if log else None,
                                   start_new_session=True)
    except FileNotFoundError:
        fail(f"{command[0]} not found")

    # Stop the whole process group on a time-out, since iverilog leaves its compiler running otherwise
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{command[0]} timed out after {timeout:.0f} s")
    if code != 0:
        if log:
            print(*Path(log.name).read_text().splitlines()[:10], sep="\n")
        fail(f"{command[0]} exited with {code}")


def write_bench(path, chains, cycles):
    lines = []
    for chain in chains:
        flops = ",\n".join(f"                dut.\\{name} .QN" for name in chain)
        lines.append(f'            $fwrite(snapshots, "%b\\n", {{\n{flops}\n            }});')
    bench = BENCH.replace("@snapshot@", "\n".join(lines))
    path.write_text(bench.replace("@cycles@", str(cycles)).replace("@snapshots@", str(SNAPSHOTS)))


def check_chain(index, chain, pattern, stream, snapshots, cycles):
    """Return the chain's report line and whether it passed."""
    length = len(chain)
    applied = "".join(format(word >> index & 1, "d") for word in pattern)
    inverted = applied.translate(str.maketrans("01", "10"))
    sampled = "".join(line[CHAINS - 1 - index] for line in stream)
    problems = []

    # Expect the input back after one cycle per flop, inverted once per flop
    filled = sampled[length:]
    if set(filled) - {"0", "1"}:
        problems.append(f"{sum(bit not in '01' for bit in filled)} X or Z samples")
    if filled != (inverted if length % 2 else applied)[:cycles - length]:
        delays = [delay for delay in range(cycles - FLUSH // 2)
                  if sampled[delay:] == (inverted if delay % 2 else applied)[:cycles - delay]]
        problems.append(f"scan_out follows scan_in after {delays[0]} cycles" if delays else "scan_out matches no delay")

    # Expect flop p to hold the bit applied p + 1 edges before each snapshot, inverted p + 1 times
    misplaced = []
    for position, name in enumerate(chain):
        for number, snapshot in enumerate(snapshots):
            cycle = cycles - SNAPSHOTS + number
            expected = int(applied[cycle - 1 - position]) ^ (position + 1) % 2
            if snapshot[index][position] != str(expected):
                misplaced.append(name)
                break
    if misplaced:
        problems.append(f"{len(misplaced)} flops hold a wrong or unknown bit, first {misplaced[0]}")

    clock = "ring_clk" if index == RING_CHAIN else "clk"
    verdict = "PASS" if not problems else "FAIL: " + "; ".join(problems)
    return f"chain {index:2d} {clock:8s} length {length:5d} cycles {cycles:5d} {verdict}", not problems


def check(netlist, chain_file, work, timeout, seed):
    """Simulate shifting through every chain and return the numbers of the chains that failed."""
    started = time.time()
    work.mkdir(parents=True, exist_ok=True)
    for path in [netlist, chain_file, CLOCK_GATE_MODEL, *SRAM_MODELS]:
        if not Path(path).exists():
            fail(f"{path} missing")
    for tool in ["yosys", "iverilog", "vvp"]:
        if not shutil.which(tool):
            fail(f"{tool} not found")

    # Read the chains and hold them against the netlist's flops
    print(f"scan: reading {chain_file} and {netlist}")
    chains = read_chains(chain_file)
    _, cells, empty = read_netlist(netlist)
    # Spare flops (spare_*) are on the clock tree but on no chain, by the specification's section Spare cells
    flops = {name for name, cell in cells.items() if re.match(r"(SDF|DFF|DHL|DLL)", cell)}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    flops -= spares
    print(f"scan: {len(spares)} spare flops ({SPARE_PREFIX}*) left out, since they are on no chain")
    listed = {name for chain in chains for name in chain}
    if listed - flops:
        fail(f"{len(listed - flops)} chain file entries are no flop of the netlist, first {min(listed - flops)}")
    if flops - listed:
        fail(f"{len(flops - listed)} flops are on no chain, first {min(flops - listed)}")
    print(f"scan: {len(flops)} flops in {CHAINS} chains, {len(cells)} instances")

    # Give each type without a model an empty module, if no instance of it has pins
    models = cell_models(work)
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    defined |= {"ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeram_256x128"}
    missing = set(cells.values()) - defined
    if missing - empty:
        fail(f"no model for {', '.join(sorted(missing - empty))}")
    stubs = work / "stubs.v"
    stubs.write_text("".join(f"module {cell}();\nendmodule\n" for cell in sorted(missing)))

    # Write the pattern and the bench
    cycles = max(len(chain) for chain in chains) + FLUSH
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    write_bench(work / "scan_bench.v", chains, cycles)
    for name in ["scan_out.txt", "snapshots.txt"]:
        (work / name).unlink(missing_ok=True)

    # Compile and simulate
    print(f"scan: compiling {len(cells)} instances")
    sources = [work / "scan_bench.v", Path(netlist).resolve(), models, stubs, CLOCK_GATE_MODEL, *SRAM_MODELS]
    with open(work / "iverilog.log", "w") as log:
        run(["iverilog", "-g2012", "-s", "scan_bench", "-o", str(work / "scan_bench.vvp"), *map(str, sources)],
            timeout, log)
    print(f"scan: simulating {cycles} cycles on clk and ring_clk, compiled in {time.time() - started:.0f} s")
    remaining = max(timeout - (time.time() - started), 1)
    with open(work / "vvp.log", "w") as log:
        run(["vvp", "-n", str(work / "scan_bench.vvp")], remaining, log, work)
    if "ERROR" in (work / "vvp.log").read_text() or not (work / "snapshots.txt").exists():
        fail(f"the bench failed, see {work / 'vvp.log'}")

    # Compare every chain
    stream = (work / "scan_out.txt").read_text().split()
    words = (work / "snapshots.txt").read_text().split()
    if len(stream) != cycles or len(words) != CHAINS * SNAPSHOTS:
        fail("the bench output is incomplete")
    snapshots = [words[number * CHAINS:(number + 1) * CHAINS] for number in range(SNAPSHOTS)]
    failed = []
    for index, chain in enumerate(chains):
        line, passed = check_chain(index, chain, pattern, stream, snapshots, cycles)
        print(line)
        if not passed:
            failed.append(index)
    print(f"scan: {time.time() - started:.0f} s")
    return failed


def break_copies(netlist, chain_file, folder):
    """Skip a flop of chain 3 in a netlist copy and swap two flops of chain 9 in a chain file copy."""
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_file)
    text, _, _ = read_netlist(netlist)

    # Reconnect SI of the middle flop of chain 3 to the net that feeds SI of the flop before it
    skipped = chains[3][len(chains[3]) // 2 - 1]
    target = chains[3][len(chains[3]) // 2]
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") in (skipped, target):
            found[match.group(2).lstrip("\\")] = match
    if len(found) != 2:
        fail("self-test found no flops to break")
    match = found[target]
    skipped_input = re.search(r"\.SI\([^()]*\)", found[skipped].group(3)).group(0)
    pins = re.sub(r"\.SI\([^()]*\)", lambda _: skipped_input, match.group(3))
    broken_netlist = folder / "broken.v"
    broken_netlist.write_text(text[:match.start(3)] + pins + text[match.end(3):])
    print(f"scan: self-test skips {skipped} in chain 3 of {broken_netlist}")

    # Swap two neighbours in chain 9
    middle = len(chains[9]) // 2
    chains[9][middle], chains[9][middle + 1] = chains[9][middle + 1], chains[9][middle]
    broken_chains = folder / "broken_chains.txt"
    broken_chains.write_text("".join(f"{index} {name}\n" for index, chain in enumerate(chains) for name in chain))
    print(f"scan: self-test swaps {chains[9][middle]} and {chains[9][middle + 1]} in chain 9 of {broken_chains}")
    return broken_netlist, broken_chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default=str(ROOT / "build/scan_check"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="break copies of the inputs and expect exactly those chains to fail")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()

    if not arguments.self_test:
        failed = check(arguments.netlist, arguments.chains, work, arguments.timeout, arguments.seed)
        print("SCAN SHIFT PASS" if not failed else f"SCAN SHIFT FAIL: chains {' '.join(map(str, failed))}")
        sys.exit(1 if failed else 0)

    # Run on broken copies, which must fail on chains 3 and 9 alone
    broken_netlist, broken_chains = break_copies(arguments.netlist, arguments.chains, work / "self_test")
    failed = check(broken_netlist, broken_chains, work / "self_test", arguments.timeout, arguments.seed)
    print(f"scan: self-test failed chains {failed}, expected [3, 9]")
    print("SCAN SHIFT SELF-TEST PASS" if failed == [3, 9] else "SCAN SHIFT SELF-TEST FAIL")
    sys.exit(0 if failed == [3, 9] else 1)


if __name__ == "__main__":
    main()
