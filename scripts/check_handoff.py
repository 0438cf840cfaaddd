#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py          Hand-off SDC and timing models against flat timing
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slack.tcl")

# Port groups, each by direction and name patterns
GROUPS = [
    ("tone/usig inputs",   "input",  ["tone_*", "usig_*"]),
    ("tone/usig ready",    "output", ["tone_ready", "usig_ready"]),
    ("flag outputs",       "output", ["flag_*"]),
    ("flag_ready",         "input",  ["flag_ready"]),
    ("AXI inputs",         "input",  ["s_axi_*"]),
    ("AXI outputs",        "output", ["s_axi_*"]),
    ("scan_in",            "input",  ["scan_in*"]),
    ("scan_out",           "output", ["scan_out*"]),
    ("scan_en",            "input",  ["scan_en"]),
    ("resets",             "input",  ["rst_n", "axi_aresetn"]),
]


# What ends the worst path of a port: a clock, a set_max_delay bound, or no path
BOUNDS = ("clock", "exception", "-")


class CannotCheck(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# The model's session runs in sta, since OpenROAD links only cells that have
# a LEF.
def run_session(name, folder, settings, timeout):
    table = os.path.join(folder, name + ".tsv")
    log = os.path.join(folder, name + ".log")
    for path in (table, log):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, PORT_TABLE=table, **settings)
    command = ["sta" if "PORT_MODEL" in settings else "openroad", "-exit", "-no_init", "-no_splash",
               "-threads", environment.get("THREADS", "4"), SESSION]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotCheck(f"the {name} session ran past {timeout} s")
    except OSError as error:
        raise CannotCheck(f"the {name} session did not start: {error}")
    if status != 0 or not os.path.isfile(table):
        tail = open(log).read().strip().splitlines()[-1:] or ["(empty log)"]
        raise CannotCheck(f"the {name} session ended with {status}: {tail[0][:160]}")
    return read_table(table), log


def read_table(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_ps", "hold_ps", "setup_bound", "hold_bound"]:
            raise CannotCheck(f"{path} has no port table")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in BOUNDS or fields[5] not in BOUNDS:
                raise CannotCheck(f"{path}:{number} cannot be read: {line.strip()[:80]}")
            try:
                rows[fields[0]] = (fields[1], slack(fields[2]), slack(fields[3]), fields[4], fields[5])
            except ValueError:
                raise CannotCheck(f"{path}:{number} cannot be read: {line.strip()[:80]}")
    if "*" not in rows or len(rows) < 2:
        raise CannotCheck(f"{path} holds no ports")
    return rows


def slack(text):
    return math.inf if text.upper() in ("INF", "1E+30", "") else float(text)


# Warnings and errors while the constraints were read, such as a name that
# matches nothing
def reading_warnings(log):
    inside = False
    found = []
    for line in open(log):
        if line.startswith("port-slack: reading"):
            inside = True
        elif line.startswith("port-slack: read"):
            inside = False
        elif inside and re.search(r"\[(WARNING|ERROR)\b", line):
            found.append(line.strip())
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def group_of(port, direction):
    for name, kind, patterns in GROUPS:
        if direction == kind and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other " + direction + "s"


# A view may read better than flat timing by at most optimistic ps and worse by
# at most pessimistic ps. With left_out, a port whose flat worst path ends on an
# exception, or that no flat path reaches, is only listed, and the clock ports
# and all paths, which a model hides, are left out. OpenSTA passes no clock
# through a clock gate whose enable is held, so in shift mode the chains behind
# gates have no flat path.
def compare(reference, candidate, optimistic, pessimistic, labels, prefix, left_out=False):
    misses = []
    notes = []
    worst = {}
    for port in sorted(set(reference) | set(candidate)):
        if port not in reference or port not in candidate:
            misses.append(f"port {port} is in one table only")
            continue
        direction = reference[port][0]
        if left_out and direction in ("all", "clock"):
            continue
        group = "all paths" if port == "*" else group_of(port, direction)
        for index in (1, 2):
            label = labels[index - 1 + (2 if direction == "output" else 0)]
            flat, view, bound = reference[port][index], candidate[port][index], reference[port][index + 2]
            if math.isinf(flat) and math.isinf(view):
                continue
            if left_out and bound == "exception":
                notes.append(f"{group} {label}: {port} ends on an exception, {flat:.2f} ps flat, {view:.2f} ps here")
                continue
            if left_out and bound == "-" and math.isinf(view):
                continue
            if left_out and math.isinf(flat):
                notes.append(f"{group} {label}: {port} has no path in the flat timing, {view:.2f} ps here")
                continue
            gap = math.inf if math.isinf(flat) or math.isinf(view) else view - flat
            if gap > optimistic or -gap > pessimistic:
                misses.append(f"{group} {label}: {port} {flat:.2f} ps flat, {view:.2f} ps here")
            key = (group, label)
            if key not in worst or abs(gap) > abs(worst[key][0]):
                worst[key] = (gap, port, flat, view)

    print(f"{'Group':20s} {'Check':16s} {'Flat ps':>10s} {'View ps':>10s} {'Diff ps':>8s}  Port")
    for (group, label), (gap, port, flat, view) in sorted(worst.items()):
        print(f"{group:20s} {label:16s} {flat:10.2f} {view:10.2f} {gap:+8.2f}  {port}")
    for note in notes:
        print(f"NOTE  {prefix}: {note}")
    for miss in misses:
        print(f"MISS  {prefix}: {miss}")
    return misses


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# One instance of the block, with the netlist's ports
def write_wrapper(netlist, top, path):
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;")
    ports = []
    try:
        with open(netlist) as text:
            inside = False
            for line in text:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                elif inside and re.match(r"^\s*(wire|endmodule)\b", line):
                    break
                elif inside:
                    match = declaration.match(line)
                    if match:
                        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    except OSError as error:
        raise CannotCheck(f"cannot read {netlist}: {error}")
    if not ports:
        raise CannotCheck(f"{netlist} declares no ports of {top}")
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path, "w") as wrapper:
        wrapper.write(f"module {name} ({', '.join(port for _, _, port in ports)});\n")
        for direction, width, port in ports:
            wrapper.write(f"  {' '.join(word for word in (direction, width, port) if word)};\n")
        connections = ",\n    ".join(f".{port}({port})" for _, _, port in ports)
        wrapper.write(f"  {top} block (\n    {connections});\n")
        wrapper.write("endmodule\n")
    return len(ports)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_sdc(arguments, folder):
    block = {"PORT_CORNER": arguments.corner, "PORT_NETLIST": arguments.netlist, "PORT_SPEF": arguments.spef}
    flat, _ = run_session("flat", folder, dict(block, PORT_SDC=arguments.sdc), arguments.timeout)
    view, log = run_session("handoff", folder, dict(block, PORT_SDC=arguments.view), arguments.timeout)
    misses = [f"reading {os.path.basename(arguments.view)}: {line[:120]}" for line in reading_warnings(log)]
    for miss in misses:
        print(f"MISS  constraints: {miss}")
    misses += compare(flat, view, arguments.tolerance, arguments.tolerance,
                      ("setup", "hold", "setup", "hold"), "slack")
    return misses


