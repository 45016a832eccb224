#!/usr/bin/env python3
#------------------------------------------------------------------------------
# unit_power.py  Power of the top by unit and kind
#------------------------------------------------------------------------------
"""unit_power.py INSTANCES.tsv NETLIST.v [--label NAME] > table.rst"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_KINDS = ("clock", "sequential", "combinational")

STANDARD_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI",
              "D", "E", "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}
CLOCK_PORTS = ("clk", "fab_clk")

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
BUFFER_PREFIXES = ("BUF", "INV", "CKINVDC", "HB")

PORTS_AND_MACROS = "ports and macros"
SHARED_TREE = "shared tree"

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


def fail(message):
    sys.exit("unit_power: " + message)


def build_relative(path):
    return re.split(r"(?:^|/)[\w.-]*build/", os.path.abspath(path))[-1]


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.names = []
        self.cells = []
        self.pins = []


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    tokens = [token for token in TOKEN.findall(text) if token[:2] not in ("//", "/*")]
    netlist = Netlist()
    position = 0

    def peek():
        if position >= len(tokens):
            fail("%s ends inside a statement" % path)
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            fail("%s: expected '%s' but found '%s' after '%s'"
                 % (path, expected, token, " ".join(tokens[max(0, position - 6):position])))
        position += 1
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail("%s: expected a bit index but found '%s'" % (path, token))
        return int(token)

    def identifier(token):
        return token[1:].replace("\\", "") if token.startswith("\\") else token

    def bits(name):
        if name not in netlist.vectors:
            return [name]
        high, low = netlist.vectors[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                separator = take()
                if separator == "}":
                    return result
                if separator != ",":
                    fail("%s: unexpected '%s' in a concatenation" % (path, separator))
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            name = identifier(token)
            if peek() != "[":
                return bits(name)
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            take("]")
            return ["%s[%d]" % (name, high)]
        fail("%s: cannot read the connection '%s'" % (path, token))

    # Module header
    take("module")
    take()
    if peek() == "(":
        take("(")
        while take() != ")":
            pass
    take(";")

    # Declarations and instances
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                low = number()
                take("]")
                span = (high, low)
            while True:
                name = identifier(take())
                if span:
                    netlist.vectors[name] = span
                if keyword == "input":
                    netlist.inputs += bits(name)
                elif keyword == "output":
                    netlist.outputs += bits(name)
                elif keyword == "inout":
                    fail("%s: inout port %s cannot be given a direction" % (path, name))
                if take() == ";":
                    break
            continue
        if keyword == "assign" or not (keyword[0] == "\\" or keyword[0].isalpha() or keyword[0] == "_"):
            fail("%s: the statement '%s %s' is not a plain cell instance" % (path, keyword, peek()))
        name = identifier(take())
        take("(")
        connections = []
        if peek() == ")":
            take(")")
        else:
            while True:
                take(".")
                pin = take()
                take("(")
                connected = [] if peek() == ")" else expression()
                take(")")
                connections.append((pin, connected))
                separator = take()
                if separator == ")":
                    break
                if separator != ",":
                    fail("%s: instance %s has a positional or broken connection" % (path, name))
        take(";")
        netlist.names.append(name)
        netlist.cells.append(keyword)
        netlist.pins.append(connections)

    if not netlist.names:
        fail("%s holds no cell instance" % path)
    return netlist


#------------------------------------------------------------------------------
# Power table
#------------------------------------------------------------------------------

def read_power(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    if not lines or lines[0].split("\t") != HEADER:
        fail("%s: the header is not '%s'" % (path, " ".join(HEADER)))
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail("%s line %d: %d fields instead of %d" % (path, number, len(fields), len(HEADER)))
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail("%s line %d: a power that is not a number" % (path, number))
        if fields[0] in power:
            fail("%s line %d: %s is listed twice" % (path, number, fields[0]))
        power[fields[0]] = (fields[1], watts[3])
    if not power:
        fail("%s holds no instance" % path)
    return power


def read_signoff(path):
    if not os.path.exists(path):
        return None
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return {kind: float(figures["%s_power_mw" % kind]) for kind in SIGNOFF_KINDS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("cannot take sign-off's power figures from %s: %s" % (path, error))


#------------------------------------------------------------------------------
# Classification
#------------------------------------------------------------------------------

def unit_of_name(name):
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return "top"

    # Generate indices and numbered copies fold into one unit (g_tile_use[3], u_tile_clock_gate_3)
    head = name.split(".")[0]
    return re.sub(r"(\[\d+\]|_\d+)$", "", head)


def kind_of_cell(cell):
    if not STANDARD_CELL.match(cell):
        return "macro"
    if cell.startswith(FILL_PREFIXES):
        return "fill"
    if cell.startswith(FLOP_PREFIXES):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    return "logic"


def connect(netlist):
    count = len(netlist.names)
    kinds = [kind_of_cell(cell) for cell in netlist.cells]
    driver = {}
    loads = defaultdict(list)
    outputs = [[] for _ in range(count)]

    def drive(net, source):
        if net in driver:
            fail("net %s has two drivers (%s and %s)" % (net, describe(driver[net]), describe(source)))
        driver[net] = source

    def describe(source):
        return "port" if source[0] < 0 else "%s/%s" % (netlist.names[source[0]], source[1])

    for port in netlist.inputs:
        drive(port, (-1, port))
    for port in netlist.outputs:
        loads[port].append((-1, port))

    # Standard cells by pin name
    for index in range(count):
        if kinds[index] == "macro":
            continue
        for pin, nets in netlist.pins[index]:
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        drive(net, (index, pin))
                        outputs[index].append(net)
            elif pin in INPUT_PINS:
                for net in nets:
                    if net is not None:
                        loads[net].append((index, pin))
            else:
                fail("pin %s of cell %s (%s) is neither a known input nor a known output"
                     % (pin, netlist.cells[index], netlist.names[index]))

    # Macro pins take the direction that their nets leave open
    for index in range(count):
        if kinds[index] != "macro":
            continue
        for pin, nets in netlist.pins[index]:
            nets = [net for net in nets if net is not None]
            if any(net in driver for net in nets):
                for net in nets:
                    loads[net].append((index, pin))
            else:
                for net in nets:
                    drive(net, (index, pin))
                    outputs[index].append(net)

    return kinds, loads, outputs


def is_clock_pin(kind, pin):
    return (kind in ("flop", "gate") and pin == "CLK") or (kind == "macro" and pin.lower() == "clk")


def clock_tree(netlist, kinds, loads, outputs):
    """Units of the clock tree's buffers and of the clock gates, by instance."""
    ports = [port for port in CLOCK_PORTS if port in netlist.inputs]
    if not ports:
        fail("the netlist has none of the clock ports %s" % ", ".join(CLOCK_PORTS))
    order = []
    seen = set()

    def walk(frontier):
        while frontier:
            net = frontier.pop()
            for index, pin in loads.get(net, ()):
                if index < 0 or index in seen:
                    continue
                buffer = kinds[index] == "logic" and netlist.cells[index].startswith(BUFFER_PREFIXES)
                if buffer or (kinds[index] == "gate" and pin == "CLK"):
                    seen.add(index)
                    order.append(index)
                    frontier += outputs[index]

    # A gate whose clock comes from elsewhere starts a tree of its own
    walk(list(ports))
    for index, kind in enumerate(kinds):
        if kind == "gate" and index not in seen:
            seen.add(index)
            order.append(index)
            walk(list(outputs[index]))

    # Sinks' units, from the leaves up
    below = {}
    units = {}
    for index in reversed(order):
        found = set()
        for net in outputs[index]:
            for load, pin in loads.get(net, ()):
                if load < 0 or not is_clock_pin(kinds[load], pin) and load not in below:
                    continue
                if load in below:
                    found |= below[load]
                elif kinds[load] == "flop":
                    found.add(unit_of_name(netlist.names[load]))
                elif kinds[load] == "gate":
                    found.add(units.get(load) or unit_of_name(netlist.names[load]))
                else:
                    found.add(PORTS_AND_MACROS)
        if kinds[index] == "gate":
            name = netlist.names[index]
            if "." in name or not found:
                units[index] = unit_of_name(name)
            else:
                units[index] = min(found) if len(found) == 1 else SHARED_TREE
            below[index] = {units[index]}
        elif found:
            below[index] = found
            units[index] = min(found) if len(found) == 1 else SHARED_TREE
    for index, kind in enumerate(kinds):
        if kind == "gate" and index not in units:
            units[index] = unit_of_name(netlist.names[index])
    return units


