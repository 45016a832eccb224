#------------------------------------------------------------------------------
# compare_modes.py  Timing models of one level, mode against mode
#------------------------------------------------------------------------------

import itertools
import re
import sys

# Tables are read at one point: 20 ps of transition, within the 5 to 110 ps
# that the BUFx2 port drivers give, and the 5 fF load of every output
POINT = {
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 20.0,
    "total_output_net_capacitance": 5.0,
}
SAME_PS = 0.5
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")

#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []


def parse(path):
    """Groups and attributes of a Liberty file, from its tokens."""
    items = tokens(path)
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(items):
        word = items[at]
        if word == "}":
            stack.pop()
            if not stack:
                sys.exit("%s: unbalanced braces" % path)
            at += 1
            continue
        if at + 1 >= len(items):
            sys.exit("%s: ends inside a statement" % path)
        if items[at + 1] == ":":
            end = items.index(";", at)
            stack[-1].attributes[word] = " ".join(items[at + 2:end]).strip('"')
            at = end + 1
        elif items[at + 1] == "(":
            close = items.index(")", at)
            args = [item.strip('"') for item in items[at + 2:close] if item != ","]
            if items[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                at = close + 2 if items[close + 1] == ";" else close + 1
        else:
            sys.exit("%s: unread token %r" % (path, word))
    if len(stack) != 1:
        sys.exit("%s: unbalanced braces" % path)
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past its ends."""
    if len(axis) == 1:
        return values[0]
    upper = next((i for i in range(1, len(axis)) if axis[i] >= point), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, templates):
    template = templates.get(table.args[0], {})
    axes = []
    for number in ("1", "2"):
        variable = template.get("variable_" + number)
        if variable is None:
            break
        index = table.attributes.get("index_" + number) or template.get("index_" + number)
        if variable not in POINT or not index:
            sys.exit("no value for the table variable %s" % variable)
        axes.append((numbers(index[0]), POINT[variable]))
    values = numbers(table.attributes["values"][0])
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (first, x), (second, y) = axes
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, y) for row in rows], x)


def arcs(path, cell_name):
    """{(pin, related pin, timing type, condition, table): value} of one cell."""
    library = next(group for group in parse(path).groups if group.kind == "library")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = group.attributes
    cell = next((group for group in library.groups
                 if group.kind == "cell" and group.args == [cell_name]), None)
    if cell is None:
        sys.exit("%s: no cell %s" % (path, cell_name))
    pins = [group for group in cell.groups if group.kind == "pin"]
    for bus in (group for group in cell.groups if group.kind == "bus"):
        pins.extend(group for group in bus.groups if group.kind == "pin")
    found = {}
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (pin.args[0], timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("sdf_cond", ""))
            for table in (group for group in timing.groups if group.kind in TABLES):
                found[key + (table.kind,)] = table_value(table, templates)
    if not found:
        sys.exit("%s: no timing arc" % path)
    return found


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def ports(names):
    """Pin names in ranges by bus, such as scan_out[0:127]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in sorted(buses.items()):
        if None in bits:
            words.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append("%s[%d]" % (base, start) if start == previous
                         else "%s[%d:%d]" % (base, start, previous))
            if bit is not None:
                start = previous = bit
    return " ".join(words) if words else "none"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_modes.py VIEW_DIR CELL MODES CORNERS")
    view_dir, cell, modes, corners = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
    print("# modes.txt  Generated by flow/views/compare_modes.py from the %s timing models" % cell)
    print("# Each table read at %s, arcs differing by more than %.1f ps"
          % (", ".join("%s %g" % item for item in POINT.items()), SAME_PS))
    for corner in corners:
        models = {mode: arcs("%s/%s_%s_%s.lib" % (view_dir, cell, mode, corner), cell)
                  for mode in modes}
        for first, second in itertools.combinations(modes, 2):
            one, other = models[first], models[second]
            only_first = {key[0] for key in one.keys() - other.keys()}
            only_second = {key[0] for key in other.keys() - one.keys()}
            differ = {}
            for key in one.keys() & other.keys():
                change = other[key] - one[key]
                if abs(change) > SAME_PS and abs(change) > abs(differ.get(key[0], 0.0)):
                    differ[key[0]] = change
            verdict = "same" if not (only_first or only_second or differ) else "differ"
            print("%-8s %-9s %-9s %s" % (corner, first, second, verdict))
            print("    arcs only in %-9s %s" % (first, ports(only_first)))
            print("    arcs only in %-9s %s" % (second, ports(only_second)))
            if differ:
                worst = max(differ, key=lambda name: abs(differ[name]))
                print("    arcs that differ   %s (largest %+.1f ps at %s)"
                      % (ports(differ), differ[worst], worst))
            else:
                print("    arcs that differ   none")


if __name__ == "__main__":
    main()