# The flat run writes the budgets as numbers, which the wrapper then reads.
def check_model(arguments, folder):
    budgets = os.path.join(folder, "budgets.sdc")
    block = {"PORT_CORNER": arguments.corner, "PORT_NETLIST": arguments.netlist, "PORT_SPEF": arguments.spef}
    flat, _ = run_session("flat", folder, dict(block, PORT_SDC=arguments.sdc, PORT_UNDRIVEN="1",
                                               PORT_PLAIN=budgets), arguments.timeout)
    wrapper = os.path.join(folder, f"{arguments.top}_wrapper.v")
    write_wrapper(arguments.netlist, arguments.top, wrapper)
    if not os.path.isfile(arguments.view):
        raise CannotCheck(f"no model {arguments.view}")
    view, log = run_session("model", folder, {"PORT_CORNER": arguments.corner, "PORT_MODEL": arguments.view,
                                              "PORT_WRAPPER": wrapper, "PORT_SDC": budgets},
                            arguments.timeout)
    misses = [f"reading the budgets with the model: {line[:120]}" for line in reading_warnings(log)]
    for miss in misses:
        print(f"MISS  constraints: {miss}")
    misses += compare(flat, view, arguments.tolerance, arguments.pessimism,
                      ("setup", "hold", "clock-to-output", "min output"), "model", left_out=True)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("sdc", "model"))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's own constraints")
    parser.add_argument("--view", required=True, help="hand-off SDC or timing model")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="scca_top")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that the view may read better than flat timing, and worse unless --pessimism")
    parser.add_argument("--pessimism", type=float, help="ps that the view may read worse than flat timing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="s for each session")
    arguments = parser.parse_args()
    if arguments.pessimism is None:
        arguments.pessimism = arguments.tolerance

    name = f"handoff-{arguments.kind}"
    title = f"{arguments.mode} at {arguments.corner}"
    try:
        for path in (arguments.sdc, arguments.view, arguments.netlist, arguments.spef):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CannotCheck(f"no file {path}")
        os.makedirs(arguments.out, exist_ok=True)
        check = check_sdc if arguments.kind == "sdc" else check_model
        misses = check(arguments, arguments.out)
    except CannotCheck as error:
        print(f"{name}: FAIL {title} (cannot check: {error})")
        return 1
    if misses:
        print(f"{name}: FAIL {title}, {len(misses)} misses")
        return 1
    print(f"{name}: PASS {title}, within +{arguments.tolerance:g} and -{arguments.pessimism:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
