#!/usr/bin/env python3
# Global-route parasitics against extraction

import argparse
import os
import re
import statistics
import subprocess
import sys
import time

# Session procedures
SESSION_PROCS = r"""
# Keep only finite values, since the timer reads infinite on an untimed pin
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e12}
}

# Write each net's wire capacitance, worst wire delay and load slew at the slow corner
proc correlate_nets {file} {
    set slow [sta::find_scene slow]
    set out [open $file w]
    set count 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        set type [$db_net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        set rule [expr {[$db_net getNonDefaultRule] ne "NULL"}]
        set driver ""
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
        }

        # Count output ports as loads without times, since the timer keeps no arrival on a port
        set ports 0
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] ne "input"} { incr ports }
        }

        # Wire delay is the load's arrival less the driver's, for the worse edge
        set scan 0
        set sinks 0
        set worst ""
        set worst_load ""
        set worst_slew ""
        set rise ""
        set fall ""
        if {$driver ne ""} {
            set rise [get_property $driver arrival_max_rise]
            set fall [get_property $driver arrival_max_fall]
        }
        foreach pin $loads {
            set name [get_full_name $pin]
            if {[string match */SI $name]} { set scan 1 }
            if {$type eq "CLOCK" && [get_property $pin is_register_clock]} { set sinks 1 }
            set slew [get_property $pin slew_max]
            if {[finite $slew] && ($worst_slew eq "" || $slew > $worst_slew)} { set worst_slew $slew }
            if {![finite $rise] || ![finite $fall]} continue
            set load_rise [get_property $pin arrival_max_rise]
            set load_fall [get_property $pin arrival_max_fall]
            if {![finite $load_rise] || ![finite $load_fall]} continue
            set delay [expr {max($load_rise - $rise, $load_fall - $fall)}]
            if {$worst eq "" || $delay > $worst} {
                set worst $delay
                set worst_load $name
            }
        }
        set cap [expr {[sta::Net_wire_capacitance $net $slow max] * 1e15}]
        set driver_name [expr {$driver eq "" ? "" : [get_full_name $driver]}]
        set loads [expr {[llength $loads] + $ports}]
        puts $out [join [list [get_full_name $net] $type $loads $scan $sinks $rule $cap $worst $worst_load $worst_slew $driver_name] \t]
        incr count
    }
    close $out
    return $count
}

# Write each register input's worst hold and setup slack
proc correlate_endpoints {file} {
    set out [open $file w]
    set count 0
    foreach pin [all_registers -data_pins] {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![finite $hold] && ![finite $setup]} continue
        puts $out "[get_full_name $pin]\t$hold\t$setup"
        incr count
    }
    close $out
    return $count
}

# Write each net's wire length by layer, global or detailed
proc correlate_lengths {file option} {
    set names [lmap net [get_nets *] { get_full_name $net }]
    report_wire_length -net $names $option -verbose -file $file
}

# Report the paths to the misses, and the slew pins with their nets
proc correlate_reports {file hold_pins setup_pins slew_pins} {
    close [open $file w]
    foreach pin $hold_pins {
        report_checks -path_delay min -scenes fast -to [get_pins $pin] -format full_clock_expanded -fields {cap slew fanout net} -digits 3 >> $file
    }
    foreach pin $setup_pins {
        report_checks -path_delay max -scenes slow -to [get_pins $pin] -format full_clock_expanded -fields {cap slew fanout net} -digits 3 >> $file
    }
    foreach pin $slew_pins {
        set object [get_pins $pin]
        set net [get_full_name [get_nets -of_objects $object]]
        set out [open $file a]
        puts $out "slew\t$pin\t[get_property $object slew_max]\t$net"
        close $out
        report_net -digits 3 $net >> $file
    }
}
"""

