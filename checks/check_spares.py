#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_spares.py  Spare cell kinds, area and reach of one level
#------------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z0-9_]+)$")
TIE_ROLE = re.compile(r"^tie_")

# Flip-flops and latches of the kit. Clock gates (ICG*) hold a latch but are
# not registers a spare would be wired to, so they are left out.
REGISTER_PATTERNS = ["DFF*", "SDF*", "ASYNC_DFF*", "DHL*", "DLL*"]
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# Cells that are no logic, by LEF class and by name
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCK_CLASSES = ("BLOCK", "PAD", "RING", "COVER")

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED|COVER|UNPLACED)\w+(?:\s+[^+;]+?)?\s+)*"
    r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b.*;$")
ROW = re.compile(
    r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(F?[NSEW])"
    r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;$")


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Spare cells of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--kinds", required=True, help="spare masters to find, blank separated")
    parser.add_argument("--limit", type=float, required=True, help="register to spare distance (um)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--utilization", action="store_true", help="row utilization with and without spares")
    return parser.parse_args()


#------------------------------------------------------------------------------
# LEF sizes and classes
#------------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("input: no LEF %s" % path)
        name = None
        kind = None
        seen_pin = False
        in_properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    in_properties = False
                if in_properties:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2 and name is None:
                    name, kind, seen_pin = words[1], words[0], False
                    target = macros if kind == "MACRO" else sites
                    target[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif words[0] in ("PIN", "OBS"):
                    seen_pin = True
                elif seen_pin:
                    continue
                elif words[0] == "CLASS":
                    target[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    target[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
    return macros, sites


#------------------------------------------------------------------------------
# DEF components and rows
#------------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path):
        raise CheckError("input: no DEF %s" % path)
    units = None
    rows = []
    components = []
    with open(path) as source:
        section = None
        pending = ""
        pending_line = 0
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if pending:
                        raise CheckError("def: line %d can not be parsed: %s" % (pending_line, pending[:120]))
                    section = None
                    continue
                if not text:
                    continue
                if not pending:
                    pending_line = number
                pending = (pending + " " + text).strip()
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                if not match:
                    raise CheckError("def: line %d can not be parsed: %s" % (pending_line, pending[:120]))
                name, master, _, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
                pending = ""
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                try:
                    units = int(text.split()[3])
                except (IndexError, ValueError):
                    raise CheckError("def: line %d can not be parsed: %s" % (number, text))
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match:
                    raise CheckError("def: line %d can not be parsed: %s" % (number, text))
                rows.append(match.groups())
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
    if units is None:
        raise CheckError("def: no UNITS DISTANCE MICRONS line in %s" % path)
    if not components:
        raise CheckError("def: no COMPONENTS in %s" % path)
    return units, rows, components


#------------------------------------------------------------------------------
# Nearest spare of one kind
#------------------------------------------------------------------------------

class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)
        keys = list(self.cells)
        self.span = max(max(abs(a), abs(b)) for a, b in keys) + 1 if keys else 0

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best = None
        ring = 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.cells.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
            # Every point beyond this ring lies at least ring sizes away
            if best is not None and best[0] <= ring * self.size:
                return best
            ring += 1
            if ring > self.span + abs(column) + abs(row) + 1:
                return best


def centre(component, macros, units):
    name, master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

def check(args):
    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    kinds = args.kinds.split()
    if not kinds:
        raise CheckError("kinds: no spare kind given")
    macros, sites = read_lefs(args.lef)
    units, rows, components = read_def(args.def_path)

    unknown = sorted({master for _, master, *_ in components if master not in macros or macros[master]["size"] is None})
    if unknown:
        raise CheckError("lef: no size for %d masters, first %s" % (len(unknown), ", ".join(unknown[:5])))

    # Split the level's instances
    spares = []
    registers = []
    cell_area = 0.0
    spare_area = 0.0
    blocks = 0
    physical = 0
    for component in components:
        name, master = component[0], component[1]
        lef_class = macros[master]["class"]
        width, height = macros[master]["size"]
        if lef_class.startswith(BLOCK_CLASSES):
            blocks += 1
            continue
        if lef_class in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            physical += 1
            continue
        cell_area += width * height
        match = SPARE_NAME.match(name)
        if match:
            spares.append((component, match.group(1), match.group(2)))
            spare_area += width * height
        elif REGISTER_MASTER.match(master):
            registers.append(component)

    say("spares: %s from %s, limit %g um" % (args.level, args.def_path, args.limit))
    say("spares: standard-cell area leaves out %d fill, decap and tap cells (FILLER*, DECAP*, TAPCELL*, "
        "LEF class CORE SPACER or WELLTAP) and %d hard macros and blocks (LEF class BLOCK)" % (physical, blocks))
    say("spares: registers are instances of %s, spares aside. Clock gates (ICG*) and the registers inside "
        "blocks are not counted." % " ".join(REGISTER_PATTERNS))

    if not spares:
        failures.append("no spare found (instances named spare_gNN_<role>)")
    if not registers:
        failures.append("no register found")

    # Spares by master
    by_master = defaultdict(list)
    groups = defaultdict(set)
    for component, group, role in spares:
        by_master[component[1]].append(component)
        groups[group].add(component[1])
    ties = sorted(master for master in by_master
                  if master not in kinds and all(TIE_ROLE.match(role) for c, g, role in spares if c[1] == master))
    others = sorted(master for master in by_master if master not in kinds and master not in ties)

    # Farthest register from each kind
    reach = {}
    for kind in kinds:
        if kind not in by_master:
            failures.append("no spare of kind %s" % kind)
            continue
        if not registers:
            continue
        buckets = Buckets([centre(c, macros, units) + (c[0],) for c in by_master[kind]], max(args.limit, 1.0))
        worst = None
        for register in registers:
            x, y = centre(register, macros, units)
            distance, point = buckets.nearest(x, y)
            if worst is None or distance > worst[0]:
                worst = (distance, register[0], point[2])
        reach[kind] = worst
        if worst[0] > args.limit:
            failures.append("register %s is %.2f um from the nearest %s (%s), over the limit of %g um"
                            % (worst[1], worst[0], kind, worst[2], args.limit))

    # Table
    say()
    say("  %-22s %6s %10s %12s  %s" % ("master", "count", "area um2", "reach um", "farthest register"))
    for master in kinds + ties + others:
        cells = by_master.get(master, [])
        area = sum(macros[master]["size"][0] * macros[master]["size"][1] for _ in cells) if master in macros else 0.0
        if master in reach:
            distance, register, _ = reach[master]
            far = "%12.2f  %s" % (distance, register)
        elif master in ties:
            far = "%12s  %s" % ("-", "tie, not checked")
        elif master in others:
            far = "%12s  %s" % ("-", "not a listed kind")
        else:
            far = "%12s  %s" % ("-", "missing")
        say("  %-22s %6d %10.3f %s" % (master, len(cells), area, far))
    say("  %-22s %6d %10.3f" % ("total", len(spares), spare_area))
    say()

    complete = sum(1 for masters in groups.values() if all(kind in masters for kind in kinds))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    say("spares: %d groups (%d with every kind), %d spares of %.3f um2, ties included" %
        (len(groups), complete, len(spares), spare_area))
    say("spares: %.3f%% of the %.3f um2 of standard cells, spares included" % (share, cell_area))

    if args.utilization:
        row_area = 0.0
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in rows:
            if site not in sites or sites[site]["size"] is None:
                raise CheckError("lef: no size for site %s of row %s" % (site, name))
            width, height = sites[site]["size"]
            row_area += int(count_x or 1) * int(count_y or 1) * width * height
        if row_area <= 0:
            failures.append("no rows found for the utilization")
        else:
            say("spares: utilization %.2f%% with spares, %.2f%% without, over %.3f um2 of rows" %
                (100.0 * cell_area / row_area, 100.0 * (cell_area - spare_area) / row_area, row_area))

    for failure in failures:
        say("FAIL  spares of %s: %s" % (args.level, failure))
    if not failures:
        say("PASS  spares of %s: %d kinds in %d groups, every register within %g um of each kind"
            % (args.level, len(kinds), len(groups), args.limit))
    return lines, not failures


def main():
    args = parse_arguments()
    try:
        lines, passed = check(args)
    except CheckError as error:
        lines, passed = ["FAIL  spares of %s: %s" % (args.level, error)], False
        print(lines[0])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
