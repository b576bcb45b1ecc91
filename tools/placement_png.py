#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from PIL import Image, ImageDraw, ImageFont

# LFE5U-85F tile grid
COLUMNS, ROWS = 127, 96
SCALE = 8
MARGIN = 3 * SCALE
LEGEND_WIDTH = 230

BEL = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")

# no pure blue, red or black here, those mark the pins
DOMAIN_COLOURS = [
    (255, 127, 14), (44, 160, 44), (148, 103, 189), (140, 86, 75), (227, 119, 194),
    (188, 189, 34), (23, 190, 207), (120, 160, 200), (0, 120, 120), (160, 120, 0),
]
LOGIC_ONLY = (200, 200, 200)
IO_COLOURS = {
    "lvds in": (0, 0, 0),
    "lvds out": (220, 0, 0),
    "lvcmos": (230, 180, 0),
}
CLOCK_MARKS = {
    "EHXPLLL": ("PLL", (0, 130, 0)),
    "ECLKSYNCB": ("ECLKSYNCB", (255, 120, 0)),
    "CLKDIVF": ("CLKDIVF", (200, 0, 200)),
    "DCCA": ("DCCA", (90, 40, 140)),
}


def load(path):
    design = json.load(open(path))
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    bit_names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            bit_names.setdefault(bit, name)
    return module["cells"], bit_names


def placed(cell):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), match.group(3)


def clock_name(name):
    return name.replace("$glbnet$", "")


def draw(cells, bit_names, out_path, title):
    domains = defaultdict(Counter)
    logic = set()
    io = {}
    marks = []
    counts = Counter()

    for cell in cells.values():
        where = placed(cell)
        if where is None:
            continue
        x, y, bel = where
        kind = cell["type"]
        counts[kind] += 1
        if kind == "TRELLIS_FF":
            clock = cell.get("connections", {}).get("CLK", [None])[0]
            domains[(x, y)][clock_name(bit_names.get(clock, "unclocked"))] += 1
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            logic.add((x, y))
        elif kind == "TRELLIS_IO":
            standard = cell.get("attributes", {}).get("IO_TYPE", "")
            direction = cell.get("parameters", {}).get("DIR", "")
            if standard.startswith("LVDS"):
                io[(x, y, bel)] = "lvds in" if direction == "INPUT" else "lvds out"
            else:
                io[(x, y, bel)] = "lvcmos"
        elif kind in CLOCK_MARKS:
            marks.append((x, y, kind, bel))

    if not counts:
        raise ValueError("no placed cells (NEXTPNR_BEL attributes) in the design")

    names = sorted({name for tile in domains.values() for name in tile})
    colour_of = {name: DOMAIN_COLOURS[index % len(DOMAIN_COLOURS)] for index, name in enumerate(names)}

    image = Image.new("RGB", (COLUMNS * SCALE + 2 * MARGIN + LEGEND_WIDTH, ROWS * SCALE + 2 * MARGIN), "white")
    pen = ImageDraw.Draw(image)
    font = ImageFont.load_default()

    def box(x, y, colour, grow=0, outline=None):
        left, top = MARGIN + x * SCALE, MARGIN + y * SCALE
        pen.rectangle([left - grow, top - grow, left + SCALE - 1 + grow, top + SCALE - 1 + grow],
                      fill=colour, outline=outline)

    pen.rectangle([MARGIN - 1, MARGIN - 1, MARGIN + COLUMNS * SCALE, MARGIN + ROWS * SCALE], outline=(0, 0, 0))

    # fabric by clock domain
    for tile in logic - set(domains):
        box(*tile, LOGIC_ONLY)
    for tile, clocks in domains.items():
        box(*tile, colour_of[clocks.most_common(1)[0][0]])

    # pins in the margin beside their tile, one stripe for each of PIO A to D
    stripe = SCALE // 4
    for (x, y, bel), kind in io.items():
        index = "ABCD".index(bel[-1]) if bel[-1] in "ABCD" else 0
        if x == 0 or x == COLUMNS - 1:
            left = MARGIN - 2 * SCALE if x == 0 else MARGIN + COLUMNS * SCALE + 2
            top = MARGIN + y * SCALE + index * stripe
            pen.rectangle([left, top, left + 2 * SCALE - 3, top + stripe - 1], fill=IO_COLOURS[kind])
        else:
            left = MARGIN + x * SCALE + index * 2 * stripe
            top = MARGIN - 2 * SCALE if y == 0 else MARGIN + ROWS * SCALE + 2
            pen.rectangle([left, top, left + 2 * stripe - 1, top + 2 * SCALE - 3], fill=IO_COLOURS[kind])

    # clock resources
    for x, y, kind, bel in marks:
        label, colour = CLOCK_MARKS[kind]
        if kind == "DCCA":
            box(x, y, colour)
            continue
        box(x, y, None, grow=4, outline=colour)
        box(x, y, None, grow=5, outline=colour)
        if kind == "EHXPLLL":
            text = bel.replace("EHXPLL_", "PLL_")
            tx = MARGIN + x * SCALE + 12 if x < COLUMNS // 2 else MARGIN + x * SCALE - 8 - int(pen.textlength(text, font=font))
            ty = MARGIN + y * SCALE + 10 if y < ROWS // 2 else MARGIN + y * SCALE - 16
            pen.text((tx, ty), text, fill=colour, font=font)

    # legend
    left = COLUMNS * SCALE + 2 * MARGIN + 8
    line = MARGIN
    pen.text((left, line), title, fill=(0, 0, 0), font=font)
    line += 20
    pen.text((left, line), "flip-flops by clock", fill=(0, 0, 0), font=font)
    line += 16
    for name in names:
        pen.rectangle([left, line, left + 10, line + 10], fill=colour_of[name])
        pen.text((left + 16, line), name, fill=(0, 0, 0), font=font)
        line += 15
    pen.rectangle([left, line, left + 10, line + 10], fill=LOGIC_ONLY)
    pen.text((left + 16, line), "logic only", fill=(0, 0, 0), font=font)
    line += 24
    pen.text((left, line), "pins", fill=(0, 0, 0), font=font)
    line += 16
    for kind, colour in IO_COLOURS.items():
        pen.rectangle([left, line, left + 10, line + 10], fill=colour)
        pen.text((left + 16, line), f"{kind} ({sum(1 for v in io.values() if v == kind)})", fill=(0, 0, 0), font=font)
        line += 15
    line += 9
    pen.text((left, line), "clock resources", fill=(0, 0, 0), font=font)
    line += 16
    for kind, (label, colour) in CLOCK_MARKS.items():
        pen.rectangle([left, line, left + 10, line + 10], outline=colour, fill=colour if kind == "DCCA" else None)
        pen.text((left + 16, line), f"{label} ({counts[kind]})", fill=(0, 0, 0), font=font)
        line += 15
    line += 9
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "IOLOGIC"):
        pen.text((left, line), f"{kind}: {counts[kind]}", fill=(0, 0, 0), font=font)
        line += 15

    image.convert("P", palette=Image.Palette.ADAPTIVE, colors=64).save(out_path, optimize=True)


def main():
    parser = argparse.ArgumentParser(description="Draw the used tiles of a routed nextpnr-ecp5 JSON design.")
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--title", default="LFE5U-85F")
    args = parser.parse_args()
    try:
        cells, bit_names = load(args.routed_json)
        draw(cells, bit_names, args.png, args.title)
    except (OSError, ValueError, KeyError) as error:
        print(f"placement_png: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