# Every session reads the constraints on the placement estimate, as the global-route stage does, so that the
# port budgets keep one reference pin and only the parasitics differ between sessions
ESTIMATE_SESSION = r"""
source flow/setup.tcl
load_design @database@
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing -spef_file @out@/estimate.spef
puts "correlate: estimate read"
report_worst_slack -max
report_worst_slack -min
puts "correlate: estimate, [correlate_nets @out@/estimate_nets.tsv] nets dumped"
puts "correlate: estimate, [correlate_endpoints @out@/estimate_endpoints.tsv] endpoints dumped"
correlate_lengths @out@/estimate_lengths.csv -global_route
correlate_reports @out@/estimate_reports.txt {@hold@} {@setup@} {@slew@}
puts "correlate: estimate session done"
"""

ROUTED_SESSION = r"""
source flow/setup.tcl
load_design @database@
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
read_spef -corner slow @slow@
read_spef -corner fast @fast@
puts "correlate: @label@ read"
report_worst_slack -max
report_worst_slack -min

# List the misses: hold at the fast corner, setup at the slow one, and slew
set out [open @out@/@label@_misses.tsv w]
set own_hold {}
set own_setup {}
set own_slew {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    lappend own_hold $pin
    puts $out "hold\t$pin\t[get_property $path slack]"
}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    lappend own_setup $pin
    puts $out "setup\t$pin\t[get_property $path slack]"
}
report_check_types -max_slew -violators > @out@/@label@_slew.txt
set report [open @out@/@label@_slew.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin slew] && $pin ni $own_slew} {
        lappend own_slew $pin
        puts $out "slew\t$pin\t$slew"
    }
}
close $report
close $out
puts "correlate: @label@, [llength $own_hold] hold, [llength $own_setup] setup and [llength $own_slew] slew misses"

# Dump nets, endpoints and wire
puts "correlate: @label@, [correlate_nets @out@/@label@_nets.tsv] nets dumped"
puts "correlate: @label@, [correlate_endpoints @out@/@label@_endpoints.tsv] endpoints dumped"
@lengths@

# Report the judged misses, or this session's own
set hold_pins {@hold@}
set setup_pins {@setup@}
set slew_pins {@slew@}
if {$hold_pins eq "OWN"} {
    set hold_pins $own_hold
    set setup_pins $own_setup
    set slew_pins $own_slew
}
correlate_reports @out@/@label@_reports.txt $hold_pins $setup_pins $slew_pins
puts "correlate: @label@ session done"
"""

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUCKETS = ((10, "under 10"), (25, "10 to 25"), (50, "25 to 50"), (100, "50 to 100"), (200, "100 to 200"),
           (float("inf"), "200 and over"))
CLOCK_CLASSES = ("clock, trunk, spacing rule", "clock, trunk, default rule", "clock, leaf")


def run_session(name, script, out, threads):
    """Run one OpenROAD session from the project root and stop on any failure."""
    path = os.path.join(out, name + ".tcl")
    with open(path, "w") as handle:
        handle.write(SESSION_PROCS + script)
    log = os.path.join(out, name + ".log")
    started = time.time()
    print(f"correlate: session {name} started, log {log}", flush=True)
    environment = dict(os.environ, THREADS=str(threads))

    # Offer the session first to the kernel's memory killer, since the machine is shared with layout runs
    def lower_priority():
        with open("/proc/self/oom_score_adj", "w") as handle:
            handle.write("1000")

    with open(log, "w") as handle:
        process = subprocess.Popen(["openroad", "-no_init", "-exit", path], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=environment, preexec_fn=lower_priority)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("correlate:", "worst slack")) or "ERROR" in line:
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        sys.exit(f"correlate: FAIL, session {name} exited with {status}; see {log}")
    print(f"correlate: session {name} took {time.time() - started:.0f} s", flush=True)
    return log


def fill(template, values):
    """Put values into a session template's @name@ fields."""
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    left = re.findall(r"@\w+@", template)
    if left:
        sys.exit(f"correlate: FAIL, session fields left unfilled: {left}")
    return template


def read_rows(path, width):
    """Yield the tab-separated rows of a session dump, failing on a row of another width."""
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"correlate: FAIL, unparsed line in {path}: {line.strip()}")
            count += 1
            yield fields
    if not count:
        sys.exit(f"correlate: FAIL, {path} is empty")


def number(text):
    """Return a finite float, or None for an empty or infinite field."""
    if not text:
        return None
    value = float(text)
    return value if abs(value) < 1e12 else None


