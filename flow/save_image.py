"""Layout picture"""
import os
import struct
import zlib

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
die = block.getDieArea()
height = int(os.environ.get("IMAGE_HEIGHT", "1400"))
scale = height / die.dy()
width = int(die.dx() * scale) + 1
pixels = bytearray(b"\x10\x14\x18" * width * height)


def fill(x1, y1, x2, y2, color):
    left = max(0, int((x1 - die.xMin()) * scale))
    right = min(width, max(left + 1, int((x2 - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - y2) * scale))
    bottom = min(height, max(top + 1, int((die.yMax() - y1) * scale)))
    for row in range(top, bottom):
        start = (row * width + left) * 3
        pixels[start:start + (right - left) * 3] = bytes(color) * (right - left)


# Colour the cells by kind
core = block.getCoreArea()
fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), (0x22, 0x28, 0x30))
fixed = (0xff, 0xa0, 0x20)
kinds = [("SDF", (0x3c, 0x78, 0xd8)), ("ICG", (0xff, 0xe0, 0x40)), ("TAP", (0x40, 0x40, 0x48)),
         ("BUF", (0x40, 0xc0, 0x70)), ("INV", (0x40, 0xc0, 0x70)), ("TIE", (0xff, 0xff, 0xff))]
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    name = inst.getMaster().getName()
    color = next((color for prefix, color in kinds if name.startswith(prefix)), (0x8a, 0x94, 0xa0))
    if name.startswith("SDF") and inst.getPlacementStatus() == "FIRM":
        color = fixed
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

# Show chosen clock gates, each copy's registers in a colour of their own and the gate in white
gates = os.environ.get("IMAGE_GATES", "").split()
if gates:
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), (0x22, 0x28, 0x30))
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE_SPACER":
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (0x44, 0x4a, 0x52))
    palette = [(0xe6, 0x19, 0x4b), (0x3c, 0xb4, 0x4b), (0xff, 0xe1, 0x19), (0x43, 0x63, 0xd8), (0xf5, 0x82, 0x31),
               (0x91, 0x1e, 0xb4), (0x46, 0xf0, 0xf0), (0xf0, 0x32, 0xe6), (0xbc, 0xf6, 0x0c), (0xfa, 0xbe, 0xbe)]
    shown = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")
             and any(inst.getName().replace("\\", "").startswith(prefix) for prefix in gates)]
    if not shown:
        raise SystemExit(f"save_image: no clock gate matches {' '.join(gates)}")
    grow = int(1.5 / scale) + 1
    for index, gate in enumerate(sorted(shown, key=lambda inst: inst.getName())):
        color = palette[index % len(palette)]
        for iterm in gate.findITerm("GCLK").getNet().getITerms():
            if iterm.isInputSignal():
                box = iterm.getInst().getBBox()
                fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, color)
        box = gate.getBBox()
        fill(box.xMin() - 2 * grow, box.yMin() - 2 * grow, box.xMax() + 2 * grow, box.yMax() + 2 * grow, (0xff, 0xff, 0xff))
    print(f"save_image: {len(shown)} clock gates shown")

# Outline the bus region
for region in block.getRegions():
    for box in region.getBoundaries():
        edge = int(2 / scale) + 1
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + edge, fixed)
        fill(box.xMin(), box.yMax() - edge, box.xMax(), box.yMax(), fixed)
        fill(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax(), fixed)
        fill(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax(), fixed)

# Mark the pins, enlarged so that they show
mark = int(4 / scale) + 1
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            color = (0xff, 0x40, 0x80) if bterm.getName().startswith("xbus") else (0x00, 0xe0, 0xff)
            fill(box.xMin() - mark // 4, box.yMin() - mark // 4, box.xMax() + mark // 4, box.yMax() + mark // 4, color)

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["IMAGE"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"save_image: {os.environ['IMAGE']}, {width} x {height} pixels")
