#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_compare.py  Figures of an ECO from the start and final DEFs
# ----------------------------------------------------------------
"""Cells added, removed, moved and resized, and nets routed again.

Usage: eco_compare.py --start START.def --final FINAL.def [--swept EDIT.rpt]
                      [--chains CHAINS.rpt] [--timing-start RPT --timing-final RPT]
                      [--reports RPT ...] [--times DIR]

Exits 1 when a cell of the start moved or changed its master, or went
without being named in the edit step's list of swept cells.
"""

import argparse
import hashlib
import os
import re
import sys

FILLER = re.compile(r"^FILLER_")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "cells"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "cells" and stripped.startswith("- "):
                words = stripped.split()
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                place = match.groups()[1:] if match else None
                cells[words[1]] = (words[2], place)
            elif section == "nets":
                if stripped.startswith("- "):
                    entry = [stripped]
                else:
                    entry.append(stripped)
                if stripped.endswith(";"):
                    body = " ".join(entry)
                    name = body.split()[1]
                    split = body.find("+ ROUTED")
                    pins = body if split < 0 else body[:split]
                    routes = "" if split < 0 else body[split:]
                    nets[name] = (hashlib.blake2b(pins.encode(), digest_size=12).digest(),
                                  hashlib.blake2b(routes.encode(), digest_size=12).digest())
    return cells, nets


def summary_figures(path):
    figures = {}
    if path and os.path.exists(path):
        in_summary = False
        for line in open(path):
            if line.startswith("summary"):
                in_summary = True
                continue
            match = re.match(r"(\S.*?)\s{2,}(-?[\d.]+)", line)
            if in_summary and match:
                figures[match.group(1)] = match.group(2)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--swept")
    parser.add_argument("--chains")
    parser.add_argument("--timing-start")
    parser.add_argument("--timing-final")
    parser.add_argument("--reports", nargs="*", default=[])
    parser.add_argument("--times")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    swept = set()
    if args.swept:
        listing = False
        for line in open(args.swept):
            if line.startswith("swept cells"):
                listing = True
            elif listing and line.startswith("  "):
                swept.add(line.split()[0])

    added = [n for n in final_cells if n not in start_cells]
    removed = [n for n in start_cells if n not in final_cells]
    moved = [n for n in start_cells if n in final_cells and start_cells[n][1] != final_cells[n][1]]
    resized = [n for n in start_cells if n in final_cells and start_cells[n][0] != final_cells[n][0]]
    added_fill = [n for n in added if FILLER.match(n)]
    removed_fill = [n for n in removed if FILLER.match(n)]
    removed_logic = [n for n in removed if not FILLER.match(n)]
    unswept = [n for n in removed_logic if n not in swept]
    added_hold = [n for n in added if n.startswith("eco_hold")]

    new_nets = [n for n in final_nets if n not in start_nets]
    gone_nets = [n for n in start_nets if n not in final_nets]
    rewired = [n for n in start_nets if n in final_nets and start_nets[n][0] != final_nets[n][0]]
    rerouted = [n for n in start_nets if n in final_nets and start_nets[n][1] != final_nets[n][1]]

    lines = ["Release 1.1 ECO on release 1.0's routed layout", ""]
    lines.append("cells")
    for label, value in [
            ("added, logic and flops", len(added) - len(added_fill) - len(added_hold)),
            ("added, hold delay cells", len(added_hold)),
            ("added, fillers", len(added_fill)),
            ("removed, swept gates", len(removed_logic)),
            ("removed, fillers", len(removed_fill)),
            ("moved", len(moved)),
            ("resized", len(resized))]:
        lines.append(f"  {label:28s} {value:8d}")
    lines.append("nets")
    for label, value in [
            ("new", len(new_nets)),
            ("removed", len(gone_nets)),
            ("pins changed", len(rewired)),
            ("routed again, existing", len(rerouted)),
            ("routed again, with new", len(rerouted) + len(new_nets))]:
        lines.append(f"  {label:28s} {value:8d}")

    if args.chains and os.path.exists(args.chains):
        lengths = [int(m.group(1)) for m in re.finditer(r"^chain \d+ length (\d+)", open(args.chains).read(), re.M)]
        lines.append("scan chains")
        lines.append(f"  {'lengths':28s} {' '.join(map(str, lengths))}")
        if lengths:
            lines.append(f"  {'shortest, longest':28s} {min(lengths):8d} {max(lengths):8d}")

    before = summary_figures(args.timing_start)
    after = summary_figures(args.timing_final)
    if before or after:
        lines.append("final report              release 1.0  release 1.1")
        for key in before:
            lines.append(f"  {key:24s} {before[key]:>12s} {after.get(key, '-'):>12s}")

    sinks = []
    for path in args.reports:
        if os.path.exists(path):
            lines.append(f"{os.path.basename(path)}")
            for line in open(path):
                if re.match(r"^[a-z].*\s{2,}\S", line):
                    lines.append("  " + line.rstrip())
                match = re.match(r"^\s+(\S+)\s+CLK\s+(\S+)\s+(\d+ -> \d+) loads, as (\S+)", line)
                if match:
                    sinks.append(match.groups())
    if sinks:
        lines.append("clock tree sinks added (flop, leaf net, sinks, neighbour)")
        for flop, net, count, neighbour in sinks:
            lines.append(f"  {flop}  {net}  {count}  {neighbour}")
    if swept:
        lines.append("swept cells")
        lines.append("  " + " ".join(sorted(swept)))

    if args.times and os.path.isdir(args.times):
        lines.append("wall time, s")
        total = 0
        for step in ("synth", "patch", "edit", "place", "route", "final", "proof"):
            path = os.path.join(args.times, f"{step}.time")
            if os.path.exists(path):
                seconds = int(open(path).read().strip())
                total += seconds
                lines.append(f"  {step:28s} {seconds:8d}")
        final_odb = os.path.join(os.path.dirname(args.final), "6_final.odb")
        final_gds = os.path.join(os.path.dirname(args.final), "6_final.gds")
        if os.path.exists(final_odb) and os.path.exists(final_gds):
            seconds = int(os.path.getmtime(final_gds) - os.path.getmtime(final_odb))
            total += seconds
            lines.append(f"  {'GDS, seal and fill':28s} {seconds:8d}")
        lines.append(f"  {'total':28s} {total:8d}")

    failures = []
    if moved:
        failures.append(f"FAIL {len(moved)} cells of the start moved, first {moved[0]}")
    if resized:
        failures.append(f"FAIL {len(resized)} cells of the start changed master, first {resized[0]}")
    if unswept:
        failures.append(f"FAIL {len(unswept)} cells of the start are gone without a sweep, first {unswept[0]}")
    lines.append("")
    lines.extend(failures or ["PASS no cell of the start moved, changed or went but the swept ones and fillers"])
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
