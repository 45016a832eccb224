#!/usr/bin/env python3
#------------------------------------------------------------------------------
# splice.py  New wiring of the changed nets into the edited DEF
#------------------------------------------------------------------------------
"""splice.py EDITED_DEF ROUTED_SCRATCH_DEF CHANGED_NETS OUT_DEF

The scratch session holds every other net as special wiring, so only the
changed nets' entries are taken from it. Every other line of the edited DEF
is copied as it stands."""

import re
import sys


def net_entries(path):
    """Entries of the NETS section by net name, each a list of lines"""
    entries = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if current is None:
                if not stripped.startswith("- "):
                    sys.exit("splice: unread line in the NETS section of %s: %s" % (path, stripped))
                current = [line]
                name = stripped.split()[1]
            else:
                current.append(line)
            if stripped.endswith(";"):
                entries[name] = current
                current = None
    if not inside:
        sys.exit("splice: no NETS section in %s" % path)
    if current is not None:
        sys.exit("splice: the NETS section of %s ends inside an entry" % path)
    return entries


def net_pins(entry):
    """The (instance, pin) pairs of an entry, from the text before its first option"""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, scratch_path, changed_path, out_path = sys.argv[1:]

    changed = [line.split()[0] for line in open(changed_path) if line.strip()]
    scratch = net_entries(scratch_path)
    missing = [name for name in changed if name not in scratch]
    if missing:
        sys.exit("splice: %d changed nets are not in %s, such as %s" % (len(missing), scratch_path, missing[:5]))

    # Each changed net's entry is replaced whole; its pins were set by the
    # edit, and the scratch session must have kept them
    edited = net_entries(edited_path)
    for name in changed:
        if name not in edited:
            sys.exit("splice: changed net %s is not in %s" % (name, edited_path))
        if net_pins(edited[name]) != net_pins(scratch[name]):
            sys.exit("splice: net %s has other pins in the two DEFs" % name)

    replaced = 0
    inside = False
    skipping = False
    with open(edited_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping and line.strip().startswith("- "):
                name = line.split()[1]
                if name in scratch and name in changed:
                    out.writelines(scratch[name])
                    replaced += 1
                    skipping = not line.strip().endswith(";")
                    continue
            if skipping:
                skipping = not line.strip().endswith(";")
                continue
            out.write(line)
    if replaced != len(changed):
        sys.exit("splice: %d of %d changed nets replaced" % (replaced, len(changed)))
    print("splice: wiring of %d changed nets taken into %s" % (replaced, out_path))


if __name__ == "__main__":
    main()
