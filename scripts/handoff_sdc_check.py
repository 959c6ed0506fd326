#!/usr/bin/env python3
"""Stand-alone constraints against the committed ones and sign-off's slack"""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("max", "setup"), ("min", "hold"))

# Both sessions use the same timer, so equal slack agrees to rounding
TOLERANCE_PS = 0.01


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        side, scope, value = line.split()
        found[(side, scope)] = float(value) * 1e12
    return found


def main():
    parser = argparse.ArgumentParser(description="Stand-alone constraints against the committed ones")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER")
    args = parser.parse_args()
    handoff = Path(args.handoff)

    rows = []
    problems = []
    notes = []
    for entry in args.signoff:
        level, folder = entry.split("=", 1)
        report_path = Path(folder) / "report.json"
        if not report_path.is_file():
            problems.append(f"{level}: no sign-off report {report_path}")
            continue
        signed = json.loads(report_path.read_text())["figures"]
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                sdc = handoff / "sdc" / f"{name}.sdc"
                readback = handoff / "check" / f"{name}.slack"
                committed = handoff / "check" / f"{name}.committed"
                missing = [str(path) for path in (sdc, readback, committed) if not path.is_file()]
                if missing:
                    problems.append(f"{name}: missing {', '.join(missing)}")
                    continue

                # Refuse anything that leans on another file or on a pin's clock arrival
                text = sdc.read_text()
                for pattern in (r"^\s*source\b", r"-reference_pin", r"/opt/", r"\$::env"):
                    if re.search(pattern, text, re.M):
                        problems.append(f"{name}: {sdc} still holds '{pattern}'")

                # A delay that counts the latency of a generated clock in its number is safe but not exact
                exact = "-source_latency_included" not in text
                back = figures(readback)
                before = figures(committed)
                if set(back) != set(before):
                    problems.append(f"{name}: the read-back reaches {len(back)} endpoints on port paths, "
                                    f"the committed constraints {len(before)}")
                optimistic = 0
                pessimistic = 0
                worst_gap = 0.0
                for key in set(back) & set(before):
                    gap = back[key] - before[key]
                    if abs(back[key]) > 1e15 and abs(before[key]) > 1e15:
                        continue
                    if gap > TOLERANCE_PS:
                        optimistic += 1
                        if optimistic <= 3:
                            problems.append(f"{name}: {key[0]} slack {key[1]} {back[key]:.3f} ps read back, "
                                            f"{before[key]:.3f} ps with the committed constraints")
                    elif gap < -TOLERANCE_PS:
                        pessimistic += 1
                        worst_gap = min(worst_gap, gap)
                if optimistic:
                    problems.append(f"{name}: {optimistic} endpoints read back optimistic")
                if exact and pessimistic:
                    problems.append(f"{name}: {pessimistic} endpoints differ, worst by {worst_gap:.3f} ps")

                row = [level, mode, corner]
                for side, check in CHECKS:
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    reference = signed.get(key)
                    if reference is None:
                        problems.append(f"{name}: no {key} in {report_path}")
                        row += ["-", f"{before[(side, 'all')]:.1f}", f"{back[(side, 'all')]:.1f}"]
                        continue
                    reference *= 1000.0
                    row += [f"{reference:.1f}", f"{before[(side, 'all')]:.1f}", f"{back[(side, 'all')]:.1f}"]
                    if abs(before[(side, "all")] - reference) > TOLERANCE_PS:
                        notes.append(f"{name}: {check} {before[(side, 'all')]:.3f} ps with the committed "
                                     f"constraints in this session, {reference:.3f} ps at sign-off")
                row.append(f"{pessimistic} ({worst_gap:.1f})" if pessimistic else "0")
                rows.append(row)

    header = ["level", "mode", "corner", "setup sign-off", "committed", "read back", "hold sign-off", "committed",
              "read back", "lower (worst)"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    text = "\n".join(lines) + "\n"
    (handoff / "check").mkdir(parents=True, exist_ok=True)
    (handoff / "check" / "readback.txt").write_text(text + "".join(f"note {note}\n" for note in notes))
    print("WNS in ps: sign-off's, the committed constraints' and the stand-alone file's in fresh sessions,")
    print("and the port-path endpoints that the stand-alone file times lower, with the worst difference")
    print(text, end="")
    for note in notes:
        print(f"note {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"handoff_sdc_check: {len(rows)} mode and corner files compared, {len(problems)} problems")
    verdict = "PASS" if not problems and rows else "FAIL"
    print(f"handoff_sdc_check: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
