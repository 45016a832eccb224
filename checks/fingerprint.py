#!/usr/bin/env python3
#------------------------------------------------------------------------------
# fingerprint.py  Placement and GDS digest of a signed-off base
#------------------------------------------------------------------------------

import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

BLOCK_SIZE = 1024

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED|COVER|UNPLACED)\w+(?:\s+[^+;]+?)?\s+)*"
    r"\+\s+(?:(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])|UNPLACED)\b.*;$")

USAGE = """usage: fingerprint.py write LEVEL DEF GDS OUT
       fingerprint.py compare LEVEL DEF GDS FILE"""


class FingerprintError(Exception):
    pass


#------------------------------------------------------------------------------
# DEF instances
#------------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        raise FingerprintError("def: no file %s" % path)
    design = {}
    instances = []
    with open(path) as source:
        in_components = False
        pending = ""
        pending_line = 0
        for number, line in enumerate(source, 1):
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    break
                if not text:
                    continue
                if not pending:
                    pending_line = number
                pending = (pending + " " + text).strip()
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                if not match:
                    raise FingerprintError("def: line %d can not be parsed: %s" % (pending_line, pending[:120]))
                name, master, x, y, orient = match.groups()
                if x is None:
                    instances.append("%s %s unplaced" % (name, master))
                else:
                    instances.append("%s %s %s %s %s" % (name, master, x, y, orient))
                pending = ""
            elif text.startswith("DESIGN "):
                design["design"] = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = text.split()[3]
            elif text.startswith("DIEAREA"):
                design["diearea"] = " ".join(re.findall(r"-?\d+", text))
            elif text.startswith("COMPONENTS "):
                in_components = True
        else:
            raise FingerprintError("def: no END COMPONENTS in %s" % path)
    for key in ("design", "units", "diearea"):
        if key not in design:
            raise FingerprintError("def: no %s line in %s" % (key.upper(), path))
    if not instances:
        raise FingerprintError("def: no components in %s" % path)
    instances.sort(key=lambda line: line.split(" ", 1)[0])
    return design, instances


def def_records(path):
    design, instances = read_instances(path)
    records = [("design", "%s units %s diearea %s" % (design["design"], design["units"], design["diearea"])),
               ("components", str(len(instances)))]
    masters = Counter(line.split(" ", 2)[1] for line in instances)
    for master in sorted(masters):
        records.append(("master", "%-34s %7d" % (master, masters[master])))
    for index, start in enumerate(range(0, len(instances), BLOCK_SIZE)):
        lines = instances[start:start + BLOCK_SIZE]
        digest = hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()
        first, last = lines[0].split(" ", 1)[0], lines[-1].split(" ", 1)[0]
        records.append(("block", "%4d %4d %s %s %s" % (index, len(lines), digest, first, last)))
    return records


#------------------------------------------------------------------------------
# GDS layers, hierarchically
#------------------------------------------------------------------------------

def instance_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = str(trans)
    if instance.is_regular_array():
        text += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    if instance.has_prop_id():
        text += " props %s" % sorted(instance.properties().items())
    return text


