"""ECO picture"""
import os
import re
import struct
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
start = odb.dbDatabase.create()
odb.read_db(start, os.environ["ECO_START_DB"])
start_block = start.getChip().getBlock()
die = block.getDieArea()
height = int(os.environ.get("IMAGE_HEIGHT", "1600"))
scale = height / die.dy()
width = int(die.dx() * scale) + 1
pixels = bytearray(b"\x10\x14\x18" * width * height)
grow = int(1.2 / scale) + 1


def fill(x1, y1, x2, y2, color):
    left = max(0, int((x1 - die.xMin()) * scale))
    right = min(width, max(left + 1, int((x2 - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - y2) * scale))
    bottom = min(height, max(top + 1, int((die.yMax() - y1) * scale)))
    for row in range(top, bottom):
        begin = (row * width + left) * 3
        pixels[begin:begin + (right - left) * 3] = bytes(color) * (right - left)


def line(a, b, color):
    steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale) + 1
    for step in range(steps + 1):
        x = a[0] + (b[0] - a[0]) * step / steps
        y = a[1] + (b[1] - a[1]) * step / steps
        fill(x - 0.4 / scale, y - 0.4 / scale, x + 0.4 / scale, y + 0.4 / scale, color)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Draw the tiles and the released cells dimmed
core = block.getCoreArea()
fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), (0x22, 0x28, 0x30))
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER" or inst.getName().startswith("eco_"):
        continue
    box = inst.getBBox()
    color = (0x30, 0x38, 0x44) if inst.getMaster().isBlock() else (0x55, 0x5e, 0x6a)
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

# Mark the released cells that the change removed
# Fill and decap cells are placed anew after the change, so they are left out
removed = [inst for inst in start_block.getInsts() if block.findInst(inst.getName()) is None
           and not re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
for inst in removed:
    box = inst.getBBox()
    fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, (0xff, 0x30, 0x30))

# Draw each counter's clear line from its decode to its gates, in a colour of its own
palette = [(0xe6, 0x19, 0x4b), (0x3c, 0xb4, 0x4b), (0xff, 0xe1, 0x19), (0x43, 0x63, 0xd8), (0xf5, 0x82, 0x31),
           (0x91, 0x1e, 0xb4), (0x46, 0xf0, 0xf0), (0xf0, 0x32, 0xe6)]
added = [inst for inst in block.getInsts() if inst.getName().startswith("eco_")]
for counter, color in enumerate(palette):
    chain = [block.findInst(f"eco_clear_{counter}")]
    chain += sorted((inst for inst in added if re.fullmatch(rf"eco_clear_repeater_{counter}_\d+", inst.getName())),
                    key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
    ends = [inst for inst in added if re.fullmatch(rf"eco_\d+_{counter}", inst.getName())]
    for first, second in zip(chain, chain[1:]):
        line(centre(first), centre(second), color)
    for inst in ends:
        line(centre(chain[-1]), centre(inst), color)
    for inst in chain[1:] + ends:
        box = inst.getBBox()
        fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, color)

# Show the decode in white
for inst in added:
    if re.fullmatch(r"eco_clear_(flag|select|op|name|any|beat)_.*|eco_clear_\d+|eco_clear_beat", inst.getName()):
        box = inst.getBBox()
        fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, (0xff, 0xff, 0xff))
print(f"eco_image: {len(added)} cells added, {len(removed)} released cells removed")

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["IMAGE"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"eco_image: {os.environ['IMAGE']}, {width} x {height} pixels")