def read_nets(path):
    nets = {}
    for name, kind, loads, scan, sinks, rule, cap, delay, load, slew, driver in read_rows(path, 11):
        nets[name] = {"kind": kind, "loads": int(loads), "scan": scan == "1", "sinks": sinks == "1",
                      "rule": rule == "1", "cap": float(cap), "delay": number(delay), "load": load,
                      "slew": number(slew), "driver": driver}
    return nets


def read_endpoints(path):
    return {pin: (number(hold), number(setup)) for pin, hold, setup in read_rows(path, 3)}


def read_misses(path):
    misses = {"hold": [], "setup": [], "slew": []}
    if os.path.isfile(path) and os.path.getsize(path) == 0:
        return misses
    for kind, pin, _ in read_rows(path, 3):
        if kind not in misses:
            sys.exit(f"correlate: FAIL, unknown miss kind {kind} in {path}")
        misses[kind].append(pin)
    return misses


def read_lengths(path, tool):
    """Return each net's wire length, via count and length by layer from report_wire_length."""
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"] or len(header) < 8:
            sys.exit(f"correlate: FAIL, {path} has no per-layer columns")
        columns = [name[:-3] for name in header[5:]]
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != tool + ":":
                continue
            layers = dict(zip(columns, (float(value) for value in fields[5:])))
            lengths[fields[1].replace("\\", "")] = {"total": float(fields[2]), "vias": int(fields[4]), "layers": layers}
    if not lengths:
        sys.exit(f"correlate: FAIL, {path} has no {tool} lines")
    return lengths


def read_spef(path):
    """Return each net's total resistance and its largest driver-to-load path resistance, in ohms."""
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    units = {"OHM": 1.0, "KOHM": 1000.0}
    scale = 1.0
    names = {}
    nets = {}
    section = name = driver = None
    loads = []
    resistors = []

    def finish():
        adjacency = {}
        for first, second, ohms in resistors:
            adjacency.setdefault(first, []).append((second, ohms))
            adjacency.setdefault(second, []).append((first, ohms))
        path_r = {}
        if driver in adjacency:
            path_r[driver] = 0.0
            order = [driver]
            for node in order:
                for other, ohms in adjacency[node]:
                    if other not in path_r:
                        path_r[other] = path_r[node] + ohms
                        order.append(other)
        worst = max((path_r.get(load, 0.0) for load in loads), default=0.0)
        base = name.partition(":")[0]
        nets[names.get(base, base).replace("\\", "")] = (sum(ohms for _, _, ohms in resistors), worst)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key[0] == "*":
                if key == "*D_NET":
                    name = words[1]
                    driver = None
                    loads = []
                    resistors = []
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    finish()
                    section = None
                elif key == "*R_UNIT":
                    scale = float(words[1]) * units[words[2].upper()]
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[key] = words[1]
                elif len(words) == 1:
                    section = key
                elif section == "*CONN" and key in ("*I", "*P"):
                    if words[2] == ("O" if key == "*I" else "I"):
                        driver = words[1]
                    else:
                        loads.append(words[1])
            elif section == "*RES" and len(words) == 4:
                resistors.append((words[1], words[2], float(words[3]) * scale))
    if not nets:
        sys.exit(f"correlate: FAIL, {path} has no net")
    return nets


def read_layer_rc(platform):
    """Return the platform's estimate RC (ohm/um, fF/um) and the extraction rules' wire resistance (ohm/um)."""
    estimate = {}
    path = os.path.join(platform, "setRC.tcl")
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            estimate[match.group(1)] = (1000 * float(match.group(2)), float(match.group(3)))
    rules = {}
    path = os.path.join(platform, "rcx_patterns.rules")
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match:
            rules["M" + match.group(1)] = 1000 * float(lines[index + 2].split()[-1])
    if not estimate or not rules:
        sys.exit("correlate: FAIL, no layer RC read from the platform")
    return estimate, rules


STAGE = re.compile(r"^\s+(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)$")
PIN = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)$")


