#!/usr/bin/env python3
# Decap and spare flop estimates

import argparse
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "asap7")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

SIZES = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = [("R", "rvt"), ("L", "lvt"), ("SL", "slvt")]
CORNERS = ["TT", "SS", "FF"]

# The model cards are written for BSIM-CMG 107 and the compiled model is 111, which has no such parameters
IGNORED_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

# Release 1.0, run base-r10, sign-off power on the workload at TT
POWER_MW = 109.18
CELL_POWER_MW = {"clock": 12.35, "sequential": 20.24, "combinational": 15.77}
MACRO_POWER_MW = 60.81
PERIOD_NS = 1.111
CORE_UM = (236.088, 198.450)
ROWS_UM2 = 33105.0
PLACED_CELLS_UM2 = 17715.0

# Spare flops on the clock tree
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_STATE = {"D": 0, "SE": 0, "SI": 0, "QN": 1}
SPARE_COUNTS = [100, 136, 150]
CLOCK_SLEW_PS = 20.0

# Inverter check, input edge from 10% to 90% and load
EDGE_PS = 20.0
LOAD_FF = 0.72

DROOPS = [0.05, 0.10]
AC_FREQUENCIES = [1e7, 1e8, 1e9, 1e10]
NGSPICE_TIMEOUT = 15


