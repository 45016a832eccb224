#------------------------------------------------------------------------------
# drop_map.py  Static drop map of one supply from a sign-off run
#------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

BACKGROUND = (190, 190, 190)
OUTLINE = (60, 60, 60)
BUMP = (0, 80, 200)
TEXT = (0, 0, 0)
MARGIN = 8
BAR_WIDTH = 18
LEGEND_WIDTH = 136

# Pale yellow at no drop to dark red at the worst
COLOURS = [(0.00, (255, 255, 204)),
           (0.25, (254, 217, 118)),
           (0.50, (253, 141, 60)),
           (0.75, (227, 26, 28)),
           (1.00, (128, 0, 38))]

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def fail(message):
    sys.exit(f"drop map: FAIL {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


#------------------------------------------------------------------------------
# Sign-off run
#------------------------------------------------------------------------------

def read_run(run, net):
    report = json.loads(read_text(run / "report.json"))
    if report.get("early") or report.get("not_run", ["unknown"]):
        fail(f"{run} is not a whole sign-off run (not run: {report.get('not_run', 'unknown')})")

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    item = next((item for item in items if item.get("name") == f"drop/{net}"), None)
    if item is None:
        fail(f"{run}/report.json has no drop of {net}")
    match = re.match(r"([-+.\deE]+) % .*?, ([-+.\deE]+) mV at (\S+)", item.get("text", ""))
    if not match:
        fail(f"{run}/report.json: cannot read the drop of {net} from '{item.get('text')}'")

    # The per-node voltages belong to the layout that sign-off read
    layouts = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if len(layouts) != 1:
        fail(f"{run}/report.json names {len(layouts)} layouts, one expected")
    layout = layouts[0]
    digest = hashlib.sha256()
    try:
        with open(layout, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {layout}: {error.strerror}")
    if digest.hexdigest() != report["inputs"][layout]:
        fail(f"{layout} is not the layout that {run} read")

    return {"level": report.get("name"), "verdict": report.get("verdict"), "layout": layout,
            "percent": float(match.group(1)), "millivolts": float(match.group(2)),
            "worst": match.group(3)}


def supply_volts(log_path):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(log_path), re.MULTILINE)
    if not match:
        fail(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path):
    names, x, y, volts = [], [], [], []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x.append(float(row[3]))
                y.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read {row}")
            names.append(row[0])
    if not names:
        fail(f"{path} holds no node")
    return names, np.array(x), np.array(y), np.array(volts)


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    units = None
    die = None
    boxes = {}
    with open(path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left = float(match.group(3)) / units
                    bottom = float(match.group(4)) / units
                    boxes[match.group(1)] = (left, bottom, left + width, bottom + height)
    if units is None or die is None:
        fail(f"{path} gives no units or die area")
    die = [value / units for value in die]
    if sizes and not boxes:
        fail(f"{path} places none of {', '.join(sorted(sizes))}")
    return die, boxes


def read_bumps(path, net):
    bumps = []
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["net"] == net:
            half = float(row["pad_um"]) / 2
            bumps.append((float(row["x_um"]) - half, float(row["y_um"]) - half,
                          float(row["x_um"]) + half, float(row["y_um"]) + half))
    return bumps


#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

def colour_of(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def colour_table(shares):
    table = np.array([colour_of(index / 255) for index in range(256)], dtype=np.uint8)
    return table[np.clip(np.round(shares * 255), 0, 255).astype(int)]


def draw_box(image, box, colour, thickness=1):
    top, left, bottom, right = box
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def draw_text(image, text, left, top, scale=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = TEXT
        left += 6 * scale


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                    for key, value in notes.items())
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def millivolt_label(value):
    return f"{value:.3f} mV" if value < 1 else f"{value:.2f} mV"


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop map of one supply from a sign-off run")
    parser.add_argument("--run", required=True, type=Path, help="folder of a whole sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros drawn as boxes")
    parser.add_argument("--bumps", help="bump list, whose bumps of the net are outlined")
    parser.add_argument("--width", type=int, default=540, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=1.0, help="bin of the map in um")
    arguments = parser.parse_args()

    run = read_run(arguments.run, arguments.net)
    supply = supply_volts(arguments.run / "ir" / f"{arguments.net}.log")
    names, x, y, volts = read_voltages(arguments.run / "ir" / f"{arguments.net}.voltage.csv")
    drop_mv = np.abs(volts - supply) * 1000
    worst_mv = float(drop_mv.max())
    if worst_mv <= 0:
        fail(f"{arguments.net} shows no drop in {arguments.run}")

    # The nodes must give the drop that the report states, rounded as it is
    if abs(worst_mv - run["millivolts"]) > max(0.01, 0.005 * run["millivolts"]):
        fail(f"the nodes' worst drop {worst_mv:.4f} mV is not the report's {run['millivolts']} mV")

    die, boxes = read_layout(run["layout"], macro_sizes(arguments.lef))
    die_left, die_bottom, die_right, die_top = die

    # Sizes
    map_width = arguments.width - LEGEND_WIDTH - 2 * MARGIN
    scale = map_width / (die_right - die_left)
    map_height = math.ceil((die_top - die_bottom) * scale)
    image = np.full((map_height + 2 * MARGIN, arguments.width, 3), 255, dtype=np.uint8)

    def to_pixels(left, bottom, right, top):
        return (MARGIN + int(round((die_top - top) * scale)), MARGIN + int(round((left - die_left) * scale)),
                MARGIN + int(round((die_top - bottom) * scale)), MARGIN + int(round((right - die_left) * scale)))

    # Worst drop a bin, cells only
    in_box = np.array([name in boxes for name in names], dtype=bool)
    columns = math.ceil((die_right - die_left) / arguments.bin)
    rows = math.ceil((die_top - die_bottom) / arguments.bin)
    column = np.clip(((x - die_left) / arguments.bin).astype(int), 0, columns - 1)
    row = np.clip(((die_top - y) / arguments.bin).astype(int), 0, rows - 1)
    bins = np.full((rows, columns), -1.0)
    np.maximum.at(bins, (row[~in_box], column[~in_box]), drop_mv[~in_box])

    # A bin between cell rows takes the worst of its neighbours, once
    empty = bins < 0
    padded = np.pad(bins, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    bins[empty] = neighbours[empty]

    # Bins to pixels
    pixel_rows = np.clip(((np.arange(map_height) + 0.5) / scale / arguments.bin).astype(int), 0, rows - 1)
    pixel_columns = np.clip(((np.arange(map_width) + 0.5) / scale / arguments.bin).astype(int), 0, columns - 1)
    pixels = bins[np.ix_(pixel_rows, pixel_columns)]
    area = image[MARGIN:MARGIN + map_height, MARGIN:MARGIN + map_width]
    area[:] = BACKGROUND
    area[pixels >= 0] = colour_table(pixels[pixels >= 0] / worst_mv)

    # Macros and tiles, each with the drop of its own node where it has one
    node_drop = {name: drop for name, drop, boxed in zip(names, drop_mv, in_box) if boxed}
    for name, box in sorted(boxes.items()):
        top, left, bottom, right = to_pixels(*box)
        if name in node_drop:
            image[top:bottom, left:right] = colour_table(np.array([node_drop[name] / worst_mv]))[0]
        else:
            image[top:bottom, left:right] = BACKGROUND
        draw_box(image, (top, left, bottom, right), OUTLINE)

    if arguments.bumps:
        for bump in read_bumps(arguments.bumps, arguments.net):
            draw_box(image, to_pixels(*bump), BUMP, 2)
    draw_box(image, (MARGIN - 1, MARGIN - 1, MARGIN + map_height + 1, MARGIN + map_width + 1), OUTLINE)

    # Scale bar, worst drop at the top
    bar_left = MARGIN + map_width + 14
    bar_top = MARGIN + 8
    bar_height = min(map_height - 16, 300)
    shares = 1.0 - np.arange(bar_height) / (bar_height - 1)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + BAR_WIDTH] = colour_table(shares)[:, None, :]
    draw_box(image, (bar_top - 1, bar_left - 1, bar_top + bar_height + 1, bar_left + BAR_WIDTH + 1), OUTLINE)
    draw_text(image, millivolt_label(worst_mv), bar_left + BAR_WIDTH + 6, bar_top - 7)
    draw_text(image, f"{run['percent']:.2f} %", bar_left + BAR_WIDTH + 6, bar_top + 11)
    draw_text(image, "0 mV", bar_left + BAR_WIDTH + 6, bar_top + bar_height - 7)

    write_png(arguments.out, image, {
        "Title": f"Static drop of {arguments.net} in {run['level']}",
        "Comment": f"Generated by flow/drop_map.py from {arguments.run} (layout {run['layout']})",
    })

    print(f"drop map: {run['level']} {arguments.net}: {len(names)} nodes, worst {worst_mv:.3f} mV, "
          f"report {run['millivolts']} mV ({run['percent']} %) at {run['worst']}, "
          f"run {arguments.run} ({run['verdict']}), {arguments.width} x {image.shape[0]} px, wrote {arguments.out}")


if __name__ == "__main__":
    main()