def parse_path(block, source):
    """Return one path report's endpoint pin with its slack, arrivals, clock arrivals and data stages."""
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
    arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
    if not slack or not arrival:
        sys.exit(f"correlate: FAIL, unparsed path report from {start} in {source}")
    launch_part, capture_part = block.split("data arrival time", 1)
    pessimism = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
    check = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|hold) time", block, re.M)
    path = {"start": start, "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
            "pessimism": float(pessimism.group(1)) if pessimism else 0.0,
            "check": float(check.group(1)) if check else 0.0,
            "launch_clock": None, "capture_clock": None, "stages": [], "data_nets": []}

    # Follow the launch side: clock stages up to the start register's clock pin, then data stages
    data = False
    for line in launch_part.splitlines():
        net = re.match(r"^\s+(\S+) \(net\)$", line)
        if net:
            if data:
                path["data_nets"].append(net.group(1))
                if path["stages"]:
                    path["stages"][-1]["net"] = net.group(1)
            continue
        stage = STAGE.match(line)
        pin = PIN.match(line)
        if stage:
            fanout, cap, slew, delay, at, _, name, cell = stage.groups()
        elif pin:
            fanout = cap = ""
            slew, delay, at, _, name, cell = pin.groups()
        else:
            continue
        if name == start + "/CLK":
            path["launch_clock"] = float(at)
            data = True
        elif data:
            path["stages"].append({"pin": name, "cell": cell, "fanout": int(fanout) if fanout else None,
                                   "cap": float(cap) if cap else None, "slew": float(slew), "delay": float(delay),
                                   "net": None})
    if not path["stages"]:
        sys.exit(f"correlate: FAIL, no data stage in the path report from {start} in {source}")
    end = path["stages"][-1]["pin"]
    capture = end.rsplit("/", 1)[0] + "/CLK"
    for line in capture_part.splitlines():
        pin = PIN.match(line)
        if pin and pin.group(5) == capture:
            path["capture_clock"] = float(pin.group(3))
    if path["launch_clock"] is None or path["capture_clock"] is None:
        sys.exit(f"correlate: FAIL, no clock pin in the path report to {end} in {source}")
    return end, path


def parse_reports(path):
    """Return a session's hold and setup paths by endpoint pin, and its slews and nets by pin."""
    if not os.path.isfile(path):
        sys.exit(f"correlate: FAIL, {path} does not exist")
    text = open(path).read()
    paths = {"min": {}, "max": {}}
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "Startpoint: " not in block:
            continue
        block = block[block.index("Startpoint: "):]
        kind = re.search(r"Path Type: (\S+)", block).group(1)
        end, record = parse_path(block, path)
        paths[kind][end] = record
    slews = {}
    for line in text.splitlines():
        if line.startswith("slew\t"):
            _, pin, slew, net = line.split("\t")
            slews[pin] = (float(slew), net)
    return paths, slews


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(values, digits=2):
    """Mean with the 10th and 90th percentile, as a table cell."""
    if not values:
        return "n/a"
    return (f"{statistics.fmean(values):.{digits}f} ({percentile(values, 0.1):.{digits}f} to "
            f"{percentile(values, 0.9):.{digits}f})")


def pair(before, after, digits=1):
    if before is None or after is None:
        return "n/a"
    return f"{before:.{digits}f} / {after:.{digits}f}"


def solve(matrix, vector):
    """Solve a small linear system by Gaussian elimination with pivoting."""
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-12:
            return None
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def fit(samples, columns):
    """Least-squares fit of a value as the sum of a coefficient per column times the sample's quantity."""
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for quantities, value in samples:
        row = [quantities.get(column, 0.0) for column in columns]
        for i in range(size):
            vector[i] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    used = [i for i in range(size) if matrix[i][i] > 0]
    solution = solve([[matrix[i][j] for j in used] for i in used], [vector[i] for i in used]) or []
    return {columns[index]: value for index, value in zip(used, solution)}