def logic_units(netlist, kinds, loads, outputs, tree):
    """Unit of every combinational cell, by the registers that its fan-out reaches."""
    register = {}
    for index, kind in enumerate(kinds):
        if kind == "flop":
            register[index] = unit_of_name(netlist.names[index])
        elif kind == "gate":
            register[index] = tree[index]

    # A register pin that reconverging paths reach counts once for each path. This keeps the walk
    # linear in time, and it can tip the vote of a cell whose fan-out splits between units.
    reached = {}
    open_cells = set()
    for start, kind in enumerate(kinds):
        if kind != "logic" or start in tree or start in reached:
            continue
        stack = [(start, None)]
        while stack:
            index, successors = stack[-1]
            if successors is None:
                open_cells.add(index)
                successors = [load for net in outputs[index] for load, pin in loads.get(net, ())]
                successors = [load for load in successors
                              if load >= 0 and kinds[load] == "logic" and load not in tree]
                stack[-1] = (index, iter(successors))
                continue
            following = next(successors, None)
            if following is not None:
                if following in open_cells:
                    loop = [netlist.names[entry] for entry, _ in stack]
                    loop = loop[loop.index(netlist.names[following]):]
                    fail("combinational loop through %s" % " -> ".join(loop + [netlist.names[following]]))
                if following not in reached:
                    stack.append((following, None))
                continue
            stack.pop()
            total = Counter()
            for net in outputs[index]:
                for load, pin in loads.get(net, ()):
                    if load < 0:
                        continue
                    if load in register:
                        if not is_clock_pin(kinds[load], pin):
                            total[register[load]] += 1
                    elif kinds[load] == "logic" and load not in tree:
                        total.update(reached[load])
            reached[index] = total
            open_cells.discard(index)

    units = {}
    for index, total in reached.items():
        name = netlist.names[index]
        votes = [(count, unit) for unit, count in total.items() if count]
        if name.startswith("spare_"):
            units[index] = "spares"
        elif votes:
            units[index] = max(votes)[1]
        else:
            units[index] = PORTS_AND_MACROS
    return units


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

