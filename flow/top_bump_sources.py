# Bump feed points for the top's IR analysis

import argparse
import math
import os

BUMP_PITCH = 50.0
PAD = 20.0
STRAP_PITCH = 10.0
STRAP_WIDTH = 1.6
POINT_STEP = 2.0


def bump_grid(width, height):
    """Bump centers in um, VDD where the column and row indices add up to an even number."""
    columns = int(math.floor(width / BUMP_PITCH))
    rows = int(math.floor(height / BUMP_PITCH))
    first_x = width / 2 - (columns - 1) * BUMP_PITCH / 2
    first_y = height / 2 - (rows - 1) * BUMP_PITCH / 2
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            yield net, first_x + column * BUMP_PITCH, first_y + row * BUMP_PITCH


def feed_points(net, x, y):
    """Points along each M9 strap of the bump's own net that lies under its pad."""
    # VDD straps are centered 2.5 um west of a bump column, VSS straps 2.5 um east,
    # and both repeat every 10 um.
    shift = -STRAP_PITCH / 4 if net == "VDD" else STRAP_PITCH / 4
    half = PAD / 2
    points = []
    strap = x + shift - STRAP_PITCH * math.floor((half + shift) / STRAP_PITCH)
    while strap <= x + half:
        if abs(strap - x) + STRAP_WIDTH / 2 <= half:
            offset = -half + POINT_STEP / 2
            while offset < half:
                points.append((strap, y + offset))
                offset += POINT_STEP
        strap += STRAP_PITCH
    return points


def read_floorplan(path):
    """Die size in um and the M9 strap boxes of each net."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = []
        for swire in block.findNet(net).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    straps[net].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return die.dx() / dbu, die.dy() / dbu, straps


def off_strap(points, boxes):
    return [(x, y) for x, y in points
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out")
    args = parser.parse_args()

    # Take the die from the arguments or from the floorplan database
    straps = None
    if args.die:
        width, height = args.die
    else:
        width, height, straps = read_floorplan(os.environ["STAGE_INPUT"])
    out = args.out or os.environ.get("SOURCES", "-")

    # Collect the points of every bump
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for net, x, y in bump_grid(width, height):
        bumps[net] += 1
        sources[net] += feed_points(net, x, y)
    for net in sources:
        print(f"bumps: {net} {bumps[net]} bumps, {len(sources[net])} points on M9")

    # Check every point against the grid when it is at hand
    if straps is not None:
        for net, points in sources.items():
            missed = off_strap(points, straps[net])
            if missed:
                raise SystemExit(f"bumps: {len(missed)} {net} points miss the M9 straps, first {missed[0]}")
        print("bumps: every point lies on an M9 strap of its own net")

    # Write the [power] sources as TOML
    lines = ["[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if out == "-":
        print(text, end="")
    else:
        with open(out, "w") as stream:
            stream.write(text)
        print(f"bumps: wrote {out} for a {width:.3f} x {height:.3f} um die")


if __name__ == "__main__":
    main()
