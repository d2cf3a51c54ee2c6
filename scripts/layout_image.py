import os
import re
import sys

import pya

def_file = os.environ["IMAGE_DEF"]
png_file = os.environ["IMAGE_PNG"]
lef_files = os.environ["IMAGE_LEFS"].split()
width = int(os.environ.get("IMAGE_WIDTH", "1000"))

# unit colours, by the first part of the instance name
colours = {
    "input_stage": 0x3b6fd4,
    "feed": 0x6a8fe0,
    "distribute": 0x7fb0f0,
    "engine": 0x2e9e48,
    "groups": 0x5cc46e,
    "select": 0x2e9e48,
    "seq": 0x1d6b30,
    "chain_constants": 0xd08a1c,
    "chains": 0xe0b020,
    "llr": 0xb03ac0,
    "registers": 0x20a8b0,
}
block_frame = 0xe02020

# A hardened block of the top is drawn from its own DEF (IMAGE_BLOCKS, instance=DEF pairs),
# moved to where the top places it, with a frame around it.
blocks = dict(entry.split("=", 1) for entry in os.environ.get("IMAGE_BLOCKS", "").split())
other_cell = 0xc8c8c8
macro_fill = 0x303848
pin_colour = 0xe02020
background = 0xffffff

sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

with open(def_file) as text:
    content = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
components = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
pins = content[content.index("\nPINS"):content.index("END PINS")] if "\nPINS" in content else ""

scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = pya.PixelBuffer(width, height)
image.fill(0xff000000 | background)


def paint(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
    top = max(0, height - 1 - int((y1 - die[1]) * scale))
    bottom = min(height - 1, max(top, height - 1 - int((y0 - die[1]) * scale)))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            image.set_pixel(column, row, 0xff000000 | colour)


pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
placed = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def paint_cells(text, dx, dy, macros):
    count = 0
    for match in pattern.finditer(text):
        name, master, rest = match.groups()
        where = placed.search(rest)
        if not where or master not in sizes:
            continue
        x, y = int(where.group(1)) + dx, int(where.group(2)) + dy
        w, h = sizes[master]
        if where.group(3) in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x1, y1 = x + int(w * units), y + int(h * units)
        if w > 5 and h > 5:
            macros.append((name, x, y, x1, y1))
            continue
        unit = name.replace("\\", "").split("/")[0].split(".")[0].split("[")[0]
        paint(x, y, x1, y1, colours.get(unit, other_cell))
        count += 1
    return count


macros = []
paint_cells(components, 0, 0, macros)

frames = []
for name, x0, y0, x1, y1 in macros:
    if name not in blocks:
        paint(x0, y0, x1, y1, macro_fill)
        continue
    with open(blocks[name]) as text:
        block = text.read()
    block_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", block).group(1))
    if block_units != units:
        sys.exit(f"layout_image: {blocks[name]} has {block_units} units a micron, the top {units}")
    inner = block[block.index("\nCOMPONENTS"):block.index("END COMPONENTS")]
    if paint_cells(inner, x0, y0, []) == 0:
        sys.exit(f"layout_image: {blocks[name]} places no cell of a known size")
    frames.append((x0, y0, x1, y1))
missing = set(blocks) - {name for name, *_ in macros}
if missing:
    sys.exit(f"layout_image: the top places no block named {', '.join(sorted(missing))}")

line = 1.0 / scale
for x0, y0, x1, y1 in frames:
    paint(x0, y0, x1, y0 + line, block_frame)
    paint(x0, y1 - line, x1, y1, block_frame)
    paint(x0, y0, x0 + line, y1, block_frame)
    paint(x1 - line, y0, x1, y1, block_frame)

for match in re.finditer(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
    x, y = int(match.group(1)), int(match.group(2))
    reach = 1.5 / scale
    paint(x - reach, y - reach, x + reach, y + reach, pin_colour)

image.write_png(png_file)
print(f"{png_file}: {width} x {height} pixels, {len(macros)} macros, {len(frames)} blocks drawn")
