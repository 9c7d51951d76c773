#!/usr/bin/env python3
"""Worst setup and hold path of each mode, from a sign-off run's timing reports.

Usage: worst_paths.py RUN_DIR [--title TEXT] > paths.rst

RUN_DIR is the sign-off command's output folder. Setup is taken at the
slow corner and hold at the fast one. For each, the path of least slack
is given with its start and end points, its group, its slack and the
lines of the report that carry the launch, the endpoint, the arrival and
the required time. A missing report, or one with no path or an unread
slack line, stops the script with status 1.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CHECKS = [("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")]
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def paths(text):
    """Each path block of an OpenSTA report, as a list of lines."""
    block = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if block:
                yield block
            block = [line]
        elif block is not None:
            block.append(line)
    if block:
        yield block


def parse(block, where):
    info = {"lines": block}
    for i, line in enumerate(block):
        if line.startswith("Startpoint:"):
            info["start"] = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            info["end"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            info["group"] = line.split(":", 1)[1].strip()
        m = SLACK.match(line)
        if m:
            info["slack"] = float(m.group(1))
    for key in ("start", "end", "group", "slack"):
        if key not in info:
            raise SystemExit(f"worst_paths: {where}: a path without its {key}")
    return info


def excerpt(info):
    """Launch, endpoint pin, arrival, required and slack lines."""
    lines = info["lines"]
    start = info["start"].split()[0]
    end = info["end"].split()[0]
    picked = []
    launch = [l for l in lines if re.search(re.escape(start) + r"/(Q|QN)\b", l)]
    if launch:
        picked.append(launch[0])
    arrival = next(i for i, l in enumerate(lines) if "data arrival time" in l)
    # the data path's last line names the endpoint's pin
    for l in reversed(lines[:arrival]):
        if l.strip():
            picked.append(l)
            break
    picked.append(lines[arrival])
    for l in lines[arrival:]:
        if any(k in l for k in ("clock uncertainty", "library setup time", "library hold time",
                                "output external delay", "data required time")):
            picked.append(l)
    picked.append(next(l for l in lines if SLACK.match(l)))
    seen = []
    for l in picked:
        if l not in seen:
            seen.append(l)
    return seen


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("run")
    ap.add_argument("--title", default="Worst paths")
    args = ap.parse_args()
    run = Path(args.run)
    out = [args.title, "=" * len(args.title), ""]
    rows = []
    details = []
    for mode in MODES:
        for check, corner in CHECKS:
            report = run / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"worst_paths: no report {report}")
            found = [parse(b, report) for b in paths(report.read_text())]
            if not found:
                raise SystemExit(f"worst_paths: no path in {report}")
            worst = min(found, key=lambda p: p["slack"])
            rows.append((mode, check, corner, worst))
            details.append((mode, check, corner, worst))
    table = [("Mode", "Check", "Corner", "Slack ns", "Start point", "End point")]
    for mode, check, corner, p in rows:
        table.append((mode, check, corner, f"{p['slack']:+.4f}",
                      p["start"].split()[0], p["end"].split()[0]))
    widths = [max(len(r[i]) for r in table) for i in range(6)]
    rule = "   " + "  ".join("=" * w for w in widths)
    out += [".. table:: Worst path of each mode", "", rule]
    for k, r in enumerate(table):
        out.append(("   " + "  ".join(c.ljust(w) for c, w in zip(r, widths))).rstrip())
        if k == 0:
            out.append(rule)
    out.append(rule)
    out.append("")
    for mode, check, corner, p in details:
        title = f"{mode}, {check} at {corner} ({p['group']})"
        out += [title, "-" * len(title), "", "::", ""]
        out += ["   " + l.rstrip() for l in excerpt(p)]
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
