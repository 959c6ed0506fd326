#!/usr/bin/env python3
"""IR results and drop maps from sign-off's IR runs"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Bar on the sum of both levels' drops at 1.25 times the workload power
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
MACRO = re.compile(r"^u_tile_[we]\d$")


def say(text):
    print(f"handoff_ir: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def supply_volts(folder):
    script = folder / "ir" / "VDD.tcl"
    found = re.search(r'set ::so::volts "([0-9.]+)"', script.read_text()) if script.is_file() else None
    if not found:
        fail(f"no supply voltage in {script}")
    return float(found.group(1))


# Read each pin's voltage, and take the worst drop of the rail from it
def rail(folder, net, volts):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"missing {path}")
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        fail(f"no pins in {path}")
    worst = max(points, key=lambda point: point[2])
    return points, worst


def reported(report, net):
    for item in report["checks"].get("ir", {}).get("items", []):
        if item["name"] == f"drop/{net}":
            found = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", item["text"])
            if found:
                return float(found.group(1)), float(found.group(2)), found.group(3)
    fail(f"no drop/{net} item in the ir check of {report['name']}")


def draw(plot, points_by_rail, title, picture, volts):
    xs = [point[0] for point in points_by_rail["VDD"][0]]
    ys = [point[1] for point in points_by_rail["VDD"][0]]
    aspect = (max(ys) - min(ys)) / max(1.0, max(xs) - min(xs))
    figure, axes = plot.subplots(1, 2, figsize=(8, min(12, 1.5 + 3.2 * aspect)), sharey=True)
    for axis, net in zip(axes, RAILS):
        points, worst = points_by_rail[net]
        drops = [1000.0 * point[2] for point in points]
        # Draw a hardened block, which draws its current at one point, larger than a cell
        sizes = [24.0 if MACRO.match(point[3]) else 0.6 for point in points]
        shown = axis.scatter([point[0] for point in points], [point[1] for point in points], c=drops, s=sizes,
                             cmap="inferno_r", vmin=0.0, vmax=max(drops), linewidths=0, rasterized=True)
        axis.plot(worst[0], worst[1], marker="o", markersize=9, markerfacecolor="none", markeredgecolor="cyan")
        axis.set_title(f"{net}, worst {1000.0 * worst[2]:.2f} mV ({100.0 * worst[2] / volts:.3f}%)", fontsize=9)
        axis.set_xlabel("x (um)")
        axis.set_aspect("equal")
        figure.colorbar(shown, ax=axis, label="drop (mV)", shrink=0.6)
    axes[0].set_ylabel("y (um)")
    figure.suptitle(title, fontsize=10)
    figure.tight_layout()
    figure.savefig(picture, dpi=110)
    plot.close(figure)


def main():
    parser = argparse.ArgumentParser(description="IR results and drop maps")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", metavar="WORKLOAD:LEVEL:FOLDER")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    results = {}
    for run in args.runs:
        workload, level, folder = run.split(":", 2)
        folder = Path(folder)
        report_path = folder / "report.json"
        if not report_path.is_file():
            fail(f"missing {report_path}")
        report = json.loads(report_path.read_text())
        volts = supply_volts(folder)
        power = report["figures"].get("power_mw")
        if power is None:
            fail(f"no power_mw in {report_path}")
        figures = {}
        maps = {}
        for net in RAILS:
            points, worst = rail(folder, net, volts)
            maps[net] = (points, worst)
            percent, millivolts, place = reported(report, net)
            mine = 100.0 * worst[2] / volts
            say(f"{workload} {level} {net}: {mine:.4f}% ({1000.0 * worst[2]:.3f} mV) at {worst[3]} "
                f"({worst[0]:.3f}, {worst[1]:.3f}) from {len(points)} pins; sign-off read {percent}% at {place}")
            if abs(mine - percent) > 0.001:
                fail(f"{workload} {level} {net}: the voltage file gives {mine:.4f}%, sign-off's report {percent}%")
            figures[net] = (percent, millivolts, worst)
        results[(workload, level)] = (power, volts, figures, folder, maps)

    # Sum both levels at 1.25 times the workload power
    lines = ["workload   level     power_mW  rail  drop_%   drop_mV  worst at"]
    for (workload, level), (power, volts, figures, folder, maps) in sorted(results.items()):
        for net in RAILS:
            percent, millivolts, worst = figures[net]
            lines.append(f"{workload:10} {level:9} {power:8.2f}  {net}   {percent:7.4f}  {millivolts:7.3f}  "
                         f"{worst[3]} ({worst[0]:.3f}, {worst[1]:.3f})")
    lines.append("")
    lines.append(f"workload   rail  tile_%   top_%    {SCALE} x sum_%  limit_%  verdict")
    verdict = True
    for workload in sorted({key[0] for key in results}):
        for net in RAILS:
            if (workload, "fpc_tile") not in results or (workload, "fpc_top") not in results:
                fail(f"{workload} needs both levels")
            tile = results[(workload, "fpc_tile")][2][net][0]
            top = results[(workload, "fpc_top")][2][net][0]
            total = SCALE * (tile + top)
            good = total <= LIMIT_PCT
            verdict = verdict and good
            lines.append(f"{workload:10} {net}   {tile:7.4f}  {top:7.4f}  {total:11.4f}  {LIMIT_PCT:7.1f}  "
                         f"{'met' if good else 'MISSED'}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    say(f"wrote {out / 'summary.txt'}")

    # Draw the maps after the tables, so that a missing picture library costs only the pictures
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plot
    except ImportError as error:
        fail(f"no drop maps, since {sys.executable} cannot import the picture library: {error}")
    for (workload, level), (power, volts, figures, folder, maps) in results.items():
        picture = out / f"{level}_{workload}_drop.png"
        draw(plot, maps, f"{level}, {workload.replace('_', ' ')}, {power:.2f} mW at {volts} V "
             f"(sign-off run {folder.name})", picture, volts)
        say(f"drew {picture}")

    say("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