COLUMNS = ["sequential", "combinational", "clock gates", "clock tree"]


def simple_table(header, rows, total):
    widths = [max(len(str(row[column])) for row in [header] + rows + [total]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [line(total), border]


def main():
    parser = argparse.ArgumentParser(description="Power of the top's own cells by unit and kind, as an RST table.")
    parser.add_argument("instances", metavar="INSTANCES.tsv")
    parser.add_argument("netlist", metavar="NETLIST.v")
    parser.add_argument("--label", help="name of the run in the sentence above the table")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    run = os.path.dirname(os.path.dirname(os.path.abspath(arguments.instances)))
    report = os.path.join(run, "report.json")
    signoff = read_signoff(report)
    label = arguments.label or os.path.basename(run)
    netlist = read_netlist(arguments.netlist)
    kinds, loads, outputs = connect(netlist)

    # Both sides must list the same instances
    placed = set(netlist.names)
    if len(placed) != len(netlist.names):
        fail("%s names an instance twice" % arguments.netlist)
    missing = [name for index, name in enumerate(netlist.names) if name not in power and kinds[index] != "fill"]
    if missing:
        fail("%d instances of %s have no power line in %s, such as %s"
             % (len(missing), arguments.netlist, arguments.instances, ", ".join(missing[:3])))
    for index, name in enumerate(netlist.names):
        if name not in power:
            continue
        cell, watts = power[name]
        if cell != netlist.cells[index]:
            fail("%s is a %s in %s but a %s in %s"
                 % (name, netlist.cells[index], arguments.netlist, cell, arguments.instances))
        if kinds[index] == "fill" and watts != 0:
            fail("the fill cell %s has %g W in %s" % (name, watts, arguments.instances))
    stray = [name for name in power if name not in placed]
    if stray:
        fail("%d power lines of %s name no instance of %s, such as %s"
             % (len(stray), arguments.instances, arguments.netlist, ", ".join(stray[:3])))

    tree = clock_tree(netlist, kinds, loads, outputs)
    logic = logic_units(netlist, kinds, loads, outputs, tree)

    # Sums by unit and kind
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macro_watts = 0.0
    for index, name in enumerate(netlist.names):
        kind = kinds[index]
        if kind == "fill":
            continue
        watts = power[name][1]
        if kind == "macro":
            macro_watts += watts
        elif kind == "flop":
            row = table[unit_of_name(name)]
            row[0] += 1
            row[1] += watts
        elif kind == "gate":
            table[tree[index]][3] += watts
        elif index in tree:
            table[tree[index]][4] += watts
        else:
            table[logic[index]][2] += watts

    rows = sorted(table.items(), key=lambda item: (-sum(item[1][1:]), item[0]))
    sums = [sum(row[column] for _, row in rows) for column in range(5)]

    def milliwatts(value):
        return "%.3f" % (value * 1e3)

    header = ["unit", "flops"] + ["%s mW" % column for column in COLUMNS] + ["total mW"]
    body = [[unit, row[0]] + [milliwatts(value) for value in row[1:]] + [milliwatts(sum(row[1:]))] for unit, row in rows]
    total = ["total", sums[0]] + [milliwatts(value) for value in sums[1:]] + [milliwatts(sum(sums[1:]))]

    print(".. generated by runs/unit_power.py from %s and %s; do not edit by hand"
          % (build_relative(arguments.instances), build_relative(arguments.netlist)))
    print()
    print("The power of the top's own cells in %s is split below by unit and kind. The macros' %.3f mW is not included."
          % (label, macro_watts * 1e3))
    print()
    print("\n".join(simple_table(header, body, total)))
    print()
    if signoff is None:
        print("No sign-off figures were found (%s is missing)." % build_relative(report))
    else:
        given = [signoff[kind] for kind in SIGNOFF_KINDS]
        found = [(sums[3] + sums[4]) * 1e3, sums[1] * 1e3, sums[2] * 1e3]
        differences = [here - there for here, there in zip(found, given)]
        print("Sign-off (%s) gives %.3f mW of clock, %.3f mW of sequential and %.3f mW of combinational power. "
              "This table gives %.3f, %.3f and %.3f mW, with the clock gates counted as clock, "
              "a difference of %+.3f, %+.3f and %+.3f mW." % (build_relative(report), *given, *found, *differences))


if __name__ == "__main__":
    main()