def gds_records(path, level):
    if not os.path.isfile(path):
        raise FingerprintError("gds: no file %s" % path)
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise FingerprintError("gds: can not read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(level)
    if top is None:
        raise FingerprintError("gds: no cell %s in %s" % (level, path))
    layers = {index: "%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # Each cell's digest per layer, children first. A cell's digest on a
    # layer covers its own shapes there in sorted text form and the sorted
    # placements of those children that hold the layer, each given by the
    # child's own digest, so that equal geometry gives an equal digest
    # whatever the cells are named or numbered.
    called = set(top.called_cells()) | {top.cell_index()}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in called:
            continue
        cell = layout.cell(cell_index)
        entries = defaultdict(list)
        counts = Counter()
        for layer in layers:
            shapes = cell.shapes(layer)
            if shapes.size():
                entries[layer] = ["s " + shape.to_s() for shape in shapes.each()]
                counts[layer] = shapes.size()
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            text = instance_text(instance)
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            for layer, (digest, count) in child.items():
                entries[layer].append("i %s %s" % (digest, text))
                counts[layer] += count * copies
        own = {}
        for layer, lines in entries.items():
            lines.sort()
            own[layer] = (hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest(), counts[layer])
        digests[cell_index] = own
        entries = None

    records = [("gds", "%s dbu %g cells %d" % (level, layout.dbu, len(called)))]
    for layer in sorted(digests[top.cell_index()], key=lambda index: (layout.get_info(index).layer,
                                                                      layout.get_info(index).datatype)):
        digest, count = digests[top.cell_index()][layer]
        records.append(("layer", "%-7s %10d %s" % (layers[layer], count, digest)))
    return records


#------------------------------------------------------------------------------
# Fingerprint file
#------------------------------------------------------------------------------

def fingerprint(level, def_path, gds_path):
    return [("level", level)] + def_records(def_path) + gds_records(gds_path, level)


def write(level, def_path, gds_path, out_path):
    records = fingerprint(level, def_path, gds_path)
    header = [
        "# Fingerprint of the signed-off base of %s" % level,
        "# Made by checks/fingerprint.py write from %s and %s" % (def_path, gds_path),
        "# Regenerate with make fingerprint-base once a new base is signed off,",
        "# and check a later layout against it with make check-fingerprint.",
        "#",
        "# block: index, count, SHA-256 of the lines 'name master x y orient' of",
        "# the instances sorted by name, first and last name. layer: layer/datatype,",
        "# flat shape count, SHA-256 over the hierarchy. Lines with # are comments.",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(header) + "\n")
        for key, value in records:
            out.write("%-10s %s\n" % (key, value))
    blocks = sum(1 for key, _ in records if key == "block")
    layers = sum(1 for key, _ in records if key == "layer")
    print("fingerprint: %s written to %s, %d blocks, %d layers" % (level, out_path, blocks, layers))


def read_fingerprint(path):
    if not os.path.isfile(path):
        raise FingerprintError("no fingerprint file %s" % path)
    records = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.rstrip("\n").split(None, 1)
            if len(parts) != 2:
                raise FingerprintError("line %d of %s can not be parsed" % (number, path))
            records.append((parts[0], " ".join(parts[1].split())))
    if not any(key == "block" for key, _ in records):
        raise FingerprintError("no block lines in %s" % path)
    return records


def compare(level, def_path, gds_path, base_path):
    base = read_fingerprint(base_path)
    now = [(key, " ".join(value.split())) for key, value in fingerprint(level, def_path, gds_path)]
    failures = []

    def grouped(records, key):
        return [value for name, value in records if name == key]

    for key in ("level", "design", "components", "gds"):
        if grouped(base, key) != grouped(now, key):
            failures.append("%s: %s in the base, %s now" % (key, " ".join(grouped(base, key)) or "none",
                                                             " ".join(grouped(now, key)) or "none"))

    base_masters = dict(value.rsplit(" ", 1) for value in grouped(base, "master"))
    now_masters = dict(value.rsplit(" ", 1) for value in grouped(now, "master"))
    for master in sorted(set(base_masters) | set(now_masters)):
        if base_masters.get(master) != now_masters.get(master):
            failures.append("master %s: %s in the base, %s now" % (master, base_masters.get(master, "0"),
                                                                   now_masters.get(master, "0")))

    base_blocks = grouped(base, "block")
    now_blocks = grouped(now, "block")
    for index in range(max(len(base_blocks), len(now_blocks))):
        old = base_blocks[index].split() if index < len(base_blocks) else None
        new = now_blocks[index].split() if index < len(now_blocks) else None
        if old == new:
            continue
        if old is None:
            failures.append("block %d: new, %s to %s" % (index, new[3], new[4]))
        elif new is None:
            failures.append("block %d: gone, %s to %s" % (index, old[3], old[4]))
        elif old[3:] == new[3:]:
            failures.append("block %d: %s to %s differs" % (index, old[3], old[4]))
        else:
            failures.append("block %d: %s to %s in the base, %s to %s now" % (index, old[3], old[4], new[3], new[4]))

    base_layers = {value.split()[0]: value for value in grouped(base, "layer")}
    now_layers = {value.split()[0]: value for value in grouped(now, "layer")}
    for layer in sorted(set(base_layers) | set(now_layers), key=lambda text: tuple(map(int, text.split("/")))):
        old, new = base_layers.get(layer), now_layers.get(layer)
        if old == new:
            continue
        if old is None:
            failures.append("layer %s: not in the base" % layer)
        elif new is None:
            failures.append("layer %s: gone" % layer)
        else:
            failures.append("layer %s: differs, %s shapes in the base, %s now" % (layer, old.split()[1],
                                                                                 new.split()[1]))

    for failure in failures:
        print("FAIL  fingerprint of %s: %s" % (level, failure))
    if failures:
        return False
    print("PASS  fingerprint of %s: %d blocks and %d layers match %s" % (level, len(now_blocks),
                                                                        len(now_layers), base_path))
    return True


def main(argv):
    if len(argv) != 6 or argv[1] not in ("write", "compare"):
        print(USAGE)
        return 2
    command, level, def_path, gds_path, path = argv[1:]
    try:
        if command == "write":
            write(level, def_path, gds_path, path)
            return 0
        return 0 if compare(level, def_path, gds_path, path) else 1
    except (FingerprintError, OSError) as error:
        print("FAIL  fingerprint of %s: %s" % (level, error))
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