def rst_table(rows):
    """Format rows as a reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return text + [rule, ""]


def sort_classes(nets, routed_lengths, failing_links, slew_nets, setup_nets):
    """Return the nets of each class, in the order of the tables."""
    classes = {name: [] for name in CLOCK_CLASSES}
    classes.update({"scan links, failing hold": [], "scan links, all": [], "slew misses": [], "setup path": [],
                    "signal, all": []})
    classes.update({f"signal, {label} um": [] for _, label in BUCKETS})
    classes.update({f"signal, mostly {layer}": [] for layer in LAYERS})
    for name, record in nets.items():
        if record["loads"] == 0:
            continue
        if record["kind"] == "CLOCK":
            if record["sinks"]:
                classes["clock, leaf"].append(name)
            else:
                classes["clock, trunk, " + ("spacing rule" if record["rule"] else "default rule")].append(name)
            continue
        if name in failing_links:
            classes["scan links, failing hold"].append(name)
        if record["scan"]:
            classes["scan links, all"].append(name)
        if name in slew_nets:
            classes["slew misses"].append(name)
        if name in setup_nets:
            classes["setup path"].append(name)
        classes["signal, all"].append(name)
        lengths = routed_lengths.get(name)
        if not lengths:
            continue
        classes["signal, " + next(label for limit, label in BUCKETS if lengths["total"] < limit) + " um"].append(name)
        if max(lengths["layers"].get(layer, 0) for layer in LAYERS) > 0:
            layer = max(LAYERS, key=lambda layer: lengths["layers"].get(layer, 0))
            classes[f"signal, mostly {layer}"].append(name)
    return {name: members for name, members in classes.items() if members}


def class_table(classes, estimate, routed, estimate_spef, routed_spef, global_lengths, routed_lengths):
    """Ratios of each class, routed over estimated."""
    table = [("Class", "Nets", "C ratio", "Wire delay ratio", "Delay change (ps)", "Path R ratio", "Length ratio")]
    for name, members in classes.items():
        c_ratio, delay_ratio, delay_change, r_ratio, length_ratio = [], [], [], [], []
        for net in members:
            before = estimate.get(net)
            after = routed[net]
            if before is None:
                continue
            if before["cap"] > 0:
                c_ratio.append(after["cap"] / before["cap"])
            if before["delay"] is not None and after["delay"] is not None:
                delay_change.append(after["delay"] - before["delay"])

                # Ratios of delays under half a picosecond are mostly rounding
                if before["delay"] >= 0.5:
                    delay_ratio.append(after["delay"] / before["delay"])
            if net in estimate_spef and net in routed_spef and estimate_spef[net][1] > 0:
                r_ratio.append(routed_spef[net][1] / estimate_spef[net][1])
            if net in global_lengths and net in routed_lengths and global_lengths[net]["total"] > 0:
                length_ratio.append(routed_lengths[net]["total"] / global_lengths[net]["total"])
        table.append((name, str(len(members)), spread(c_ratio), spread(delay_ratio), spread(delay_change),
                      spread(r_ratio), spread(length_ratio)))
    return rst_table(table)


def main():
    parser = argparse.ArgumentParser(description="Compare the global-route estimate with extracted parasitics, "
                                                 "net by net, from the project's root.")
    parser.add_argument("--estimate-db", default="build/base/5_1_grt.odb")
    parser.add_argument("--routed-db", default="build/base/5_route.odb")
    parser.add_argument("--spef", default="build/base/5_route.spef", help="the flow's routed SPEF")
    parser.add_argument("--signoff-spef", nargs=2, metavar=("SLOW", "FAST"),
                        help="the sign-off command's parasitics; they then choose the misses to follow")
    parser.add_argument("--estimate-dir", help="take the estimate from estimate_nets.tsv, estimate_endpoints.tsv, "
                                               "estimate_lengths.csv, estimate_reports.txt and estimate_slow.spef, "
                                               "written there by a global-route session with the --write-procs "
                                               "procedures, instead of estimating from --estimate-db")
    parser.add_argument("--write-procs", metavar="FILE", help="write the session procedures to FILE and stop")
    parser.add_argument("--out", default="build/base/correlation")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--reuse", action="store_true", help="keep the session dumps already in --out")
    args = parser.parse_args()

    if args.write_procs:
        with open(args.write_procs, "w") as handle:
            handle.write(SESSION_PROCS)
        print(f"correlate: procedures written to {args.write_procs}")
        return

    # Check the inputs
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    inputs = [args.routed_db, args.spef, "flow/setup.tcl"] + (args.signoff_spef or [])
    if not args.estimate_dir:
        inputs.append(args.estimate_db)
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"correlate: FAIL, {path} does not exist (run from the project's root)")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    sets = [("route", args.spef, args.spef)]
    if args.signoff_spef:
        sets.insert(0, ("signoff", *args.signoff_spef))
    judge = sets[0][0]

    # Time each routed set; the first chooses the misses that every session reports
    lists = {"hold": "OWN", "setup": "", "slew": ""}
    misses = None
    for label, slow, fast in sets:
        if not (args.reuse and os.path.isfile(os.path.join(out, label + "_reports.txt"))):
            lengths = f"correlate_lengths {out}/routed_lengths.csv -detailed_route" if label == "route" else ""
            values = dict(lists, database=os.path.abspath(args.routed_db), slow=os.path.abspath(slow),
                          fast=os.path.abspath(fast), label=label, out=out, lengths=lengths)
            run_session(label, fill(ROUTED_SESSION, values), out, args.threads)
        if label == judge:
            misses = read_misses(os.path.join(out, label + "_misses.tsv"))
            lists = {kind: " ".join(misses[kind]) for kind in misses}
            print(f"correlate: {judge} parasitics miss hold at {len(misses['hold'])} endpoints, setup at "
                  f"{len(misses['setup'])} and slew at {len(misses['slew'])} pins", flush=True)

    # Estimate from the saved global route, unless a global-route session's own dumps are given
    estimate_dir = os.path.abspath(args.estimate_dir) if args.estimate_dir else out
    if args.estimate_dir:
        print(f"correlate: estimate taken from {estimate_dir}", flush=True)
    elif not (args.reuse and os.path.isfile(os.path.join(out, "estimate_reports.txt"))):
        values = dict(lists, database=os.path.abspath(args.estimate_db), out=out)
        log = run_session("estimate", fill(ESTIMATE_SESSION, values), out, args.threads)
        missing = sum(1 for line in open(log) if "EST-0026" in line)
        if missing:
            print(f"correlate: WARNING, {missing} EST-0026 lines: the saved global route misses pins, so this "
                  f"estimate differs from the global-route session's own", flush=True)

    # Read the dumps
    print("correlate: reading the dumps and parasitics", flush=True)
    estimate = read_nets(os.path.join(estimate_dir, "estimate_nets.tsv"))
    routed = {label: read_nets(os.path.join(out, label + "_nets.tsv")) for label, _, _ in sets}
    global_lengths = read_lengths(os.path.join(estimate_dir, "estimate_lengths.csv"), "grt")
    routed_lengths = read_lengths(os.path.join(out, "routed_lengths.csv"), "drt")
    estimate_spef = read_spef(os.path.join(estimate_dir, "estimate_slow.spef"))
    routed_spef = {label: read_spef(slow) for label, slow, _ in sets}
    reports = {label: parse_reports(os.path.join(out, label + "_reports.txt")) for label, _, _ in sets}
    reports["estimate"] = parse_reports(os.path.join(estimate_dir, "estimate_reports.txt"))
    estimate_rc, rules_r = read_layer_rc(platform)
    print(f"correlate: {len(estimate)} nets estimated, {len(global_lengths)} with a global route, "
          f"{len(routed_lengths)} with a detailed route", flush=True)
    for label, _, _ in sets:
        unmatched = sum(1 for name in routed[label] if name not in estimate)
        if unmatched:
            sys.exit(f"correlate: FAIL, {unmatched} nets of the {label} set are not in the estimate; "
                     f"the databases differ")

    # Sort the nets into classes
    judged_paths, judged_slews = reports[judge]
    failing_links = {net for end, path in judged_paths["min"].items() if end.endswith("/SI") for net in path["data_nets"]}
    setup_nets = {net for path in judged_paths["max"].values() for net in path["data_nets"]}
    slew_nets = {net for _, net in judged_slews.values()}
    classes = sort_classes(routed[judge], routed_lengths, failing_links, slew_nets, setup_nets)
    lines = []
    for label, _, _ in sets:
        lines += [f"Classes, {label} parasitics over the global-route estimate: mean (10th to 90th percentile)", ""]
        lines += class_table(classes, estimate, routed[label], estimate_spef, routed_spef[label], global_lengths,
                             routed_lengths)
    print("correlate: class tables done", flush=True)

    # Fit each layer's resistance and capacitance over the signal nets
    signal = [net for net in classes.get("signal, all", []) if net in routed_lengths and net in global_lengths]
    fits = [("estimate", global_lengths, estimate, estimate_spef)]
    fits += [(label, routed_lengths, routed[label], routed_spef[label]) for label, _, _ in sets]
    header = ["Layer", "setRC R", "rules R", "setRC C"]
    columns = []
    for label, lengths, dump, spef in fits:
        resistance = fit([(dict(lengths[net]["layers"], vias=lengths[net]["vias"]), spef[net][0])
                          for net in signal if net in spef], LAYERS + ["vias"])
        capacitance = fit([(lengths[net]["layers"], dump[net]["cap"]) for net in signal], LAYERS)
        columns.append((resistance, capacitance))
        header += [f"{label} R", f"{label} C"]
    table = [tuple(header)]
    for layer in LAYERS + ["vias"]:
        row = [layer, f"{estimate_rc[layer][0]:.1f}" if layer in estimate_rc else "",
               f"{rules_r[layer]:.1f}" if layer in rules_r else "",
               f"{estimate_rc[layer][1]:.3f}" if layer in estimate_rc else ""]
        for resistance, capacitance in columns:
            row += [f"{resistance[layer]:.1f}" if layer in resistance else "",
                    f"{capacitance[layer]:.3f}" if layer in capacitance else ""]
        table.append(tuple(row))
    lines += ["Layers: R in ohm/um (vias in ohm a via), C in fF/um; each set fitted by least squares over the signal "
              "nets' wire C and total R against their length per layer", ""] + rst_table(table)

    # Fit each clock class as one wire
    table = [("Clock class", "Parasitics", "R (ohm/um)", "C (fF/um)", "Length (um)", "On M2 and M3")]
    for name in CLOCK_CLASSES:
        clock = [net for net in classes.get(name, []) if net in routed_lengths and net in global_lengths]
        for label, lengths, dump, spef in fits:
            resistance = fit([({"wire": lengths[net]["total"], "vias": lengths[net]["vias"]}, spef[net][0])
                              for net in clock if net in spef], ["wire", "vias"])
            capacitance = fit([({"wire": lengths[net]["total"]}, dump[net]["cap"]) for net in clock], ["wire"])
            total = sum(lengths[net]["total"] for net in clock)
            low = sum(lengths[net]["layers"].get("M2", 0) + lengths[net]["layers"].get("M3", 0) for net in clock)
            table.append((name, label, f"{resistance.get('wire', 0):.1f}", f"{capacitance.get('wire', 0):.3f}",
                          f"{total:.0f}", f"{100 * low / max(total, 1e-9):.0f}%"))
    lines += ["Clock nets, each class fitted as one wire", ""] + rst_table(table)
    print("correlate: layer and clock fits done", flush=True)

    # Compare endpoint slack, routed against estimated
    estimate_ends = read_endpoints(os.path.join(estimate_dir, "estimate_endpoints.tsv"))
    routed_ends = read_endpoints(os.path.join(out, judge + "_endpoints.tsv"))
    table = [("Check", "Estimate slack (ps)", "Endpoints", "Change mean (ps)", "1st percentile", "Worst",
              "Routed misses")]
    for index, check in ((0, "hold"), (1, "setup")):
        for low, high in ((float("-inf"), 10), (10, 20), (20, 50)):
            changes = []
            missed = 0
            for pin, before in estimate_ends.items():
                after = routed_ends.get(pin)
                if after is None or before[index] is None or after[index] is None:
                    continue
                if low <= before[index] < high:
                    changes.append(after[index] - before[index])
                    missed += after[index] < 0
            if changes:
                span = f"under {high}" if low == float("-inf") else f"{low} to {high}"
                table.append((check, span, str(len(changes)), f"{statistics.fmean(changes):.1f}",
                              f"{percentile(changes, 0.01):.1f}", f"{min(changes):.1f}", str(missed)))
    lines += [f"Endpoint slack at the worse corner, {judge} less estimate", ""] + rst_table(table)

    # Split each hold miss into clock skew and data
    table = [("Endpoint", "Launch flop", "Launch clock", "Capture clock", "Skew change", "Data change", "Slack")]
    for end in misses["hold"]:
        before = reports["estimate"][0]["min"].get(end)
        after = judged_paths["min"].get(end)
        if before is None or after is None:
            sys.exit(f"correlate: FAIL, no hold path to {end} in the estimate's or the {judge} reports")
        skew = (after["capture_clock"] - after["launch_clock"]) - (before["capture_clock"] - before["launch_clock"])
        data = (after["arrival"] - after["launch_clock"]) - (before["arrival"] - before["launch_clock"])
        table.append((end, after["start"], pair(before["launch_clock"], after["launch_clock"]),
                      pair(before["capture_clock"], after["capture_clock"]), f"{skew:+.1f}", f"{data:+.1f}",
                      pair(before["slack"], after["slack"])))
    lines += [f"Hold misses at FF, estimate / {judge} (ps): skew is the capture clock less the launch clock, data "
              "runs from the launch clock to the endpoint", ""] + rst_table(table)

    # List each setup miss stage by stage
    for end in misses["setup"]:
        before = reports["estimate"][0]["max"].get(end)
        after = judged_paths["max"].get(end)
        if before is None or after is None:
            sys.exit(f"correlate: FAIL, no setup path to {end} in the estimate's or the {judge} reports")
        stages = {stage["pin"]: stage for stage in before["stages"]}
        table = [("Pin", "Cell", "Fanout", "Cap (fF)", "Slew (ps)", "Delay (ps)", "Net length (um)", "Routed layers (um)")]
        for stage in after["stages"]:
            old = stages.get(stage["pin"], {})
            net = stage["net"]
            layers = routed_lengths.get(net, {}).get("layers", {})
            table.append((stage["pin"], stage["cell"], str(stage["fanout"] or ""), pair(old.get("cap"), stage["cap"]),
                          pair(old.get("slew"), stage["slew"]), pair(old.get("delay"), stage["delay"]),
                          pair(global_lengths.get(net, {}).get("total"), routed_lengths.get(net, {}).get("total")),
                          " ".join(f"{layer} {value:.0f}" for layer, value in layers.items() if value >= 0.5)))
        lines += [f"Setup path to {end}, estimate / {judge} (ps): slack {pair(before['slack'], after['slack'])}, "
                  f"launch clock {pair(before['launch_clock'], after['launch_clock'])}, capture clock "
                  f"{pair(before['capture_clock'], after['capture_clock'])}, pessimism removed "
                  f"{pair(before['pessimism'], after['pessimism'])}, setup time "
                  f"{pair(before['check'], after['check'])}", ""] + rst_table(table)

    # List the slew misses with their nets
    table = [("Pin", "Net", "Loads", "Slew (ps)", "Net length (um)", "Routed layers (um)")]
    for pin in misses["slew"]:
        after, net = judged_slews.get(pin, (None, ""))
        before = reports["estimate"][1].get(pin, (None, ""))[0]
        layers = routed_lengths.get(net, {}).get("layers", {})
        table.append((pin, net, str(routed[judge].get(net, {}).get("loads", "")), pair(before, after),
                      pair(global_lengths.get(net, {}).get("total"), routed_lengths.get(net, {}).get("total")),
                      " ".join(f"{layer} {value:.0f}" for layer, value in layers.items() if value >= 0.5)))
    lines += [f"Slew misses at SS, estimate / {judge}", ""] + rst_table(table)

    path = os.path.join(out, "correlation.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"correlate: tables written to {path}", flush=True)


if __name__ == "__main__":
    main()