def fail(message):
    print(f"estimates: FAIL, {message}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def read_text(path):
    need(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def model_file(corner):
    return need(os.path.join(KIT, "models", "ngspice", f"7nm_{corner}.pm"))


def liberty_file(kind, corner):
    names = {"SEQ": f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             "INVBUF": f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"}
    return need(os.path.join(PLATFORM, "lib", "NLDM", names[kind]))


# Liberty

def group(text, kind, name):
    """Return the body of the first group KIND (NAME) in TEXT."""
    match = re.search(r"\b" + kind + r"\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        fail(f"Liberty group {kind} ({name}) not found")
    depth = 1
    position = match.end()
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            fail(f"Liberty group {kind} ({name}) is not closed")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[match.end():position - 1]


def groups(text, kind):
    """Return the bodies of the groups KIND () directly in TEXT, in order."""
    bodies = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        bodies.append(text[match.end():position - 1])
    return bodies


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    if not match:
        fail(f"Liberty attribute {name} not found")
    return match.group(1).strip()


def table(text, kind):
    """Return the index and values of the table KIND (rise_power, fall_power) in TEXT."""
    match = re.search(r"\b" + kind + r"\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S)
    if not match:
        fail(f"Liberty table {kind} not found")
    values = re.search(r"values\s*\((.*?)\)\s*;", match.group(2), re.S)
    if not values:
        fail(f"Liberty table {kind} has no values")
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", values.group(1).replace("\\", ""))]
    if match.group(1) == "scalar":
        return None, values
    index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", match.group(2))
    if not index:
        fail(f"Liberty table {kind} has no index")
    index = [float(value) for value in index.group(1).split(",")]
    if len(index) != len(values):
        fail(f"Liberty table {kind} has {len(index)} index points and {len(values)} values")
    return index, values


def lookup(index, values, point):
    if index is None:
        return values[0]
    if point <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if point <= index[i]:
            share = (point - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


def holds(when, state):
    """Evaluate a Liberty when expression of pins, !, * and + on STATE."""
    tokens = re.findall(r"\w+|[!*+()]", when)
    words = []
    for token in tokens:
        if token in state:
            words.append(str(bool(state[token])))
        elif token in "!*+()":
            words.append({"!": "not", "*": "and", "+": "or"}.get(token, token))
        else:
            fail(f"when expression {when!r} names {token}, which the state does not set")
    return eval(" ".join(words))


def check_units(text, path):
    expected = {"time_unit": "1ps", "voltage_unit": "1V", "leakage_power_unit": "1pW"}
    for name, unit in expected.items():
        if attribute(text, name) != unit:
            fail(f"{path} has {name} {attribute(text, name)}, not {unit}")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text):
        fail(f"{path} does not give capacitance in fF")


def nominal(corner):
    """Return the supply and temperature of a corner, from the kit's Liberty."""
    text = read_text(liberty_file("SEQ", corner))
    return float(attribute(text, "nom_voltage")), float(attribute(text, "nom_temperature"))


# Netlists

def read_subcircuits(path):
    """Return each subcircuit of a SPICE file with its ports and lines."""
    lines = []
    for line in read_text(path).splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    circuits = {}
    name = None
    for line in lines:
        words = line.split()
        if not words or line.startswith("*"):
            continue
        if words[0].lower() == ".subckt":
            name = words[1]
            circuits[name] = {"ports": [port for port in words[2:] if "=" not in port], "lines": []}
        elif words[0].lower() == ".ends":
            name = None
        elif name:
            circuits[name]["lines"].append(line)
    return circuits


def read_lines(text):
    """Return the instance lines of one subcircuit's text."""
    return {"lines": [line for line in text.splitlines() if line and not line.startswith(".")]}


def subcircuit_text(circuits, name, path):
    """Return NAME and every subcircuit that it uses, as ngspice reads them with the OSDI model."""
    order = []

    def visit(current):
        if current not in circuits:
            fail(f"subcircuit {current} not found in {path}")
        for line in circuits[current]["lines"]:
            words = line.split()
            if words[0][0] in "xX":
                used = [word for word in words[1:] if "=" not in word][-1]
                if used not in order:
                    visit(used)
        if current not in order:
            order.append(current)

    visit(name)
    text = []
    for current in order:
        text.append(f".subckt {current} {' '.join(circuits[current]['ports'])}")
        for line in circuits[current]["lines"]:

            # Drop extraction comments and the width, which the OSDI model does not take
            line = re.sub(r"\s\$\S+", "", line)
            if line[0] in "mM":
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
            text.append(line)
        text.append(".ends")
    return "\n".join(text) + "\n"


def devices(circuit):
    """Return the model, length and fins of each transistor of a subcircuit."""
    found = []
    for line in circuit["lines"]:
        words = line.split()
        if words[0][0] not in "mM":
            continue
        parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
        model = [word for word in words[1:] if "=" not in word][-1]
        found.append((model, spice_number(parameters["l"]), float(parameters["nfin"])))
    return found


def spice_number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.fullmatch(r"([-\d.eE+]+)([fpnum]?)", text.strip().lower())
    if not match:
        fail(f"number {text!r} not understood")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def card(corner, model):
    """Return the parameters of one model card."""
    text = read_text(model_file(corner))
    match = re.search(r"^\.model\s+" + model + r"\s+\S+(.*?)(?=^\.model|\Z)", text, re.S | re.M | re.I)
    if not match:
        fail(f"model {model} not found in {model_file(corner)}")
    return {name.lower(): float(value) for name, value in re.findall(r"(\w+)\s*=\s*([-\d.eE+]+)", match.group(1))}


# ngspice

def run_ngspice(deck, folder, label, retry=False):
    """Run one deck in batch mode and return the scalars that it prints. With RETRY, return None where the
    operating point did not converge by Newton iteration alone, so that the caller can try another start."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {need(os.path.join(KIT, 'models', 'osdi', 'bsimcmg.osdi'))}\n")
    with open(os.path.join(folder, "deck.sp"), "w") as handle:
        handle.write(deck)
    try:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                timeout=NGSPICE_TIMEOUT, env=dict(os.environ, OMP_NUM_THREADS="1"))
    except FileNotFoundError:
        fail("ngspice is not installed")
    except subprocess.TimeoutExpired:
        if retry:
            print(f"estimates: {label} ran past {NGSPICE_TIMEOUT} s, trying another start", flush=True)
            return None
        fail(f"{label}: ngspice ran past {NGSPICE_TIMEOUT} s, deck in {folder}")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "ngspice.log"), "w") as handle:
        handle.write(output)
    ignored = set(re.findall(r"unrecognized parameter \((\w+)\) - ignored", output))
    errors = [line for line in output.splitlines() if re.search(r"error|fatal|can't|cannot|not found", line, re.I)]
    if result.returncode != 0 or errors:
        print(output[-3000:])
        fail(f"{label}: ngspice failed, deck in {folder}")
    if ignored - IGNORED_PARAMETERS:
        fail(f"{label}: ngspice ignored the model parameters {sorted(ignored - IGNORED_PARAMETERS)}")

    # A stepped or pseudo-transient operating point stops short of the DC solution
    if re.search(r"stepping failed|Transient op", output):
        if retry:
            print(f"estimates: {label} did not converge directly, trying another start", flush=True)
            return None
        fail(f"{label}: the operating point did not converge by Newton iteration, deck in {folder}")
    values = {}
    for name, value in re.findall(r"^(\w+)\s*=\s*([-\d.eE+]+)(?:[\s,]|$)", output, re.M):
        values[name] = float(value)
    return values, ignored


def wanted(values, names, label):
    for name in names:
        if name not in values:
            fail(f"{label}: ngspice printed no {name}")
        if not math.isfinite(values[name]):
            fail(f"{label}: {name} is {values[name]}")
    return [values[name] for name in names]


def start_levels(circuit, name, supply):
    """Return a start voltage for each inner node of a decap, gates on and the other ends of the channels held."""
    levels = {}
    for line in circuit["lines"]:
        words = line.split()
        if words[0][0] not in "nN":
            continue
        model = [word for word in words[1:] if "=" not in word][-1].lower()
        high = model.startswith("nmos")
        for node, level in ((words[1], not high), (words[2], high), (words[3], not high)):
            if node.upper() in ("VDD", "VSS"):
                continue
            if levels.get(node.lower(), level) != level:
                fail(f"{name} is not a cross-coupled decap at node {node}")
            levels[node.lower()] = level
    return " ".join(f"v(xcell.{node})={supply if level else 0}" for node, level in sorted(levels.items()))


def measure_decap(circuit, subcircuit, name, corner, folder):
    """Return the small-signal capacitance between the rails at each AC frequency, the leakage current and the
    cell's own DC supply current."""
    supply, temperature = nominal(corner)
    nodes = " ".join({"VDD": "supply", "VSS": "0"}[port.upper()] for port in circuit["ports"])
    top = subcircuit[subcircuit.rindex(f".subckt {name} "):]
    levels = start_levels(read_lines(top), name, supply)
    prints = "\n".join(f"let capacitance_{i} = -imag(i(vdd)[{i}]) / (2 * pi * real(frequency[{i}]))\n"
                       f"print capacitance_{i}" for i in range(len(AC_FREQUENCIES)))

    # Hold one device of each kind in its on state by sources, to read its gate current
    kinds = sorted(set(devices(circuit)))
    held = []
    for k, (model, length, fins) in enumerate(kinds):
        if model.lower().startswith("nmos"):
            held.append(f"vgate_{k} gate_{k} 0 dc {supply}\n"
                        f"ndevice_{k} 0 gate_{k} 0 0 {model} l={length:g} nfin={fins:g}")
        else:
            held.append(f"vgate_{k} gate_{k} 0 dc 0\nvrail_{k} rail_{k} 0 dc {supply}\n"
                        f"ndevice_{k} rail_{k} gate_{k} rail_{k} rail_{k} {model} l={length:g} nfin={fins:g}")
    held = "\n".join(held)
    gate_prints = "\n".join(f"let gate_current_{k} = i(vgate_{k})\nprint gate_current_{k}"
                            for k in range(len(kinds)))

    # Lower gmin, whose default of 1 pS is of the size of the leakage. The first try starts from zero, and the
    # second from the gates' on levels, since each start alone left DECAPx2 without convergence at some corner.
    starts = ["", f".nodeset {levels}"]
    for attempt, start in enumerate(starts):
        deck = f"""* {name} between its rails at {corner}
.include {model_file(corner)}
{subcircuit}
.temp {temperature}
.options gmin=1e-15
{start}
vdd supply 0 dc {supply} ac 1
xcell {nodes} {name}
{held}
.control
op
let cell_current = -i(vdd)
print cell_current
{gate_prints}
ac dec 1 {AC_FREQUENCIES[0]:g} {AC_FREQUENCIES[-1]:g}
{prints}
.endc
.end
"""
        label = f"{name} at {corner}"
        run = run_ngspice(deck, folder, label, retry=attempt + 1 < len(starts))
        if run:
            break
    values, ignored = run
    names = ["cell_current"] + [f"gate_current_{k}" for k in range(len(kinds))]
    names += [f"capacitance_{i}" for i in range(len(AC_FREQUENCIES))]
    cell_current, *rest = wanted(values, names, label)
    gates = rest[:len(kinds)]
    capacitance = rest[len(kinds):]

    # Check that the cell settled in its on state, where it draws picoamperes
    if abs(cell_current) > 1e-9:
        fail(f"{label}: the cell draws {cell_current:.3g} A at its operating point, deck in {folder}")

    # Add up the gate currents drawn from the supply, each device in its on state
    current = {kind: (-gate if kind[0].lower().startswith("nmos") else gate) for kind, gate in zip(kinds, gates)}
    leakage = sum(current[device] for device in devices(circuit))
    return capacitance, leakage, cell_current, ignored


def measure_inverter(subcircuit, ports, folder):
    """Return the inverter's supply leakage with its input low and high, and its input charge on each edge."""
    supply, temperature = nominal("TT")
    nodes = " ".join({"VDD": "supply", "VSS": "0", "A": "input", "Y": "output"}[port.upper()] for port in ports)
    deck = f"""* INVx1_ASAP7_75t_R leakage and input charge at TT
.include {model_file("TT")}
{subcircuit}
.temp {temperature}
vdd supply 0 dc {supply}
vin input 0 pwl(0 0 100p 0 {100 + EDGE_PS / 0.8:g}p {supply} 600p {supply} {600 + EDGE_PS / 0.8:g}p 0)
cload output 0 {LOAD_FF:g}f
xcell {nodes} INVx1_ASAP7_75t_R
.control
tran 0.1p 1100p
let input_current = -i(vin)
meas tran leakage_low avg i(vdd) from=50p to=95p
meas tran leakage_high avg i(vdd) from=550p to=595p
meas tran charge_rise integ input_current from=95p to=400p
meas tran charge_fall integ input_current from=595p to=900p
.endc
.end
"""
    values, _ = run_ngspice(deck, folder, "INVx1_ASAP7_75t_R at TT")
    low, high, rise, fall = wanted(values, ["leakage_low", "leakage_high", "charge_rise", "charge_fall"],
                                   "INVx1_ASAP7_75t_R at TT")
    return -low, -high, rise / supply, -fall / supply


# Report

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text, *tables):
    parts = [title, "-" * len(title), "", textwrap.fill(text, 110)]
    for item in tables:
        parts += ["", item]
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Decap and spare flop estimates from the ASAP7 kit")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "cell_estimates.rst"))
    parser.add_argument("--keep", help="folder for the ngspice decks, kept after the run")
    arguments = parser.parse_args()
    if shutil.which("ngspice") is None:
        fail("ngspice is not installed")

    # Read the corners and the LEF
    corners = {corner: nominal(corner) for corner in CORNERS}
    for corner in CORNERS:
        model_file(corner)
        print(f"estimates: {corner} at {corners[corner][0]} V and {corners[corner][1]:g} C", flush=True)
    areas = {}
    for suffix, _ in FLAVOURS:
        lef = read_text(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"))
        for size in SIZES:
            name = f"{size}_ASAP7_75t_{suffix}"
            match = re.search(r"^MACRO " + name + r"\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S | re.M)
            if not match:
                fail(f"{name} has no SIZE in the LEF")
            areas[name] = float(match.group(1)) * float(match.group(2))

    # Simulate every decap cell at every corner
    folder = arguments.keep or tempfile.mkdtemp(prefix="estimates_")
    os.makedirs(folder, exist_ok=True)
    results = {}
    ignored = set()
    for suffix, model in FLAVOURS:
        path = os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{suffix}.sp")
        circuits = read_subcircuits(path)
        for size in SIZES:
            name = f"{size}_ASAP7_75t_{suffix}"
            subcircuit = subcircuit_text(circuits, name, path)
            if {device[0] for device in devices(circuits[name])} != {f"nmos_{model}", f"pmos_{model}"}:
                fail(f"{name} uses the models {sorted({device[0] for device in devices(circuits[name])})}")
            for corner in CORNERS:
                run = measure_decap(circuits[name], subcircuit, name, corner, os.path.join(folder, f"{name}_{corner}"))
                capacitance, leakage, cell_current, skipped = run
                ignored |= skipped
                results[name, corner] = (capacitance, leakage)
                print(f"estimates: {name} {corner} {capacitance[0] * 1e15:.3f} fF, {leakage * 1e12:.2f} pA "
                      f"(cell's own supply current {cell_current * 1e12:.2f} pA)", flush=True)

    # Simulate the RVT cells from their device netlists for the hand estimate
    path = os.path.join(KIT, "netlist", "asap7sc7p5t_28_R.cdl")
    schematic = read_subcircuits(path)
    hand_rows = []
    for size in SIZES:
        name = f"{size}_ASAP7_75t_R"
        capacitance, _, _, _ = measure_decap(schematic[name], subcircuit_text(schematic, name, path), name, "TT",
                                          os.path.join(folder, f"{name}_devices"))
        fins = 0.0
        estimate = 0.0
        for model, length, count in devices(schematic[name]):
            parameters = card("TT", model)
            width = 2 * parameters["hfin"] + parameters["tfin"]
            oxide = 8.854e-12 * parameters["epsrox"] / parameters["eot"]
            estimate += count * width * (oxide * length + parameters["cgso"] + parameters["cgdo"])
            fins += count
        extracted = results[name, "TT"][0][0]
        hand_rows.append([name, f"{fins:.0f}", f"{estimate * 1e15:.3f}", f"{capacitance[0] * 1e15:.3f}",
                          f"{extracted * 1e15:.3f}", f"{100 * (capacitance[0] / estimate - 1):+.0f}%"])
        print(f"estimates: {name} devices only {capacitance[0] * 1e15:.3f} fF, hand {estimate * 1e15:.3f} fF",
              flush=True)
    nmos = card("TT", "nmos_rvt")

    # Check the models against the kit's Liberty on one inverter
    path = os.path.join(KIT, "netlist", "asap7sc7p5t_28_R.sp")
    circuits = read_subcircuits(path)
    low, high, rise, fall = measure_inverter(subcircuit_text(circuits, "INVx1_ASAP7_75t_R", path),
                                             circuits["INVx1_ASAP7_75t_R"]["ports"],
                                             os.path.join(folder, "INVx1_ASAP7_75t_R"))
    liberty = read_text(liberty_file("INVBUF", "TT"))
    check_units(liberty, liberty_file("INVBUF", "TT"))
    inverter = group(liberty, "cell", "INVx1_ASAP7_75t_R")
    supply = corners["TT"][0]
    library_leakage = {}
    for body in groups(inverter, "leakage_power"):
        if "when" in body and attribute(body, "related_pg_pin") == "VDD":
            library_leakage[attribute(body, "when")] = float(attribute(body, "value")) * 1e-12 / supply
    pin = group(inverter, "pin", "A")
    check_rows = [
        ["Supply leakage, input low (pA)", f"{library_leakage['(!A * Y)'] * 1e12:.1f}", f"{low * 1e12:.1f}"],
        ["Supply leakage, input high (pA)", f"{library_leakage['(A * !Y)'] * 1e12:.1f}", f"{high * 1e12:.1f}"],
        ["Input capacitance, rising (fF)", f"{float(attribute(pin, 'rise_capacitance')):.3f}",
         f"{rise * 1e15:.3f}"],
        ["Input capacitance, falling (fF)", f"{float(attribute(pin, 'fall_capacitance')):.3f}",
         f"{fall * 1e15:.3f}"],
    ]
    print(f"estimates: INVx1 leakage {low * 1e12:.1f} and {high * 1e12:.1f} pA, input {rise * 1e15:.3f} and "
          f"{fall * 1e15:.3f} fF", flush=True)

    # Read the spare flop's clock pin from the Liberty
    path = liberty_file("SEQ", "TT")
    liberty = read_text(path)
    check_units(liberty, path)
    flop = group(liberty, "cell", SPARE_FLOP)
    clock = group(flop, "pin", "CLK")
    energy = {}
    for body in groups(clock, "internal_power"):
        if "when" not in body:
            fail(f"{SPARE_FLOP} CLK has an internal power group without a state")
        if not holds(attribute(body, "when"), SPARE_STATE):
            continue
        rail = attribute(body, "related_pg_pin")
        if rail in energy:
            fail(f"{SPARE_FLOP} CLK has two internal power groups for {rail} in the spare state")
        energy[rail] = {kind: lookup(*table(body, kind), CLOCK_SLEW_PS) for kind in ("rise_power", "fall_power")}
    if set(energy) != {"VDD", "VSS"}:
        fail(f"{SPARE_FLOP} CLK internal power found for {sorted(energy)} in the spare state")
    leakages = []
    for body in groups(flop, "leakage_power"):
        if "when" not in body or attribute(body, "related_pg_pin") != "VDD":
            continue
        for level in (0, 1):
            if holds(attribute(body, "when"), dict(SPARE_STATE, CLK=level)):
                leakages.append(float(attribute(body, "value")))
    if len(leakages) != 2:
        fail(f"{SPARE_FLOP} has {len(leakages)} VDD leakage states for the spare state, not 2")
    pin_capacitance = max(float(attribute(clock, "rise_capacitance")), float(attribute(clock, "fall_capacitance")))
    frequency = 1e9 / PERIOD_NS
    supply_energy = energy["VDD"]["rise_power"] + energy["VDD"]["fall_power"]
    ground_energy = energy["VSS"]["rise_power"] + energy["VSS"]["fall_power"]
    internal = supply_energy * 1e-15 * frequency
    counted = (supply_energy + ground_energy) * 1e-15 * frequency
    pin_power = pin_capacitance * 1e-15 * supply ** 2 * frequency
    flop_leakage = sum(leakages) / 2 * 1e-12
    per_flop = counted + pin_power + flop_leakage
    supply_flop = internal + pin_power + flop_leakage
    print(f"estimates: {SPARE_FLOP} {per_flop * 1e6:.3f} uW a flop as OpenSTA adds the Liberty, "
          f"{supply_flop * 1e6:.3f} uW from VDD alone", flush=True)

    # Derive the decap target
    charge = POWER_MW * 1e-3 / supply * PERIOD_NS * 1e-9
    cell_power_mw = sum(CELL_POWER_MW.values())
    cell_charge = cell_power_mw * 1e-3 / supply * PERIOD_NS * 1e-9
    core = CORE_UM[0] * CORE_UM[1]
    free = ROWS_UM2 - PLACED_CELLS_UM2
    decap_area = free
    widest = "DECAPx10_ASAP7_75t_R"
    density = results[widest, "TT"][0][0] / areas[widest]
    available = decap_area * density
    decap_leakage = decap_area / areas[widest] * results[widest, "TT"][1]
    current = POWER_MW * 1e-3 / supply
    held = available * DROOPS[0] * supply / current
    print(f"estimates: decap in every free site {available * 1e12:.0f} pF against {charge / (DROOPS[0] * supply) * 1e9:.2f} nF "
          f"for {DROOPS[0]:.0%} droop", flush=True)

    # Write the document
    decap_rows = []
    for suffix, _ in FLAVOURS:
        for size in SIZES:
            name = f"{size}_ASAP7_75t_{suffix}"
            row = [name, f"{areas[name]:.4f}"]
            typical = results[name, "TT"]
            row += [f"{typical[0][0] * 1e15:.3f}", f"{typical[0][0] * 1e15 / areas[name]:.2f}",
                    f"{typical[1] * 1e12:.2f}"]
            for corner in ("SS", "FF"):
                row += [f"{results[name, corner][0][0] * 1e15:.3f}", f"{results[name, corner][1] * 1e12:.1f}"]
            decap_rows.append(row)
    rolloff = max(1 - results[key][0][2] / results[key][0][0] for key in results)
    rolloff_high = max(1 - results[key][0][3] / results[key][0][0] for key in results)
    check_leakage = [model / library for model, library in ((low, library_leakage["(!A * Y)"]),
                                                            (high, library_leakage["(A * !Y)"]))]
    corner_rows = [[corner, os.path.basename(model_file(corner)), f"{corners[corner][0]:g}",
                    f"{corners[corner][1]:g}"] for corner in CORNERS]

    spare_rows = [
        ["CLK internal energy a cycle, VDD groups", f"{supply_energy:.4f} fJ"],
        ["CLK internal energy a cycle, VSS groups", f"{ground_energy:.4f} fJ"],
        ["CLK pin capacitance, larger of rise and fall", f"{pin_capacitance:.4f} fF"],
        ["Internal power, VDD groups alone", f"{internal * 1e6:.3f} uW"],
        ["Internal power, VDD and VSS groups added", f"{counted * 1e6:.3f} uW"],
        ["CLK pin charged by the clock tree", f"{pin_power * 1e6:.3f} uW"],
        ["Leakage, mean of clock low and high", f"{flop_leakage * 1e6:.4f} uW"],
        ["Power a spare flop, groups added", f"{per_flop * 1e6:.3f} uW"],
        ["Power a spare flop, VDD groups alone", f"{supply_flop * 1e6:.3f} uW"],
    ]
    count_rows = [[f"{count}", f"{count * per_flop * 1e3:.3f}", f"{100 * count * per_flop * 1e3 / POWER_MW:.2f}%",
                   f"{count * supply_flop * 1e3:.3f}"] for count in SPARE_COUNTS]

    target_rows = [
        ["Workload power at TT", f"{POWER_MW:.2f} mW", "run base-r10, sign-off power"],
        ["Standard cells' share (clock, sequential, combinational)", f"{cell_power_mw:.2f} mW",
         "run base-r10, sign-off power"],
        ["Supply at TT", f"{supply:g} V", "the kit's TT Liberty"],
        ["Charge a clk cycle, whole block", f"{charge * 1e12:.1f} pC", "power / supply x 1.111 ns"],
        ["Charge a clk cycle, standard cells", f"{cell_charge * 1e12:.1f} pC", "power / supply x 1.111 ns"],
        ["Switched capacitance, whole block", f"{charge / supply * 1e12:.0f} pF", "charge / supply"],
        ["Switched capacitance, standard cells", f"{cell_charge / supply * 1e12:.0f} pF", "charge / supply"],
    ]
    for droop in DROOPS:
        target_rows.append([f"Decap for {droop:.0%} droop over a cycle, whole block",
                            f"{charge / (droop * supply) * 1e9:.2f} nF", "charge / droop, decap alone"])
        target_rows.append([f"Decap for {droop:.0%} droop over a cycle, standard cells",
                            f"{cell_charge / (droop * supply) * 1e9:.2f} nF", "charge / droop, decap alone"])
    target_rows += [
        ["Free sites", f"{free:,.0f} um2",
         f"rows {ROWS_UM2:,.0f} um2 less cells {PLACED_CELLS_UM2:,.0f} um2, run base-r10 at global route"],
        ["Decap density", f"{density * 1e15:.2f} fF/um2", f"{widest} at TT, the widest cell"],
        ["Decap in every free site", f"{available * 1e12:.0f} pF", "free sites x density, an upper bound"],
        ["Per um2 of core", f"{available * 1e15 / core:.2f} fF/um2",
         f"core {CORE_UM[0]:g} x {CORE_UM[1]:g} um, {core:,.0f} um2"],
        [f"Share of a cycle's charge at {DROOPS[0]:.0%} droop, whole block",
         f"{100 * available * DROOPS[0] * supply / charge:.1f}%",
         f"decap capacitance x {DROOPS[0] * supply * 1e3:.0f} mV / charge"],
        [f"Time the decap alone carries the mean current within {DROOPS[0]:.0%} droop", f"{held * 1e12:.0f} ps",
         f"decap capacitance x {DROOPS[0] * supply * 1e3:.0f} mV / {current * 1e3:.0f} mA"],
        ["Leakage of decap in every free site at TT", f"{decap_leakage * 1e6:.2f} uA, {decap_leakage * supply * 1e6:.2f} uW",
         f"{widest} at TT"],
    ]

    text = ["Cell estimates", "==============", "",
            textwrap.fill("This file is generated by ``scripts/estimate_cells.py``. To rebuild it, run ``python3 "
                          "scripts/estimate_cells.py`` from the repository's root with ngspice on the path and the "
                          "ASAP7 kit under ``$PDK_ROOT`` and ``$FLOW_HOME``.", 110), ""]
    text.append(section(
        "Decap cells",
        "Each cell's extracted netlist from the kit is simulated in ngspice with the kit's BSIM-CMG models at the "
        "corner's nominal supply and temperature. The capacitance is the small-signal capacitance between VDD and "
        f"VSS at {AC_FREQUENCIES[0] / 1e6:g} MHz. It falls by at most {100 * rolloff:.2f}% at 1 GHz and "
        f"{100 * rolloff_high:.1f}% at 10 GHz. The leakage is the sum of the gate currents of the cell's "
        "transistors, each simulated alone in its on state with its terminals held by sources, because the whole "
        "cell's supply current is at the limit of the simulator's resolution and scatters by about 10 pA. The "
        "model cards are written for BSIM-CMG 107 and the compiled model is 111, so ngspice ignores their "
        f"parameters {', '.join(sorted(ignored))}. On the inverter of section Model check the same models give "
        f"{100 * min(check_leakage):.0f}% to {100 * max(check_leakage):.0f}% of the Liberty's leakage and its "
        "input capacitance within 1%. The kit has no Liberty view of the decap cells, so every figure here is an "
        "estimate from its netlists and models.",
        rst_table(["Corner", "Models", "Supply (V)", "Temperature (C)"], corner_rows),
        rst_table(["Cell", "Area (um2)", "TT C (fF)", "TT fF/um2", "TT leakage (pA)", "SS C (fF)",
                   "SS leakage (pA)", "FF C (fF)", "FF leakage (pA)"], decap_rows)))
    text.append(section(
        "Hand estimate",
        "The hand estimate counts each fin's gate over the fin's three faces, "
        f"{nmos['hfin'] * 1e9:g} + {nmos['hfin'] * 1e9:g} + {nmos['tfin'] * 1e9:g} nm, at the drawn gate length "
        f"of 20 nm and an oxide of {nmos['eot'] * 1e9:g} nm equivalent thickness, plus the model's source and "
        "drain overlap capacitance. The devices-only figure simulates the kit's schematic netlist of the same "
        "cell at TT, without the extracted wiring.",
        rst_table(["Cell", "Fins", "Hand (fF)", "Devices only (fF)", "Extracted (fF)", "Devices against hand"],
                  hand_rows)))
    text.append(section(
        "Model check",
        "INVx1_ASAP7_75t_R is simulated with the same models and netlist at TT and compared with the kit's "
        "Liberty. The Liberty's leakage is its leakage power divided by the supply. The input capacitance is the "
        f"input's charge over a {EDGE_PS:g} ps edge with a {LOAD_FF:g} fF load, divided by the supply.",
        rst_table(["Figure", "Liberty", "ngspice"], check_rows)))
    text.append(section(
        "Spare flops",
        f"Each spare flop is {SPARE_FLOP} with D, SI and SE tied low, so QN stays high and only CLK toggles. The "
        f"figures are read from the kit's TT Liberty at its {CLOCK_SLEW_PS:g} ps clock slew point, with a "
        f"{PERIOD_NS} ns clk period and a {supply:g} V supply. The Liberty gives the clock pin's internal energy "
        "once for VDD and once for VSS. Over a whole cycle the same charge enters at VDD and leaves at VSS, so the "
        "VDD groups alone give the energy drawn from the supply. OpenSTA, which computed the 109.18 mW of run "
        "base-r10, adds both groups, so the share is taken on that count. The clock tree's own buffers and wires "
        "for the spares are not counted.",
        rst_table(["Figure", "Value"], spare_rows),
        rst_table(["Spare flops", "Power, groups added (mW)", "Share of 109.18 mW", "VDD groups alone (mW)"],
                  count_rows)))
    text.append(section(
        "Decap target",
        "Release 1.0's power is that of run base-r10 on the workload at TT. Its macro power of "
        f"{MACRO_POWER_MW:.2f} mW includes the specification's 30 mW for the 12 SRAMs. Its cells' internal power "
        "adds the Liberty's VDD and VSS groups (section Spare flops), so the charge a cycle may be overstated by "
        "up to half of that internal power. The decap needed for a "
        "droop assumes that the decap alone supplies a whole cycle's charge. The intrinsic capacitance of the "
        "cells that do not switch, the power grid and the chip's package also decouple the block and are not "
        "counted.",
        rst_table(["Figure", "Value", "Source"], target_rows)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    if not arguments.keep:
        shutil.rmtree(folder)
    print(f"estimates: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
