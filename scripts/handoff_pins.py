#!/usr/bin/env python3
"""Pin map of a block from its abstract"""
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("south", "north", "west", "east")
COLORS = {"M2": "tab:gray", "M3": "tab:blue", "M4": "tab:green", "M5": "tab:red", "M6": "tab:purple",
          "M7": "tab:orange", "M8": "tab:brown", "M9": "tab:pink"}


def say(text):
    print(f"handoff_pins: {text}", flush=True)


def read_lef(path):
    size = None
    pins = []
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins.append(pin)
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            break
    if size is None or not pins:
        sys.exit(f"handoff_pins: FAIL no SIZE or no PIN in {path}")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else "inside"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block's abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    say(f"{len(pins)} pins on a {size[0]} x {size[1]} um outline from {args.lef}")

    # Group the signal pins by edge, bus and layer
    groups = defaultdict(list)
    supplies = defaultdict(set)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                supplies[pin["name"]].add(shape[0])
            continue
        if not pin["shapes"]:
            sys.exit(f"handoff_pins: FAIL pin {pin['name']} has no shape")
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        along = (shape[1] + shape[3]) / 2 if edge in ("south", "north", "inside") else (shape[2] + shape[4]) / 2
        groups[(edge, bus(pin["name"]), shape[0], pin["direction"])].append(along)

    # Write the table by edge
    lines = ["edge   port                  layer  direction  pins  from_um   to_um"]
    for edge in EDGES + ("inside",):
        for (where, name, layer, direction), places in sorted(groups.items(), key=lambda item: min(item[1])):
            if where != edge:
                continue
            lines.append(f"{edge:6} {name:21} {layer:6} {direction.lower():10} {len(places):4}  "
                         f"{min(places):7.3f} {max(places):7.3f}")
    for name, layers in sorted(supplies.items()):
        lines.append(f"supply {name:21} {','.join(sorted(layers)):6}")
    open(args.table, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any(where == "inside" for where, *_ in groups):
        say("FAIL a signal pin lies away from every edge")
        return 1

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot

    width, height = size
    figure, axis = plot.subplots(figsize=(7.5, 12))
    axis.add_patch(plot.Rectangle((0, 0), width, height, fill=False, linewidth=1.2))
    used = set()
    for (edge, name, layer, direction), places in groups.items():
        used.add(layer)
        color = COLORS.get(layer, "black")
        for place in places:
            if edge in ("south", "north"):
                y = 0 if edge == "south" else height
                axis.plot([place, place], [y - 4, y + 4], color=color, linewidth=0.6)
            else:
                x = 0 if edge == "west" else width
                axis.plot([x - 4, x + 4], [place, place], color=color, linewidth=0.6)

    # Label each bus once, spread along its edge so that close groups stay readable
    gap = 8.0
    for edge in EDGES:
        labels = sorted(((min(places) + max(places)) / 2, name, layer, len(places))
                        for (where, name, layer, direction), places in groups.items() if where == edge)
        spots = []
        for middle, *_ in labels:
            spots.append(max(middle, spots[-1] + gap) if spots else middle)
        if spots:
            shift = (sum(spots) - sum(label[0] for label in labels)) / len(spots)
            spots = [spot - shift for spot in spots]
        for (middle, name, layer, count), spot in zip(labels, spots):
            text = f"{name} ({count}, {layer})" if count > 1 else f"{name} ({layer})"
            if edge == "south":
                axis.plot([middle, spot], [-5, -14], color="black", linewidth=0.3)
                axis.text(spot, -16, text, rotation=90, ha="center", va="top", fontsize=5.5)
            elif edge == "north":
                axis.plot([middle, spot], [height + 5, height + 14], color="black", linewidth=0.3)
                axis.text(spot, height + 16, text, rotation=90, ha="center", va="bottom", fontsize=5.5)
            elif edge == "west":
                axis.plot([-5, -14], [middle, spot], color="black", linewidth=0.3)
                axis.text(-16, spot, text, ha="right", va="center", fontsize=5.5)
            else:
                axis.plot([width + 5, width + 14], [middle, spot], color="black", linewidth=0.3)
                axis.text(width + 16, spot, text, ha="left", va="center", fontsize=5.5)
    for layer in sorted(used):
        axis.plot([], [], color=COLORS.get(layer, "black"), label=layer)
    axis.legend(loc="center", fontsize=8, title="pin layer")
    axis.set_xlim(-150, width + 150)
    axis.set_ylim(-170, height + 170)
    axis.set_aspect("equal")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_title(args.title or args.lef, fontsize=10)
    figure.tight_layout()
    figure.savefig(args.picture, dpi=130)
    say(f"wrote {args.picture} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
